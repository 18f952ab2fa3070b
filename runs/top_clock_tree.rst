T3 and T4: the top's clock tree
===============================

T3: the stock tree
------------------

A trial of the stock tree builder on T2 put the 65 clock gates and the eight partitions on its
macro tree (75 sinks) and the 643 ungated flops on a register tree, so the gated and free branches
ended far apart: 347 ps of skew and 600 to 930 ps of insertion delay. Hold then failed on 774 scan
inputs, 1,062 data inputs and 131 partition inputs (worst -229 ps), and hold repair stopped with
RSZ-0060 (its buffer limit) after 4,693 hold buffers. The run was made in a scratch folder, and its
log is not kept. The partition views of that trial had an ideal clock, so the partitions' own
insertion delay was not in it either.

T4: a trunk with a tap per column
---------------------------------

T4 runs on the partition's present outline (249.696 x 63.72 um, die 1063.152 x 160.92 um) and on
views written from the partition's clock tree, which carry its insertion delay (336 to 550 ps at
SS, 199 to 292 ps at FF). A partition register therefore sees the clock about 450 ps after the
partition's pin at SS. The spine registers that talk to it must be clocked that much later than
the pin as well, or every one of the roughly 2,000 partition inputs needs that much hold delay.

``flow/tenby_wsb/trunk.tcl`` builds the core_clk trunk before the tree builder runs. A run of
BUFx16f (one at most every 60 um) goes from the port on the west edge to the middle of the spine
band, splits into a west and an east half, and each half splits into two column taps, so all
four taps are the same run of wire and buffers from the middle. Each tap drives its two partition
clock pins directly, and the top's own registers through a delay line of seven BUFx4 (about
23 ps each at SS). The west band's logic hangs on column 0. The clock gates leave the line two
stages early, which the gate and its own tree make up. The tree builder then builds only the
leaf nets below the lines, the gated nets and ``ahb_hclk``. The same runs also carry three other
changes: the top's scan chains keep the flops of one clock net together (``stitch.tcl``), hold is
repaired with a 10 ps margin instead of 15, and ``core_rst_n`` has an input delay without a
reference pin. The placement under T4 meets setup by 5.5 ps and hold by 11.4 ps (ideal clocks).

The first T4 run stopped like T3, with 2,735 hold endpoints and RSZ-0060 after 4,546 buffers. Of
those endpoints, 1,457 were scan links between neighbouring flops on one leaf, 10 to 15 ps above
zero at FF, which the old 15 ps margin sent to repair. ``core_rst_n`` also failed setup by 56 ps,
because ``-ignore_clock_latency`` still counts the reference register's latency (about 1 ns) in
the port's arrival. With the margin at 10 ps and the plain input delay the run completed, but
with 4,241 hold buffers. Nearly all of them sat on the 320 global buffer data inputs, up to eleven
BUFx2 on one input::

   0.0  956.1 ^ input external delay
   ...
  24.5 1222.6 ^ u_ingress.u_tile.spare_data[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
  ...
   0.0 1125.0   clock reconvergence pessimism

The cause is the size of the tree. An input delay counts from the clock at a reference register
near the mean arrival, which shares no clock path with the capturing register, so the 5% early and
late derates cost about 10% of the 1 ns insertion on every port path, about 100 ps at SS and 65 ps
at FF. The insertion itself follows from the trunk (about 660 ps to every partition pin at SS, set
by the run to the east column) plus the partitions' own 450 ps. The kept run frees the HB1 and HB2
delay cells for hold repair only and repairs setup once more on the legal placement::

   [INFO RSZ-0046] Found 1261 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2108 hold buffers.
   ss core_clk registers: arrival  952.2 to 1119.9 ps
   ss partition clock pins: 662.2 663.6 663.7 665.0 665.2 666.4 666.5 668.0 ps
   ff core_clk registers: arrival  530.1 to  620.1 ps
   ff partition clock pins: 384.0 385.1 385.3 385.9 386.3 387.0 387.2 388.3 ps

Two trials on a scratch copy of the same placement were not kept. HB4 cells gave 1,374 hold
cells, but the global buffer inputs then missed setup by 9.8 ps at SS. Moving the ingress clock
gates two stages earlier on the line took 1,547 hold endpoints and 4,386 buffers, because their
misses moved to the paths behind the ingress.

=====================================  ==========  ==========  =========  ============  ===============
Run                                    Hold        Hold cells  Setup SS   Hold SS / FF  Registers at SS
                                       endpoints               (ps)       (ps)          (ps)
=====================================  ==========  ==========  =========  ============  ===============
T3, stock tree                         3,368       4,693       n/a        stopped       600 to 930
T4, margin 15 ps, BUFx2                2,735       4,546       -56        stopped       952 to 1120
T4, margin 10 ps, BUFx2                1,261       4,241       +4.0       +22.2 / +8.9  952 to 1120
T4, margin 10 ps, HB1 and HB2 (kept)   1,261       2,108       +4.7       +22.2 / +9.0  952 to 1120
=====================================  ==========  ==========  =========  ============  ===============

The kept tree has 21,203 cells against 18,278 after placement, and standard cells and macros fill
77.4% of the core. The top's core_clk registers spread over 168 ps at SS and 90 ps at FF. The 649
ingress registers, which take the global buffer ports, sit 7 to 46 ps above the mean arrival at SS
(1,016 ps) and 16 ps below to 7 ps above it at FF (645 ps), both estimated from the derated
arrivals. The small free groups of columns 1 to 3 and the gate branches that the builder cloned
arrive early (952 to 1,006 ps at SS). Sign-off's check of port registers against the mean arrival,
clock slew, global route and flat timing were not run on this tree, and routing was not started.
Lowering the insertion is the fix that would remove most of the hold cells, and it needs either a
faster trunk than the M5 estimate gives or a partition tree with less insertion.
