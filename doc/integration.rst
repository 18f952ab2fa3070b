Integration notes
=================

A tenby-wsb cluster is one hard block that sits between the global buffer of its tensor-core
group and the sixteen PE rows it feeds. Inside it the eight partitions stand in two rows of four
with the spine band between them, and the global buffer, register and test ports enter at the
west end. The behaviour at every port is specified in the interface document, and the sizes and
budgets are derived in the plan.

Release 1.2's partition is B12, a functional ECO of the released partition B10, and its top is
E5, a functional ECO of the released top T19 on B12's views, both signed off (see `Status`_).
Release 1.0 was made from B10 and T15. Figures name the run they come from, as recorded under
``runs/``; those of B9, T9 and T11 are earlier runs.

Outline and pin edges
---------------------

The cluster is 1,063.152 x 160.920 um, with its core 1.08 um in from every edge. The partition is
249.696 x 63.720 um. Partitions 0 to 3 form the north row (orientation R0) and 4 to 7 the south
row (MX), and the four columns start at x = 37.152, 295.488, 553.824 and 812.160 um. The west band
(36 um) holds the ingress, queue, dispatcher and registers, and the channels between columns are
8.64 um wide.

=========  ======  ===================================================================
Edge       Layer   Pins
=========  ======  ===================================================================
west       M4      the global buffer streams, the AHB port, both clocks and resets,
                   ``test_mode``, ``scan_en`` and the top's own chains 16 to 18
north      M5      PE ports of children 0 to 7, scan ports of chains 0 to 7
south      M5      PE ports of children 8 to 15, scan ports of chains 8 to 15
east       none    no signal pins
=========  ======  ===================================================================

The 424 west pins stand every fourth M4 track (0.192 um) between y = 23.340 and 107.580 um,
counted from the south edge.
From the south they are the AHB group with chain 18 (from ``ahb_hclk`` at 23.340 um), the
descriptor stream, the tile stream, and then ``core_rst_n``, ``test_mode``, ``scan_en`` and
chains 16 and 17. The tile stream is centred on the spine band, where its data heads east.
``core_clk`` stands on the north edge at the mouth of the middle channel, between the PE ports of
children 3 and 4 (see the pin table). The west-edge positions given above are those of T6, and
from T9 on the west edge carries one pin fewer, since ``core_clk`` moved north.

Signals inside the cluster use M2 to M7. M8 and M9 carry power only.

Every connected port other than the two clocks has its own port buffer (``BUFx2_ASAP7_75t_L``),
because sign-off wants a buffer or pad at every port that switches. The 2,272 PE port buffers
sit in a 2.16 um strip between each partition row and the cluster edge. In T5 ``test_mode`` and
``scan_en`` were left unbuffered, and the flow of T6 buffers them too.

PE-edge pin order
-----------------

The order below is offered to the PE-array owner. It has not been confirmed yet.

Each partition has child 0 on the west half of its north edge and child 1 on the east half. A
child's 142 pins are spread evenly over its half, 2 um in from each end, west to east in this
order:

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

Each pin is snapped to an M5 track (0.048 um pitch), so the pitch is (W / 2 - 4 um) / 141 for a
partition W wide, about 0.86 um at 249.696 um. Child c of the cluster uses bit c of
``pe_row_valid``, ``pe_row_last``, ``pe_row_fp8`` and ``pe_row_credit``, bits ``[c*10 +: 10]``
of ``pe_row_addr`` and bits ``[c*128 +: 128]`` of ``pe_row_data``.

At the top each PE port stands on the cluster edge exactly in line with the partition pin behind
it, on M5, so the cluster's PE edges keep the partitions' order and pitch. The south row is
mirrored about the x axis, so it keeps the same west-to-east order on the south edge.

=============  =============  =============================================
Cluster edge   Partitions     Children, from west to east
=============  =============  =============================================
north          0, 1, 2, 3     0, 1, 2, 3, 4, 5, 6, 7
south          4, 5, 6, 7     8, 9, 10, 11, 12, 13, 14, 15
=============  =============  =============================================

The scan ports of chains 0 to 15 stand on the same edges among the PE pins. Each stands at the
mouth of the gap (the west band or a channel) nearest its partition's scan pin, on the nearest
free M5 track. On each edge that gives 1,152 pins: 1,136 PE pins and 16 scan ports.

The full order is kept as a table in ``doc/pe_pin_order.csv``, one row per pin with its edge, its
position along the edge counted from the west (1 to 1,152) and its layer. It was generated by
``scripts/check_pin_order.py --write`` from the placed top of T6, and it agrees pin for pin with
the rule above. ``make pin-order-check`` compares it with the routed top
(``build/tenby_wsb/final.odb``, or any database given as ``PIN_ORDER_DB``) and fails on any pin
whose edge, position or layer differs, and on any pin that only one of them has. ``make handoff``
runs the same check before it packs the top.

Clocks
------

=================  ==========  ============================================================
Port               Period      Entry
=================  ==========  ============================================================
``core_clk``       1176 ps     north edge at the mouth of the middle channel, above the trunk's split
``ahb_hclk``       4.0 ns      west edge at y = 23.340 um, foot of the AHB group
both, in shift     10 ns       as above
=================  ==========  ============================================================

``core_clk`` drops from its port down the middle channel to the spine band, where a trunk of
large buffers splits into a west and an east half and then into one tap per column, so every
column tap sits behind the same wire and buffers. Each tap drives its two partition clock pins directly and
the top's own registers through a delay line, which holds them back to about the time at which
the partitions' registers are clocked. ``ahb_hclk`` has its own small tree in the west band. No
port is on a divided or generated clock, and the two clocks have no phase relation.

Every port budget is counted from the mean clock arrival of the cluster's own registers. The
constraints pick, at each corner, the register whose clock arrives nearest that mean and time
every input and output delay against it. The resolved constraints in the hand-off name that
register. The global buffer and the PE rows should therefore clock their registers at about that
mean arrival. A neighbour register clocked earlier than the mean loses the difference from the
setup of what it takes from the cluster and from the hold of what it sends into it, and one
clocked later loses it the other way round. The insertion is large, because the partitions' own
trees sit behind the trunk:

==========================================================  ===============  =============  ======================
Clock arrival                                               SS               FF             Run
==========================================================  ===============  =============  ======================
partition clock pins, after the cluster pin                 321 to 358 ps    194 to 222 ps  T9, routed
top registers behind gates and free drivers, after the      752 to 829 ps    416 to 482 ps  T9, routed
cluster pin
partition registers, after the partition pin                240 to 463 ps    139 to 278 ps  B9, its Liberty model
partition port registers (mean), after the partition pin    444 ps           263 ps         B9, sign-off
==========================================================  ===============  =============  ======================

The partition's figures at TT are 175 to 345 ps (model) and 328 ps (port-register mean). Until
T6 the clock entered on the west edge, and on the worst setup path of T5's flat timing at SS a
partition register was clocked at 1,179 ps, 466 ps after its partition pin (about 713 ps). From
T9 on the top's registers are balanced against the partition pins plus the partition's mean
insertion delay, so at SS every register of the cluster is clocked at about 780 to 800 ps. The
PE ports are driven and taken by partition registers, so their arrival is the partition pin's
plus the partition's own.

Skew at the ports is held by sign-off to 5% of the period (58.8 ps) from the mean. At the top
(T5 and T9) no port register was outside that window. The partition (B9) misses it: 131 of its
576 port registers are outside at SS (worst 78.7 ps before the mean) and 8 at TT, and none at
FF. The partition of the final pair, B10, has none outside at any corner (worst 33.0 ps from
the mean at SS, ``make bank-clock-report`` on its sign-off netlist and parasitics), its port
registers arrive at 495.0 to 548.5 ps at SS and 283.4 to 330.8 ps at FF after the partition
pin, and its sign-off run reads a clock arrival of 480.5 ps at SS. The table above is from T9
and B9; T13 balanced its registers at the tree stage to 818.1 ps at SS, against partition pins
at 328.8 ps and B10's mean insertion of 489.3 ps (placement estimates of the top's tree).
For ``ahb_hclk`` no arrival has been recorded from a routed top. The top's Liberty model from
``make handoff`` carries both clocks' insertion as its clock-tree paths.

Port budgets
------------

The delays below are outside the cluster, against the reference register above. Minimum delays
are 0 ps for every port. Each input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and each
output to load 10 fF.

===================================================  ==========  ====================  ====================
Ports                                                Clock       ``func``              ``shift``
===================================================  ==========  ====================  ====================
``gbuf_*`` in and out                                core_clk    530 ps                2,000 ps
``pe_row_valid``, ``_last``, ``_fp8``, ``_addr``,    core_clk    470 ps                2,000 ps
``_data`` out
``pe_row_credit`` in                                 core_clk    470 ps                2,000 ps
``ahb_*`` in and out, ``ahb_hresetn`` included       ahb_hclk    2,000 ps              2,000 ps
``scan_in``, ``scan_out`` 0 to 17                    core_clk    588 ps                2,000 ps
``scan_in``, ``scan_out`` 18                         ahb_hclk    2,000 ps              2,000 ps
``core_rst_n``                                       core_clk    0 ps, see below       held high
``test_mode``, ``scan_en``                                       held low              held high
===================================================  ==========  ====================  ====================

``core_rst_n`` feeds only the reset synchronizer, so it is bounded to one core period from the
port with no hold check. In ``shift`` the tester holds both resets high. The partition is timed
to the same 470 ps at its own PE pins, so its PE paths must keep enough slack for the port buffer
and its short drop, and flat timing of the cluster (``make flat-timing``) checks the two together.

Resets
------

=================  ==============================================================================
Port               What the cluster needs
=================  ==============================================================================
``core_rst_n``     active low, may be asserted at any time and released in any cycle, with
                   ``core_clk`` running while it is low
``ahb_hresetn``    active low, asserted and released synchronously to ``ahb_hclk``, with
                   ``ahb_hclk`` running while it is low
=================  ==============================================================================

Both resets act synchronously, and their shortest widths are given in the interface document.
Each can be applied alone. A fabric reset leaves tiles flowing and sets the registers to their
reset values. A core reset loses every tile in the cluster and leaves ``CTRL`` as the fabric
holds it.

At power-up both clocks must run while both resets are low, and the two may be released in either
order. The order decides what the core starts with:

* With ``ahb_hresetn`` released first, software can write ``CTRL`` while the core is still in
  reset (``STATUS.CORE_RESET`` reads 1 and the write is kept). The core takes that value in the
  control handshake that follows its release, so a cluster that should start disabled is released
  this way with ``ENABLE`` written to 0.
* With ``core_rst_n`` released first, or both together, the core starts with the reset value of
  ``CTRL`` (``ENABLE`` = 1). With ``ahb_hclk`` running, the ready outputs then rise within 64
  cycles of ``core_rst_n`` rising.

The cluster synchronizes ``core_rst_n`` itself and then sends it down its spine. It holds
``gbuf_tile_ready`` and ``gbuf_desc_ready`` low until the reset has reached every partition and
the fabric's ``CTRL`` has been delivered to the core, so no transfer is taken while any part of
the cluster is still in reset.

A core reset empties the cluster, so both neighbours must restart with it:

* The global buffer abandons the tile and descriptor it is sending. After the reset its first
  descriptor is a new one, and its first tile beat is that descriptor's first beat. Tiles that
  were lost are sent again as new tiles if they are still needed.
* Each PE row frees the register-file entries of all rows written before or during the reset,
  ignores rows seen while ``core_rst_n`` is low, and returns no credit for any of them. It must
  have done so when ``core_rst_n`` rises, because every child starts again with 8 credits.

Scan
----

Scan is full, with mux-D flops, and is stitched by the flow, so the RTL ties every ``scan_out``
low. In shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at 10 ns.
``test_mode`` bypasses the reset synchronizers, and every clock gate is forced open by
``scan_en``. The tester must hold ``core_rst_n`` and ``ahb_hresetn`` high while it shifts and may
pulse them only in capture. In functional mode ``test_mode`` and ``scan_en`` must be held low.

====================  ==============================================  =============  ============
Chain                 Flops                                           Length         Clock
====================  ==============================================  =============  ============
``2p`` and ``2p+1``   partition p, its chains 0 and 1 (p = 0 to 7)    2,863 each     ``core_clk``
16 and 17             the top's ``core_clk`` flops                    1,793, 1,794   ``core_clk``
18                    the top's ``ahb_hclk`` flops                    168            ``ahb_hclk``
====================  ==============================================  =============  ============

There are 19 chains, on ``scan_in[18:0]`` and ``scan_out[18:0]``. The ports of chains 0 to 15 are
on the PE edges (see `PE-edge pin order`_) and those of chains 16 to 18 on the west edge. The
lengths are those stitched in the placed databases of both levels, and no chain mixes the two
clocks. The longest chain needs 2,863 shift cycles, about 29 us at 100 MHz.

Power
-----

The cluster has one supply pair, ``VDD`` and ``VSS``, and offers them as pins on its M9 straps.
Each bump column has two pairs of 2.0 um M9 straps (VDD, VSS, VSS, VDD from west to east) inside
the bump's 16 um pad, 42 straps of each net in all, running the full height of the cluster. M8
straps run east and west, and the partitions' M6 straps are joined from the top's M7. (Releases
1.0.1 and 1.1 have 1.6 um M8 and M9 straps and no gap straps on M8.)

The drop analysis assumes bumps on a 50 um grid with VDD and VSS in a checkerboard. Bump centres
are at x = 31.576 + 50i um (i = 0 to 20) and y = 5.460 + 50j um (j = 0 to 3), and the bump at
(31.576, 5.460) is VDD, so a bump is VDD where i + j is even. That is 84 bumps, 42 of each net.
The chip's bump grid must put a bump of the same net over each of these sites, which means the
cluster must be placed so that this site falls on a VDD bump of the chip's grid. Sign-off feeds
each bump at three points within its pad on each strap of its net (``signoff/tenby_wsb.bumps.toml``,
written by the flow), so the figures below take the bumps as ideal supplies.

The specification allows 3% static drop per rail at 1.25 times full-load power. The partition's
drop and the top's add, so the limit is shared out between the levels:

===========  ===============  ==================  ==================================  ==============
Level        Share at full    Share at 1.25 x     Measured at full load               Run
             load             full load
===========  ===============  ==================  ==================================  ==============
partition    0.4%             0.5%                VSS 0.367%, VDD 0.304%              B12
top          2.0%             2.5%                VSS 1.630%, VDD 1.596%              E5 on B12
sum          2.4%             3.0%                2.50% at 1.25 x full load           B12 and E5
===========  ===============  ==================  ==================================  ==============

Full load is the workload's full-load window (2428 to 3004 ns), with each partition at its own
full-load power (30.7 mW for B12) at the top. Each SRAM counts its model's power plus 2.5 mW, about
5 mW, so the figures are on the safe side. The SRAM power is an estimate from a typical-only
model. The figures are those of release 1.2's whole sign-off runs (2026-12-25). The top's grid
is release 1.2's, whose M8 and M9 straps are 2.0 um wide with two more M8 straps in each gap; the
released top's grid (T19) drops 2.27% at full load, and B10 drops 0.367% as B12 does.
The drop in the chip's grid and package above the bumps is not part of these figures.

Hand-off views
--------------

``make handoff`` packs each level into ``build/handoff/wsb_bank/`` and
``build/handoff/tenby_wsb/`` from the databases that ``make signoff`` leaves behind. It starts
no flow stage. It fails, naming the file, when an input is missing or empty, when a level's
sign-off run is older than its database, or when the partition's views are older than its
database. Each level is packed into a new folder that replaces the old one only when complete.

==============================  ========================================================================
File                            Content and source
==============================  ========================================================================
``LEVEL.odb``                   routed database (the partition's after its flavour ECO)
``LEVEL.gds``                   GDS, the top's with the partition's merged in
``LEVEL.lef``                   abstract (the partition's from ``make bank-views``, the top's written
                                by ``make handoff`` from its routed database with the same script)
``LEVEL_SS.lib``, ``_TT``,      timing model of each corner, carrying the level's own clock insertion
``_FF``                         as its clock-tree path
``LEVEL.v``                     netlist from the sign-off run, without physical-only cells
``LEVEL_SS.spef``, ``_TT``,     parasitics of each corner from the sign-off run
``_FF``
``LEVEL_func.sdc``,             constraints of each mode as written, which source the sign-off
``LEVEL_shift.sdc``             command's ``sdc.tcl`` to find the reference register
``LEVEL_MODE_CORNER.sdc``       the same, as the sign-off run resolved them at each corner, with every
                                port delay against its named reference register
``tenby_wsb_pe_pins.csv``       the PE-edge pin order table (top only)
``MANIFEST.tsv``                every file with its size in bytes, SHA-256, run, commit and source
==============================  ========================================================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same. The run
name defaults to B10 for the partition and T15 for the top (``HANDOFF_RUN_wsb_bank``,
``HANDOFF_RUN_tenby_wsb``). The commit defaults to the checked-out one, marked ``-dirty`` when
``rtl/``, ``flow/`` or ``constraints/`` differ from it. When the databases were built from an
earlier commit, it must be given as ``HANDOFF_COMMIT`` (for B10 and T15 of release 1.0,
8b6aeb6).

``make handoff-check`` runs ``scripts/check_handoff.py`` on both folders. It fails when a view is
missing or empty, when a file and the manifest disagree on size or checksum, when the folder holds
a file that the manifest does not list, and when a view is cut short (a GDS without its ENDLIB
record, a LEF without ``END LIBRARY``, a netlist without ``endmodule``).

Both levels were packed from B10 and T15 (``make handoff HANDOFF_COMMIT=8b6aeb6``), 18 files
for the partition and 19 for the top, and both folders pass the check. Their manifests are
kept with the release record under ``runs/handoff-1.0/``. The partition's netlist and parasitics
come from its release run and the top's from its recorded sign-off run; the views' files are
otherwise those that the top's ``levels`` check read.

Status
------

B12 and E5 on B12 ended SIGNOFF PASS in whole sign-off runs on 2026-12-25 (``runs/release-1.2.rst``).
B12's LEF is B10's byte for byte, and its Liberty views (SS, TT and FF) are written as B10's
were, each in a session of its own from the extracted routed database. The partition run B10
ended SIGNOFF PASS in its whole sign-off run and in its release run; its views give a mean
register clock arrival of 489.3, 363.1 and 291.6 ps at SS, TT and FF from the partition's clock
pin, and B12's sign-off run reads 485.3, 357.3 and 285.7 ps. Views written before commit 2de9eaa
(those of B9 and B10's first) were timed without wire parasitics and must not be used. These
items bear on integration:

* E5 on B12: setup +26.8 ps at SS, hold +6.6 ps at FF, worst clock pin slew 43.1 ps at TT, port
  skew 18.7 ps, drop 1.630% at full load; B12: setup +10.5 ps at SS, hold +0.1 ps at FF, drop
  0.367%,
* flat timing across both levels (``make credit-own-checks`` on E5 and B12) passes in both modes
  at every corner; its thinnest margins are hold +0.1 ps at FF in func, inside each partition
  (the partition's own margin), and +1.5 ps at FF in shift,
* the PE-edge pin order has not been confirmed by the PE-array owner; the routed E5 matches the
  table (``make pin-order-check``),
* the clock-entry and insertion figures in the tables above are those of T9 and B9 and have not
  been rewritten for later runs: T15 balanced its registers to 818.1 ps at SS (mean 827.4 ps),
  and E5's sign-off run reads a mean core-clock arrival of 779.2 ps at SS.

``signoff/pending`` holds the full-load drop of T19 and E3 (releases 1.0.1 and 1.1), whose grid
is not release 1.2's.
