Integration notes
=================

A tenby-wsb cluster is one hard block that sits between the global buffer of its tensor-core
group and the sixteen PE rows it feeds. Its outline follows the partition's. The top was last
placed at 1,146.1 x 169.6 um around an earlier partition view, and with the partition as it
now synthesizes the same rules give about 1,063 x 161 um. These notes give what chip
integration needs to place the cluster, connect it and bring it out of reset. The behaviour at
every port is specified in the interface document, and the sizes and budgets are derived in the
plan.

Boundary
--------

The global buffer streams, the AHB port, the clocks, the resets, ``test_mode``, ``scan_en``
and the top's own scan chains (16 to 18) enter on the west edge, on M4 at every fourth track.
The PE row ports leave on the north edge (children 0 to 7) and the south edge (children 8 to
15), on M5. The scan ports of the partitions' chains (0 to 15) are on the same edges, each in
line with its partition's scan pins. Signals inside the cluster use M2 to M7, and M8 and M9
carry power only, so the integrator's grid lands on the M9 straps. The bumps are on a 50 um grid
with VDD and VSS in a checkerboard, and the cluster's drop analysis feeds each bump at three
points within its pad on its own rail's M9 strap.

The port budgets that the cluster is built to are those of the specification:

=======================================  ==========  ====================
Ports                                    Direction   Delay outside
=======================================  ==========  ====================
``gbuf_*``                               in and out  530 ps
``pe_row_valid``, ``_last``, ``_fp8``,   out         470 ps
``_addr``, ``_data``
``pe_row_credit``                        in          470 ps
``ahb_*``                                in and out  2.0 ns
=======================================  ==========  ====================

Each input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and each output to load 10 fF.

Every connected port of the cluster other than the two clocks has a buffer of its own
(``BUFx2_ASAP7_75t_L``), because the sign-off electrical check wants a buffer or pad at every
port that switches. The 2,272 PE ports are among them, and their buffers sit in a 2.16 um strip
between each partition row and the cluster edge. The partition is timed to the same 470 ps at
its own PE pins, so its PE paths must keep enough slack for that buffer and its short drop.
Flat timing of the cluster checks the two together.

Clocks and resets
-----------------

=================  =======================================================================
Port               What the cluster needs
=================  =======================================================================
``core_clk``       1176 ps, the group's core clock, running during a core reset
``ahb_hclk``       4.0 ns, the fabric clock, asynchronous to ``core_clk``, running during a
                   fabric reset
``core_rst_n``     active low, may be asserted at any time and released in any cycle
``ahb_hresetn``    active low, asserted and released synchronously to ``ahb_hclk``
=================  =======================================================================

No port is on a divided or generated clock, and the two clocks have no phase relation. The only
paths between them are the register handshakes and the reset synchronizers inside the cluster,
and the cluster's constraints bound those. Both resets act synchronously, so each clock must be
running while its reset is low, for at least the widths given in the interface.

The cluster synchronizes ``core_rst_n`` itself and then sends it down its spine. Each reset can
be applied alone. A fabric reset leaves tiles flowing and sets the registers to their reset
values. A core reset loses every tile in the cluster and leaves the registers' ``CTRL`` as the
fabric holds it.

Neighbours at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the cluster, so both neighbours must restart with it:

* The global buffer abandons the tile and descriptor it is sending. After the reset its first
  descriptor is a new one, and its first tile beat is that descriptor's first beat. Tiles that
  were lost are sent again as new tiles if they are still needed.
* Each PE row frees the register-file entries of all rows written before or during the reset,
  ignores rows seen while ``core_rst_n`` is low, and returns no credit for any of them. It must
  have done so when ``core_rst_n`` rises, because every child starts again with 8 credits.

The cluster holds ``gbuf_tile_ready`` and ``gbuf_desc_ready`` low until the reset has reached
every partition and the fabric's ``CTRL`` has been delivered to the core, so no transfer is
taken while any part of the cluster is still in reset. A cluster left disabled before the reset
stays disabled after it.

PE-edge pin order
-----------------

The flows build the PE edges in the order below. It is offered to the PE-array owner and has
not been confirmed yet.

Within one child, from west to east:

=====  ====================================
Order  Pins
=====  ====================================
1      ``pe_row_credit``
2      ``pe_row_valid``
3      ``pe_row_last``
4      ``pe_row_fp8``
5      ``pe_row_addr`` bits 0 to 9
6      ``pe_row_data`` bits 0 to 127
=====  ====================================

Each partition has child 0 on the west half of its north edge and child 1 on the east half.
A child's 142 pins are spread evenly over its half, 2 um in from each end, and each is snapped
to an M5 track (0.048 um pitch). The pitch is (W / 2 - 4 um) / 141 for a partition W wide,
about 0.86 um at the present width of 249.696 um.

At the top each PE port stands on the cluster edge exactly in line with the partition pin
behind it, on M5, so the order and pitch of the cluster's PE edges are those of the partitions.

=============  =============  =============================================
Cluster edge   Partitions     Children, from west to east
=============  =============  =============================================
north          0, 1, 2, 3     0, 1, 2, 3, 4, 5, 6, 7
south          4, 5, 6, 7     8, 9, 10, 11, 12, 13, 14, 15
=============  =============  =============================================

The south row is placed mirrored about the x axis (MX), so it keeps the same west-to-east order
on the cluster's south edge. The ports of the partitions' scan chains (0 to 15) also stand on
these edges, among the PE pins, each on the free M5 track nearest its partition's scan pin.
Child c uses bit c of ``pe_row_valid``, ``pe_row_last``, ``pe_row_fp8`` and
``pe_row_credit``, bits ``[c*10 +: 10]`` of ``pe_row_addr`` and bits ``[c*128 +: 128]`` of
``pe_row_data``.

Scan
----

Scan is full, with mux-D flops, and is stitched by the flow, so the RTL ties every
``scan_out`` low. In shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at
10 ns. ``test_mode`` bypasses the reset synchronizers, and every clock gate is forced open by
``scan_en``. The tester must hold ``core_rst_n`` and ``ahb_hresetn`` high while it shifts and may
pulse them only in capture, since shift-mode timing takes both as constant. In functional mode
``test_mode`` and ``scan_en`` must be held low.

====================  ==============================================  =============  ============
Chain                 Flops                                           Length         Clock
====================  ==============================================  =============  ============
``2p`` and ``2p+1``   partition p, its chains 0 and 1 (p = 0 to 7)    2,863 each     ``core_clk``
16 and 17             the top's ``core_clk`` flops                    1,793, 1,794   ``core_clk``
18                    the top's ``ahb_hclk`` flops                    168            ``ahb_hclk``
====================  ==============================================  =============  ============

The lengths are those stitched in the placed databases of both levels. No chain mixes the two
clocks. The longest chain needs 2,863 shift cycles, about 29 us at 100 MHz.

Hand-off views
--------------

The partition's views for the top are built by ``make bank-views``. It writes
``build/wsb_bank/views/wsb_bank.lef`` and one Liberty model per corner,
``wsb_bank_SS.lib``, ``wsb_bank_TT.lib`` and ``wsb_bank_FF.lib``. Each corner is modelled in an
OpenROAD session of its own, from the partition's functional constraints without their driving
cell, and the LEF is written in the SS session. By default the views come from the clock-tree
database with propagated clocks, so they carry the partition's own insertion delay (336 to
550 ps at SS) in their clock-tree path, and the top balances its trunk against it. With
``BANK_VIEW_STAGE=place`` they come from the placed database with an ideal clock and no
clock-tree path, which serves the top's synthesis but not its clock tree.

The full hand-off target does not exist yet. It is to build, for each level, the GDS, LEF,
Liberty for the SS, TT and FF corners, the final netlist, SPEF and the SDC of each mode. None of
the cluster's own views has been built.

Not yet signed off
------------------

Nothing in the cluster is signed off yet, and the RTL is not frozen. The partition flow runs
through clock tree synthesis and global routing, and the top flow through its clock tree
(run T4). Neither level is routed. In particular these have not been run or measured:

* timing at both levels, in both modes, at SS and FF with extracted parasitics, and flat timing
  across the partitions, which includes the PE paths through the top's port buffers,
* the top's routing, since its clock tree (run T4) is built but not yet routed,
* the idle, partial-load and full-load power figures from the bench's activity on the routed
  netlist,
* the static drop of each level and the sum of the two,
* DRC and LVS of both levels, and the scan shift simulation through every chain,
* the 8-cycle read-to-row bound beyond the bench's traffic, since the assertion that checks it
  sees only the tiles that the bench sends,
* the row rate of run-length tiles, which no run of the bench measures,
* the PE-edge pin order, which the PE-array owner has not yet confirmed.

The row rates that have been measured, and the rates of dense bitmap and run-length tiles
below the lane rate, are given in the plan.
