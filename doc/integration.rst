Integration notes
=================

A tenby-wsb cluster is one hard block of about 930 x 130 um that sits between the global
buffer of its tensor-core group and the sixteen PE rows it feeds. These notes give what chip
integration needs to place it, connect it and bring it out of reset. The behaviour at every
port is specified in the interface document, and the sizes and budgets are derived in the plan.

Boundary
--------

The global buffer streams, the AHB port, the clocks, the resets and the test ports all enter on
the west edge, on M4. The PE row ports leave on the north edge (children 0 to 7) and the south
edge (children 8 to 15), on M5. Signals inside the cluster use M2 to M7, and M8 and M9 carry
power only, so the integrator's grid lands on the M9 straps. The bumps are on a 50 um grid with
VDD and VSS in a checkerboard, and the cluster's drop analysis assumes each bump as its pad
footprint on M9.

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

This order is offered to the PE-array owner. It has not been confirmed yet.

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

Each partition has child 0 on the west half of its PE edge and child 1 on the east half, 142
pins each at a pitch of about 0.74 um. The partition's PE pins connect straight to the
cluster's, with each cluster pin in line with the partition pin behind it.

=============  =============  =============================================
Cluster edge   Partitions     Children, from west to east
=============  =============  =============================================
north          0, 1, 2, 3     0, 1, 2, 3, 4, 5, 6, 7
south          4, 5, 6, 7     8, 9, 10, 11, 12, 13, 14, 15
=============  =============  =============================================

The south row is placed mirrored about the x axis (MX), so it keeps the same west-to-east order
on the cluster's south edge. Child c uses bit c of ``pe_row_valid``, ``pe_row_last``,
``pe_row_fp8`` and ``pe_row_credit``, bits ``[c*10 +: 10]`` of ``pe_row_addr`` and bits
``[c*128 +: 128]`` of ``pe_row_data``.

Scan
----

Scan is full, with mux-D flops, and is stitched by the flow, so the RTL ties every
``scan_out`` low. In shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at
10 ns. ``test_mode`` bypasses the reset synchronizers, and every clock gate is forced open by
``scan_en``. In functional mode both inputs must be held low.

====================  ==============================================  ===========
Chain                 Flops                                           Clock
====================  ==============================================  ===========
``2p`` and ``2p+1``   partition p, its chains 0 and 1 (p = 0 to 7)    ``core_clk``
16 and 17             the top's ``core_clk`` flops                    ``core_clk``
18                    the top's ``ahb_hclk`` flops                    ``ahb_hclk``
====================  ==============================================  ===========

The chain lengths are estimated in the plan and will be fixed by synthesis. No chain mixes
the two clocks.

Hand-off views
--------------

The views of each level will be built by ``make views``: GDS, LEF, Liberty for the SS, TT and
FF corners, the final netlist, SPEF and the SDC of each mode. The partition's views go to
``build/wsb_bank/views/`` and the cluster's to ``build/tenby_wsb/views/``. The target does not
exist yet, and no view has been built.

Not yet signed off
------------------

Nothing in the cluster is signed off yet. The RTL is not frozen, and no level has been
synthesized at full size, placed or routed, so every figure of the plan is still an estimate.
In particular these have not been run or measured:

* timing at both levels, in both modes, at SS and FF with extracted parasitics, and flat timing
  across the partitions,
* the idle, partial-load and full-load power figures from the bench's activity on the routed
  netlist,
* the static drop of each level and the sum of the two,
* DRC and LVS of both levels, and the scan shift simulation through every chain,
* the 8-cycle read-to-row bound for every tile, which depends on the partition's read control,
* the row rates of dense bitmap and run-length tiles, which the current byte window does not
  reach,
* the PE-edge pin order, which the PE-array owner has not yet confirmed.
