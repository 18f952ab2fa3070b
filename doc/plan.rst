Plan of tenby-wsb
=================

tenby-wsb is the compressed-weight staging cluster of one tensor-core group. It takes weight
tiles from the global buffer over a 256-bit stream, stores each one in the segment store of one
of eight partitions, and expands it into 16-byte dense rows for the register file of one PE
row. The die carries 24 clusters. The cluster is built on ASAP7 for 850 MHz at the SS corner
(0.63 V, 100 C). What is seen at its ports and registers is given in the interface document,
and this plan explains how the design gets there, with its floorplan, clocking and budgets.

Levels, clocks and modes
------------------------

==================  ===================================================================
Item                Plan
==================  ===================================================================
top level           ``tenby_wsb``, 14,006 cells in synthesis around the eight partitions
partition level     ``wsb_bank``, 40,405 cells in synthesis and four SRAMs, hardened once
                    and placed eight times (``u_bank0`` to ``u_bank7``)
core clock          ``core_clk``, 1176 ps
fabric clock        ``ahb_hclk``, 4.0 ns, asynchronous to ``core_clk``
modes               ``func``, and ``shift`` with both clocks at 10 ns
corners             setup at SS, hold at SS and FF, power at TT
sizing parameter    ``LANES`` in ``wsb_pkg``, 8 (8 to 16 accepted)
==================  ===================================================================

Resets act synchronously, because no ASAP7 scan flop has an asynchronous reset. The
core reset is released through a synchronizer at the top and then rides the spine stages, so
each partition gets it as a synchronous input. The fabric side of the registers uses
``ahb_hresetn`` directly, because AHB already releases it synchronously, and only its copy in
``core_clk`` goes through a synchronizer. Both synchronizers are bypassed by ``test_mode``.

Data flow and units
-------------------

Take a 256-row half-density bitmap tile. Each row needs a 2-byte mask and 8 value bytes, so the
tile is 2,560 bytes or 80 beats, and it needs 20 granules of 128 bytes. Its descriptor waits in
the queue until the dispatcher finds a child with a free slot and room for 20 granules. The
dispatcher then sends a header beat and the 80 data beats down the spine. If both children of
that partition are busy, the beats go at one in four cycles, so the tile takes about 320 cycles
to arrive. The partition writes each beat into the segment store, allocating a granule on every
fourth beat and linking it behind the last one. Once the last beat is in, the child walks the
granule list, reads the 80 words, and writes 256 rows, one every two cycles with 8 lanes, so
the tile takes about 512 cycles to expand. The child releases each granule as it finishes with
it.

Top units, in data-flow order:

================  ==============================================================================
Unit              Work
================  ==============================================================================
wsb_reset         core reset synchronizer and hold, and the fabric reset's copy in the core
wsb_ingress       registered skid buffers (``wsb_skid``) on the tile and descriptor streams
wsb_desc_queue    8-entry descriptor queue
wsb_dispatch      legality check, child choice, credits, beat pacing, framing errors
wsb_spine         four register stages east along the cluster, and the return path west
wsb_bank x8       the partitions
wsb_status        core-side counters, first-error record and idle
wsb_regs          AHB-Lite slave and registers on ``ahb_hclk``, handshakes to ``core_clk``
================  ==============================================================================

Release 1.1 changes ``wsb_regs`` alone, as a functional ECO on the released top's routed
database (the RTL of release 1.0.1 stays as it is, and the change is a patch that make applies
to a copy; see `Release 1.1: the idle interrupt`_). A third ``CTRL`` flop on ``ahb_hclk`` holds
``IDLE_IRQ_EN``, written from ``ahb_hwdata[2]`` with the other two bits and cleared by the fabric
reset. ``ahb_irq`` gains a second term, ``IDLE_IRQ_EN`` and the fabric's copy of ``STATUS.IDLE``
as read (``copy_idle`` and not ``held``), ORed with the error term ahead of the same register.
``CTRL`` reads back three bits, and ``ID[7:0]`` becomes 0x02. Nothing crosses a clock anew: the
copy of IDLE is the one that the snapshot handshake already brings to the fabric. The new flop is
a scan flop in chain 18, one longer than before.

Partition units:

=================  ==============================================================================
Unit               Work
=================  ==============================================================================
bank_intake        takes header and data beats, asks for granules, forms store writes
bank_alloc         64-bit free bitmap and 64 x 6-bit link table in flops, one allocation and up
                   to two releases a cycle
bank_store         four ``wsb_sram_256x64`` used as one 256 x 256-bit store, and its port arbiter
bank_child x2      segment queue, read sequencer and scan pointer, byte window, align, rotate,
                   expand crossbar, PE row port
bank_rle_position  output positions of the run-length pairs of one word, inside each child
=================  ==============================================================================

Cells that are not inferred sit behind wrappers: ``wsb_sram_256x64`` around
``fakeram_256x64``, ``wsb_clock_gate`` around the ICG, and ``wsb_sync`` for two-flop
synchronizers.

Lanes and size
~~~~~~~~~~~~~~

The requirements accept 8 to 16 lanes per child and let the lane count set the partition's
size. We take the value whose partition comes nearest the estimate of 22,000 cells. The counts
below are from the partition flow's synthesis (LVT, SS, clock gating, before the scan swap).

=======  ==========================  ==========================
LANES    First synthesis             RTL as committed
=======  ==========================  ==========================
16       48,605                      48,493
8        44,296                      40,405
=======  ==========================  ==========================

Both columns pick 8, so ``wsb_pkg`` sets ``LANES`` = 8. The count at 16 lanes on the committed
RTL comes from the same synthesis script run on a copy of the RTL with ``LANES`` = 16.

At 8 lanes the expand crossbar builds a row in two chunks of 8 bytes, so a child writes at
most one row every two cycles. The specification's goal allows for this. It is taken as
``row_rate_per_child`` = ``child_rows_per_kcycle`` x 16 / (1000 x ``LANES``), and must be at
least 0.9, so a child at 8 lanes must write at least 450 rows per 1,000 cycles over the
workload's window.

The planned size is what the flow's synthesis gives at 8 lanes. The partition has 40,405
cells, among them 5,726 flops, 108 clock gates and the four SRAMs. The top has 14,006, among them
the eight partition instances. Without the SRAMs and the partition instances, the cluster holds
8 x 40,401 + 13,998 = 337,206 standard cells after synthesis. The specification's size limits
are ceilings above these counts, not the planned size.

Where the partition's cells go comes from a second synthesis with the same script and settings,
which keeps the module hierarchy and is run only for this count. No optimization crosses a
module boundary there, so it counts 42,881 cells (5,714 flops) against the flat 40,405. The
table gives shares, and the flat count stays the plan's figure.

===================================================  ======  =====  ===========
Unit                                                  Cells  Flops  Clock gates
===================================================  ======  =====  ===========
``bank_child``, first                                16,417  2,125  19
``bank_child``, second                               16,404  2,125  19
``bank_rle_position``, in each child                  2,828    181  1
``bank_alloc``                                        2,741    448  64
``bank_intake``                                         942    362  2
``wsb_bank`` itself (input registers, gate control)     684    291  1
``bank_store`` and its four ``wsb_sram_256x64``          36      1  0
``wsb_clock_gate`` (root gate)                            1      0  1
total                                                42,881  5,714  108
===================================================  ======  =====  ===========

The requirements' first estimate was 22,000 cells per partition, and the table shows where the
rest goes. The two children, each with its run-length position unit, hold 38,477 cells (90%), so
one child (about 19,240 cells) comes near the estimate for the whole partition. Most of a child
does not scale with ``LANES``, since going from 16 lanes to 8 took only 8,088 cells out of the
partition. Each child holds 2,306 flops, and 1,248 of them are sized by the store word rather than
by the lanes: the two-word byte window (512), the run-length positions of both words (416) and the
record size of every window byte (320). In the flat count, flops make 14% and mapping adds 3,873
inverters and 3,365 ``BUFx2`` buffers (18% together). The 64 clock gates of the allocator, one for
each link-table entry, are most of the partition's 108. The count is taken before the scan swap,
which replaces each flop with its scan twin, so scan adds area (see `Floorplan`_) but no cells.

Segment store and allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four macros share one address, so each access moves a 256-bit word, one beat. A granule is
four words, so the 256 words hold 64 granules and a 128-beat tile fills 32 of them. The store
has a single port. A spine write always wins it, because the spine has no backpressure, and the
dispatcher's pacing leaves the children enough read cycles. The two children's reads share the
other cycles round-robin. The chip enable is low in every cycle without an access.

The allocator is the one-cycle loop of the architecture. In one cycle it decodes up to two
released granules, ORs them into the free bitmap, finds the first free granule, clears it, and
writes it into the link entry of the segment's previous granule. The release requests and the
allocation request both come from registers, so the loop is about 16 gate levels (3 to decode,
1 to merge, about 10 for the 64-bit find-first and its encoder, 2 for the link write enables),
which fits the stage budget below with room for wire.

Pipeline of a child
~~~~~~~~~~~~~~~~~~~

A child starts a segment only after its last beat is written. Its read sequencer walks the
granule list and reads one word at a time into a byte window of two words. The align stage
works on ``LANES`` output bytes a cycle, one chunk. At 8 lanes the first chunk of a bitmap row
moves the head past the whole record and spends the row's PE credit, and the second chunk takes
the rest of the values from the view that the first chunk loaded. A bitmap word passes these
cycles, counted from its grant:

=====  ===========  ============================================================================
Cycle  Stage        Work
=====  ===========  ============================================================================
0      grant        The arbiter grants the read, and the address and enables go to the macros.
1      SRAM         The macros read (218 ps clock to output) and the word loads into the
                    window. The record size that would start at each of its 32 bytes loads
                    into the size table.
2      align        The head takes its record size from the table and moves past the record.
                    The first chunk spends one PE credit.
3      rotate       The window is rotated to the record, and its first 18 bytes load into the
                    view.
4      crossbar     Each lane selects its byte by the count of mask bits below it, and the
                    chunk loads into the output register.
5      port         At 16 lanes the row is at the port. At 8 lanes the second chunk runs one
                    cycle behind the first, so the row is at the port in cycle 6.
=====  ===========  ============================================================================

A run-length word spends two more cycles in ``bank_rle_position`` once it has landed. The
first sums the zero counts of its 16 pairs within groups of four, and the second adds the group
offsets and the running total of the earlier words, so that every value has its output
position. The word's pairs can be aligned from cycle 4, and at 8 lanes its first row reaches the
port in cycle 8 at the earliest. Each lane takes the value whose output position falls in it.

Each stage loads its registers only when it advances. A child stalled by its PE row therefore
keeps its state, and the clock gates that synthesis puts on those load enables stay closed.

Read control
~~~~~~~~~~~~

The PE array's schedule assumes at most 8 cycles from a store read to the row write, and the
interface states it as a bound from the grant of a word's read to the first row that the word
completes, with credits in hand. The read sequencer holds it by asking for a word only when few
enough rows stand ahead of it.

The window has room for the next word once the head has entered the newer of its two words.
For a bitmap segment the sequencer also counts the rows ahead exactly. A scan pointer walks the
record sizes from the head, one record a cycle, over the same size table. Once it stops on a
record that the landed words do not complete, the records between the head and the scan
pointer are exactly the rows that stand ahead of the next word. The word is requested only
while those rows take at most 6 - CHUNKS align cycles, where CHUNKS = 16 / ``LANES`` is the
number of chunks in a row. That is 2 rows at 8 lanes and 5 at 16.

The limit comes from the pipeline. The request is registered, so the decision is made at least
one cycle before the grant, and the last chunk of the word's first row must leave the align
stage by cycle 5 to reach the port by cycle 8. From the decision the align stage therefore has 7
cycles for the rows ahead and the CHUNKS cycles of that row. The limit keeps one of them spare.

A run-length word is requested once the positions of every word before it are known and the
first byte that it will fill (the position after the last one known) lies at most 2 rows (5 at
16 lanes) past the row being aligned. Counting from the last known position instead would let
a word whose predecessor ends in byte 15 wait behind one row too many, and its first row would
reach the port in cycle 9. The next word can then
be asked for only after the positions of this one are known, so the run-length read loop
(decision, grant, landing, two position cycles) reads one word every 5 cycles at best. The
first word of the next segment is requested when at most 1 row of the current one is left (4 at
16 lanes).

An assertion in the child checks the bound. For every granted word it keeps the grant cycle and
the word's start in the window. When the align stage finishes the first row that reaches into
the word, it checks that the row will be at the port within 8 cycles of the grant, unless the
child ran out of credits in between. A second assertion checks that no more than four granted
words wait in that record. Verilator compiles assertions by default, so both are in the
sign-off bench build, and neither has fired in the eleven runs of the bench. A trial build with
the limit loosened by 3 cycles makes the first one fire. Note that the mutant check reads the RTL
without assertions, so a mutant that only moves the bound is not caught there.

The child has two one-cycle loops. The record loop selects the record size with a one-hot copy
of the head's window offset and adds it to the head. The scan pointer loop is a 64:1 select of a
5-bit size, a compare and a 14-bit add, about 20 levels. The read decision itself starts from
registers. The rotate is six levels of 2:1 selects over the 64-byte window, and the crossbar
stage holds the prefix counts and the lane selects.

PE credits
~~~~~~~~~~

The child spends one credit on the first chunk of each row and stalls without one. The PE's
pulse is registered on entry and then counted. At 8 lanes a row reaches the port 4 cycles after
its credit is spent, so a credit returned in the cycle after its row can be spent again 7 cycles
after it was spent, and each cycle the PE waits adds one. Eight credits cover 16 cycles at one
row every two cycles, so the child keeps its full rate while the PE returns each credit within
10 cycles of its row. At 16 lanes the read loop keeps a child below its full rate, and credits
returned within 3 cycles of their rows do not slow it further. Credits are not checked at the
read, because one word can complete 16 bitmap rows or, in run-length form, 256.

Row rates
~~~~~~~~~

A child at 8 lanes writes at most 0.5 rows a cycle. The store port carries 32 bytes a cycle.
With both children of a partition expanding and writes at their slowest pace (one in four),
each child gets 3/8 of the port, which is 12 bytes a cycle, and a child needs half a row's
compressed bytes a cycle. The read loop sets the third limit. A bitmap word can be read only
once the head has entered the newer window word, and it is usable 3 cycles after the decision,
so without contention a word can be taken every 4 cycles. A run-length word is taken every 5
cycles at best. Rows per cycle per child, with both children busy and the writes running:

===========================  ===========  =====  =====  =========  ==========================
Tile                         Bytes a row  Lanes  Port   Read loop  Measured at 8 lanes
===========================  ===========  =====  =====  =========  ==========================
bitmap, all zero             2            0.5    0.5    0.5        not measured
bitmap, half density         10           0.5    0.5    0.5        0.499 (``workload``)
bitmap, fully dense          18           0.5    0.5    0.44       0.358 (``dense``)
run-length, half density     16           0.5    0.5    0.4        0.349 (``rle``)
run-length, fully dense      32           0.5    0.38   0.2        not measured
===========================  ===========  =====  =====  =========  ==========================

A half-density bitmap word holds 3.2 records, 6.4 align cycles at 8 lanes, which is more than
the 4-cycle read loop, so the lanes set the rate. A dense word holds only 1.78 records, so the
two-word window sets it at about 0.44 rows a cycle. The measured 0.36 is lower still, since
the sibling and the writes also take port cycles. A run-length word holds 16 pairs, which at
half density is two rows, so one word every 5 cycles gives 0.4 rows a cycle at best.

The measured figures, and their sources:

=============================================  ===========  ============  ============
Figure                                         LANES = 8    Goal's scale  LANES = 16
=============================================  ===========  ============  ============
``child_rows_per_kcycle`` (``workload``)       499          0.998         515
``dense_rows_per_kcycle`` (``dense``)          358          0.716         360
``rle_rows_per_kcycle`` (``rle``)              349          0.698         348
=============================================  ===========  ============  ============

* The figures at 8 lanes come from the bench on the RTL as committed with ``LANES`` = 8, run
  by ``signoff run signoff/tenby_wsb.toml --only design,bench``. The runs ``+test=workload``,
  ``+test=dense`` and ``+test=rle`` print them as ``FIGURE child_rows_per_kcycle``,
  ``FIGURE dense_rows_per_kcycle`` and ``FIGURE rle_rows_per_kcycle``. The ``rle`` run counts
  32 half-density run-length tiles of 64 rows from each tile's first row to its last, after the
  case's own tiles. All eleven runs passed.
* The figures at 16 lanes come from the same bench and command on a copy of that RTL with
  ``LANES`` = 16, outside the repository, and the ``rle`` figure from a copy of commit 45ea98b.
  There every run but ``partial`` passes, since a running child stays under 0.8 of its 16-lane
  rate.
* The dense and run-length rates miss the goal's 0.9, held back by the two-word window and the
  run-length read loop. They stand as known limits of this design.

The workload counts rows from the cycle in which every child has resumed after its credits are
released to the cycle in which the first preloaded tile completes. The bench's PE model
returns each credit a random 0 to 3 cycles after the earliest cycle allowed. The dense run
counts each tile from its first row to its last.

At 16 lanes the same RTL would miss the goal, at 0.515 on its scale. A half-density word then
holds only 3.2 align cycles of work, less than the 4-cycle read loop of the two-word window.
The scan pointer also walks one record a cycle, as fast as the align stage, so it cannot run
ahead far enough to let the read go early. A scan pointer of two records a cycle raised the
16-lane figure only to 611 in a trial build, for about 1,300 more cells, and was not kept.
Reaching 0.9 at 16 lanes would take a deeper window as well, in a partition that is already
larger at 16 lanes.

The cluster as a whole is bounded by the stream, at 32 bytes a cycle, which is 3.2
half-density rows a cycle over a long run. Sixteen children at 8 lanes need 80 bytes a cycle,
so the full-load workload first stores one tile for every child and then streams small tiles
rotated over the eight partitions while all sixteen expand. The workload run measures the
row rate in that window, prints it as ``FIGURE child_rows_per_kcycle`` with ``FIGURE lanes``,
and prints the window's bounds for the power analysis.

Floorplan
---------

Partition
~~~~~~~~~

The outline counts standard cells after scan and the four macros at 53% utilization, at an
aspect of about 4:1. The flow derives it from the synthesized netlist each time. For the RTL
as committed:

=============================  ===============================================================
Item                           Figure
=============================  ===============================================================
standard cells                 40,405 cells, 5,121 um2
scan swap                      417 um2 (each flop grows into its ``SDFH`` twin)
macros                         4 x 16.72 x 42.0 um = 2,809 um2
core at 53%                    (5,121 + 417 + 2,809) / 0.53 = 15,749 um2
height at 4:1                  62.7 um, which the row rule below makes 234 rows of 0.27 um,
                               63.18 um
width                          15,749 / 63.18 = 249.3 um, rounded up to 249.696 um
result                         core 249.696 x 63.18 um, aspect 3.95, utilization 52.9%
=============================  ===============================================================

The row count is chosen so that the die, with one spare row above and one below the core, is
0.024 um above a multiple of the 0.048 um M4 pitch. The SRAM pins then stay on their tracks in
the MX copies at the top. The width is a multiple of 0.432 um, which is whole placement sites
and whole M5 tracks. The die is 249.696 x 63.72 um.

The estimate of 22,000 cells gave 210 x 52 um. The first synthesis of the full partition
(44,296 cells) gave a core of 261.36 x 65.34 um, which was placed at 52.9% utilization. The
committed RTL is about 9% smaller, and its placement at the outline above holds 39,744 cells
and 2,529 tap cells at 52.8% utilization.

The macros stand in a row against the south edge, at the lowest height at which their M4 pins
fall on tracks, as two mirrored pairs. Each pair is centred on its half of the strip, with its
west macro placed MY and its east macro R0, so the pin edges of a pair face a common channel
10 um wide, where the address and data fan out. The channel is a soft placement blockage that
runs 15 rows (4.05 um) past the macro tops, where the escapes turn, and leaves its tracks to the
pin escapes. A second soft blockage holds the band north of each channel and its inner macro (to
5 um past it) at 30% cell density, because both children load every read-data bit and the
placer had filled that band with their rotate stages, which overflowed global route (run B6 in
``runs/``). A pair is 43.44 um wide, so about 40.7 um of logic lies at
each end of the strip and about 81.4 um between the pairs. The macros block M1 to M4 only, so
spine routes and the read bus can cross them on M5 and M6.

Above the macros a band of about 21 um runs the full length of the strip, for the 256-bit
read bus and the two crossbars, whose output registers drive the PE pins. Each
child's 142 PE pins are spread evenly over its half of the north edge, 2 um in from each end,
on M5 tracks, which is a pitch of about 0.86 um. ``core_clk`` enters at the middle of the
south edge, between the pairs, and every other signal pin is on the south edge, where the pin
placer puts each one near its logic but never under an SRAM pair (to 1 um beyond it), so that no
spine net climbs over the macros or up a channel. Signals use M2 to M6. The grid is M1 and M2 rails with M5
and M6 straps at a 5.4 um pitch, the SRAMs' M4 supply bars are joined from M5, and the
partition offers its M6 straps as supply pins for the top's grid to join.

Top
~~~

The eight partitions stand in two rows of four. The north row (partitions 0 to 3) is placed R0
and the south row (4 to 7) MX, so both rows turn their spine edges to the spine band between
them, and their PE edges face the cluster's north and south edges. The tile, descriptor and AHB
ports enter on the west edge, where the ingress, queue, dispatcher and registers sit. The spine
runs east through the band with one stage at each column.

The flow computes the top's outline from the partition's LEF. With W and H the partition's
width and height:

=====================  =====================================================================
Item                   Size
=====================  =====================================================================
west band              36 um for the ingress, queue, dispatcher and registers
columns                four of W, at a pitch of W + 8.64 um rounded up to 0.432 um
channels               8.64 um between neighbouring partitions, plain, cut out of the rows
spine band             27 um for about 500 horizontal wires (256 data bits and control east,
                       8 x 26 return bits west) and the spine stage registers
PE strips              2.16 um between each partition row and the cluster edge, for a
                       1.08 um halo and the PE port buffers
die margin             1.08 um on every side
=====================  =====================================================================

The width is 36 + 4W + 3 x 8.64 um and the height 2H + 27 + 2 x 2.16 um, each rounded up to
the grid, plus the die margins. The top has been placed on an earlier partition view of
270.432 x 68.04 um, which gave a die of 1,146.1 x 169.6 um. With the partition's present
outline of 249.696 x 63.72 um the same sums give about 1,063.2 x 160.9 um.

Every PE port of the top stands on the cluster edge exactly in line with the partition pin
behind it, on M5, so its wire is a straight drop across the PE strip. The flow puts a
``BUFx2_ASAP7_75t_L`` on every connected port of the top other than the clocks, the 2,272 PE
ports included, and the PE port buffers sit in the PE strips. The top's ports for the
partitions' scan chains stand on the PE edges too, in line with the partitions' scan pins, so
their wires cross the partition on M7 rather than running the length of the cluster.

Signals use M2 to M7. The grid is M1 and M2 rails and M5 and M6 straps in the top's own rows,
M7 straps over everything that drop onto the partitions' M6 straps, and M8 and M9 straps that
carry power only. The bumps form a 50 um grid with VDD and VSS in a checkerboard, so each rail's
nearest bumps are 70.7 um apart and each bump feeds about 5,000 um2. Each bump column gets an
M9 pair (VDD west, VSS east) inside its 16 um pads. Each bump is given to sign-off as three
feed points within its pad on its own rail's M9 strap, rather than as one point.

Clocking
--------

``core_clk`` enters on the north edge at the mouth of the middle channel, straight above the
point in the spine band where the trunk splits. From there the trunk runs west and east along
the band and splits again into the four column taps, so every tap sits behind the same wire and
buffers (one BUFx16f at the split, then one every 90 um or less). Each tap drives the clock
pins of its two partitions directly and the top's own registers through a delay line.
``ahb_hclk`` has its own small tree at the west end. Until run T6 the clock entered on the west
edge in the middle of the tile stream, and the trunk to the farthest tap took 18 buffers and
713 ps at SS (run T5). From the north edge it takes six.

Every register of the cluster should see the clock at about the same time, so that paths
between the top and the partitions need no hold cells and 5% OCV acts on as little unshared
tree as possible. A partition register sees the clock at its pin plus the partition's own mean
insertion delay, which the partition flow writes beside its slow view
(``wsb_bank_SS.insertion``). The top's registers hang behind a delay line of eleven BUFx4 stages,
which leaves them a little early, and after the tree builder the flow delays each early gate
branch and each early leaf of the top until its mean reaches the partition pins' mean arrival
plus that insertion delay. Clock gates leave the line two stages early to make up for the gate
and its own small tree.

The partition's tree is built by the tree builder and then balanced by the flow
(``flow/lib/clock_balance.tcl``), with these targets:

==================================  ===========================================================
Item                                Target
==================================  ===========================================================
insertion delay at SS               the arrival that 80% of the registers reach after the tree
                                    builder, about 500 ps; mean about 510 ps
branch and leaf means               within 5 ps of the target on the tree's estimate
port registers                      within 5% of the period (58.8 ps) of the mean of every
                                    register at SS, TT and FF, with at least 20 ps to spare
leaf nets                           at most 10 sinks, sinks within 40 um (half-perimeter)
layers                              clock nets into buffers and gates on M5 and M6, leaf nets
                                    into registers on the signal layers
clock pin slew at TT                at most 60 ps
==================================  ===========================================================

The builder's own balance was poor here. In run B9 its delay buffers, sized on its estimate,
left the registers 145 ps apart at SS before routing, with ``beat_data`` captured about 50 ps
ahead of the PE outputs, and some leaves spanned 100 um between two SRAM pairs. The balancing
step first splits every leaf whose sinks span more than 40 um into two drivers of the same cell
fed from the same net, then removes the builder's delay buffers that feed a late gate alone, and
then puts a BUFx4 ahead of every gate branch, and next every leaf, whose mean arrival is more
than 5 ps short of the target, one at a time until none is. ``make bank-clock-report`` reports
the arrivals by gate branch and at the port registers on the sign-off run's parasitics.

The partition's root gate is a ``wsb_clock_gate`` right after the clock pin, near the middle
of the south edge. It opens for a wake-up from the spine, for any work in flight and during
reset. The top raises ``spine_wake`` one cycle ahead of every beat, so the gate is open when
the beat arrives. A small ungated branch keeps the flops that must see every cycle: the entry
flops of ``core_rst_n``, ``spine_wake`` and ``pe_row_credit``, and the PE credit counters. The
credit counters are on this branch because a credit can come back long after the partition
has gone idle, and a pulse missed behind a closed gate would hang the child.

Below the root, synthesis puts a clock gate on every group of four or more flops that share a
load enable, such as the window words, the stage registers, the segment queue entries and the
spine stages at the top. Every gate's test enable is moved onto ``scan_en`` by the scan step,
so shift clocks reach every flop.

Gating near the root of a long, thin tree is a timing risk, because the gate sees the clock
earlier than the leaves do. The root gate's enable therefore comes from three registers only,
the reset and wake entry flops and a busy register placed beside the gate, so its path is one
OR gate and a short wire. The busy register keeps the gate open one cycle longer than the work
that set it. The SRAM clock pins hang on the register tree, so the macros are clocked with the
flops that feed and read them.

Timing budget
-------------

A register-to-register stage at SS has this much for logic and wire:

============================================  ======
Item                                          ps
============================================  ======
period                                        1176
setup uncertainty                             -35
clock to output (SDFH, LVT), 5% late          -74
setup                                         -25
5% derate on about 150 ps of unshared tree    -15
left for logic and wire                       1027
the same before the 5% late derate            978
============================================  ======

At about 30 ps a gate level, that is some 30 levels. Each stage is planned at about 20, which
leaves a third of the period for wire and for what placement adds.

The SRAM has a typical view only, so its delays are derated by 10%. Its read stage starts at
240 ps (218 ps clock to output), which leaves about 820 ps before derate for the read bus to
the window. Its input stage ends at 55 ps of setup (50 ps), which leaves about 950 ps for the
grant, the address select and the run to the four macros. The root gate's enable is launched
by the busy register at the gated tree's latency, about 200 ps after the gate sees the clock,
and must meet the ICG's 45 ps setup, which leaves about 820 ps for one OR gate.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every spine input comes from a register of the top's spine stage in the same column, and every
return output goes to such a register. Each side of the boundary is therefore one register and
a run of wire. The top's side is the longer one, since its stage sits in the band and fans each
bit out to two partitions, up to about 130 um away, under the power straps. The partition's side
is a buffer and at most about 60 um to its entry or exit register. We give the top 700 ps and
the partition the rest of the 1141 ps usable period, 441 ps.

=============================  ===========  =====  ========================================
Ports                          Direction    ps     Reason
=============================  ===========  =====  ========================================
spine_*, core_rst_n            in           700    top stage, fan-out and band run
ret_*                          out          700    band run to the top's return stage
pe_row_*                       out          470    the cluster's own budget
pe_row_credit                  in           470    the cluster's own budget
scan_in                        in           700    enter beside the spine
scan_out                       out          700    leave beside the spine
=============================  ===========  =====  ========================================

``test_mode`` and ``scan_en`` are held at 0 by case analysis in ``func``. The partition flow
times them with a zero external delay, so that their paths are still checked for hold. In
``shift`` every port has 2,000 ps outside.

The partition's PE pins carry the cluster's budgets, because the cluster pins are straight in
front of them. The top adds its port buffer and a short drop between the two, and the cluster's
470 ps apply at the cluster pin, so the slack of the partition's PE paths must cover that buffer
and wire. Flat timing of the top checks the sum. The top's global buffer ports have 530 ps each
way and go straight to the ingress registers at the west edge. The AHB port has 2.0 ns each
way of the 4.0 ns fabric period.

Power
-----

The specification's budgets are for standard-cell power at TT, with the SRAMs left out:

================================  =================================================================
Load                              Budget
================================  =================================================================
full load                         the reference, with all sixteen children expanding half-density
                                  bitmap tiles while every segment store takes writes
idle                              at most 15% of full load, with clocks running and no tile queued
partial load                      at most 70% of full load, with one child per partition stalled
                                  by its PE row
================================  =================================================================

Each figure comes from the routed netlist of both levels with the activity of one bench run:
the workload run (inside the window it prints), the idle run, and the partial run. The partial
run loads the workload's tiles, one 256-row tile per child and then small tiles that stream in
while the children expand, and the bench never returns the credits of the odd child of each
partition. Its window runs from the moment every even child resumes until the first of them
finishes its long tile, and the run fails if a running child falls under 0.8 of its lane rate
or a store takes no write in the window.

The figures are those of the final pair of release 1.0, partition run B10 and top run T15,
routed, with sign-off's extracted parasitics at TT and the bench's activity on the routed
netlists (``make power-check`` on the netlists of B10's release run and T15's recorded sign-off
run, commit bdbd9e5). Standard-cell power, in mW:

==============================  =========  ===========  ============  ==================
Level                           Full load  Idle         Partial load  SRAMs at full load
==============================  =========  ===========  ============  ==================
top (own cells)                 8.29       4.01         7.58          none
partition, each                 16.99 to   0.26         9.87 to       9.69 to 9.70
                                17.17                   10.12
cluster                         144.78     6.09         87.40         77.56
ratio to full load (budget)     100%       4.2% (15%)   60.4% (70%)
==============================  =========  ===========  ============  ==================

The SRAM figures come from the typical-only model of the macro and are estimates, so they are
left out of the ratios. At idle most of what remains is the top's own, the trunk and the fabric
domain, because every partition's root gate is closed. The annotation share that the check
prints (105% of cell outputs) counts ports and partition pins as well, so it shows that the
activity reached the netlist, not the exact share of outputs. Earlier figures were 4.0% and
59.5% (B9 and T9) and 4.2% and 60.4% (B10 and T14).

Measured drop at full load (sign-off ``ir`` over the full-load window, see `IR drop`_):
partition 0.367% (B12, release 1.2's partition, and B10 alike), top 1.630% with release 1.2's
grid (E5 on B12) and 2.27% with the released one (T19), sum at 1.25 x full load
1.25 x (0.367 + 1.630) = 2.50%, against 3%, from the whole sign-off runs of B12 and E5
(2026-12-25).

The idle budget rests on the root gates. With every partition idle its gate is closed, and
what still switches is the trunk up to the gates, the few ungated flops of each partition, the
top's ungated flops and the fabric domain. The partial budget rests on the clock gates of the
children's load enables, because a stalled child holds its data with its clocks stopped while
its sibling and the store run on.

IR drop
-------

The specification allows 3% static drop per rail at 1.25 times full-load power. The partition
and top drops add, so the limit is split between them:

=========  ========================  ====================
Level      At 1.25 x full load       At full load
=========  ========================  ====================
partition  0.5%                      0.4%
top        2.5%                      2.0%
sum        3.0%                      2.4%
=========  ========================  ====================

Static drop scales with current, so sign-off holds each level to its share divided by 1.25 at
full load. The top takes the larger share because each rail's bumps are 70.7 um apart and the
eight partitions' SRAMs draw through the M8 and M9 straps. For the analysis each SRAM draws
2.5 mW when accessed every cycle and 0.1 mW when disabled. At full load each store port is
busy in most cycles, so every macro is taken at 2.5 mW, 80 mW for the cluster's 32.

Sign-off's ``power`` and ``ir`` checks run at full load at both levels. Their power covers the
workload's full-load window only, 2428 to 3004 ns (the bench prints it as ``FIGURE
window_start_ns`` and ``window_end_ns``), and the partition's configuration adds 2.5 mW to
each SRAM. Sign-off adds that figure to the SRAM model's own power, which is about 2.55 mW in
the window, so each SRAM counts about 5 mW and the drops are on the safe side. At the top each
partition draws its own run's full-load power (30.7 mW for B12, 30.6 mW for B10). ``make ir-sum`` refuses a
report whose power covers anything but the 576 ns window.

The released top's grid (T19, with 1.6 um M8 and M9 straps) drops 2.27% at full load, over its
share. Release 1.2 mends it on the routed top with metal alone (``eco/credit_clear/grid_mend.tcl``):
every M8 and M9 strap is widened to 2.0 um about its centre line, so the bump feeds stay on their
straps, each gap between one pair's VDD and the next pair's VSS gets two 1.3 um M8 straps, and
the V7 and V8 arrays are rebuilt on the new overlaps. A study with the kit's resistances on the
placed top put most of the drop in the M9 spreading from the bumps and in M8 (about 5 and 2 mV
of 14 mV at the worst partition), and less than 0.3 mV in the vias. The partition's own grid
ends on its M6 pins and keeps its share (0.367% for B10).

Test
----

Scan is full, with mux-D ``SDFH`` cells. Each partition has two chains and the top has two
chains on ``core_clk`` and one on ``ahb_hclk``, so no chain mixes clocks. The flows stitch the
chains after placement, grouping flops by the clock gate that feeds them, which keeps hold
buffers off most scan paths. The lengths below are those stitched in the placed databases:

=====================  ============  ===========================================
Level                  Flops         Chains
=====================  ============  ===========================================
partition              5,726         two of 2,863 (``scan_in[1:0]``)
top, core_clk          3,587         1,793 and 1,794 (chains 16 and 17)
top, ahb_hclk          168           one (chain 18), 169 in release 1.1
=====================  ============  ===========================================

The longest chain sets the shift time, 2,863 cycles or about 29 us at 100 MHz. A script of the
project simulates a shift through every chain.

Vt mix
------

LVT is the base library, so flops, clock buffers and most logic are LVT. Synthesis maps the
logic to LVT, and timing repair may use RVT and SLVT. The specification allows at most 25% of
cells in SLVT. The count is taken on each routed netlist. So far SLVT is under 1% of
cells in the partition's clock-tree and global-route databases and 0.2% in the top's placed
database.

RTL freeze
----------

The RTL is frozen at commit 530d97a, the last change to ``rtl/``. Both levels were routed from
it, and no routed report has called for an RTL change. A later change to the RTL needs a reason
from a report, a review finding or a failing test, and the commit that makes it names that
reason. The partition's outline and cell count above are those of the frozen RTL (40,405 cells
synthesized).


Release 1.1: the idle interrupt
-------------------------------

The change is made as it would be after sign-off. ``eco/idle_irq/`` holds the RTL and bench
changes as patches; make applies them to a copy under ``build/`` and synthesizes the copy with
the top's own synthesis script. A scripted stage then reads the released top's final database,
finds the registers whose fan-in differs between the two synthesized netlists, copies their
fan-in cones in (register names match), removes the gates that the change leaves without a
load, places only the new cells with every other cell held, stitches the new scan flop into
chain 18 next to its nearest neighbour, and routes the changed nets incrementally. The
partition stays as released, and the changed top takes its views. A sign-off configuration of
its own holds the result to the same limits and to the released database by a ``[frozen]``
table.

