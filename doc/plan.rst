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
top level           ``tenby_wsb``, about 14,000 cells around the eight partitions
partition level     ``wsb_bank``, about 22,000 cells and four SRAMs, hardened once and
                    placed eight times (``u_bank0`` to ``u_bank7``)
core clock          ``core_clk``, 1176 ps
fabric clock        ``ahb_hclk``, 4.0 ns, asynchronous to ``core_clk``
modes               ``func``, and ``shift`` with both clocks at 10 ns
corners             setup at SS, hold at SS and FF, power at TT
sizing parameter    ``LANES`` in ``wsb_pkg``, 16 (8 to 16 accepted)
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
granule list, reads the 80 words, and writes 256 rows, one per cycle, releasing each granule as
it finishes with it.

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

Partition units:

=================  ==============================================================================
Unit               Work
=================  ==============================================================================
bank_intake        takes header and data beats, asks for granules, forms store writes
bank_alloc         64-bit free bitmap and 64 x 6-bit link table in flops, one allocation and up
                   to two releases a cycle
bank_store         four ``wsb_sram_256x64`` used as one 256 x 256-bit store, and its port arbiter
bank_child x2      segment queue, read sequencer, byte window, align, expand crossbar, PE row port
bank_rle_position  output positions of the run-length pairs of one word, inside each child
=================  ==============================================================================

Cells that are not inferred sit behind wrappers: ``wsb_sram_256x64`` around
``fakeram_256x64``, ``wsb_clock_gate`` around the ICG, and ``wsb_sync`` for two-flop
synchronizers.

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
granule list and asks for a word whenever the two-word byte window has room for one and few
enough rows stand ahead of it. A bitmap word then passes these steps:

=====  ==============================  ===================================================================
Cycle  Steps                           Work
=====  ==============================  ===================================================================
0      grant                           the arbiter grants the read, and the address and enables go to the
                                       macros
1      SRAM, read register             the macros read (218 ps clock to output), and the word loads into
                                       the child's window, which serves as the read register
2      align, prefix count, crossbar   the window is viewed from the record at its head, each lane finds
                                       its byte from the mask bits below it, the row loads into the output
                                       register, and one PE credit is spent
3      output register                 the row is at the port
=====  ==============================  ===================================================================

A run-length word spends two more cycles between the window and the align step, in
``bank_rle_position``. The first cycle sums the zero counts of the word's 16 pairs within groups
of four, and the second adds the group offsets and the running total of the earlier words, so
that every value has its output position before the crossbar places it. The first row of a
run-length word is therefore at the port in cycle 5.

The interface allows 8 cycles from grant to the first row that a word completes, which leaves 5
cycles of margin for bitmap words and 3 for run-length words. The margin is for a word that
waits behind rows of earlier words in the window. Reading ahead by free window bytes alone
would break it on sparse tiles. An all-zero bitmap word holds 16 two-byte records, so a word
read as soon as there is room would wait behind up to 15 rows. The sequencer therefore also
bounds the rows that stand ahead of a word when it is granted (7 at 16 lanes, 3 at 8), using the
zero mask bytes and the run-length positions to count them without parsing. An assertion in
the child checks the 8-cycle bound in every run of the bench.

The align, prefix count and crossbar steps share one cycle, which makes it the deepest stage
of the partition. Shifting the 64-byte window to the head takes about 6 levels, the prefix
counts about 7 and the lane select about 5, so the stage is about 20 levels with its control.
Each output lane i takes the value byte whose number is the count of mask bits below bit i, or
0x00 when bit i is clear, so lane i is an (i+1)-input byte selector. For run-length words the
same lanes take the value whose output position falls in them.

A child stalled by its PE row keeps its state and loads none of its registers, so the clock
gates that synthesis puts on those load enables stay closed.

PE credits
~~~~~~~~~~

The child spends one credit as a row loads into the output register and stalls without one.
The PE's pulse is registered on entry and then counted, so a credit returned in the cycle after
its row can be spent again 4 cycles after it was spent, and each cycle the PE waits adds one.
With 8 credits, one row per cycle holds while the PE returns each credit within 5 cycles of its
row. Credits are not checked at the read, because one word can complete 16 bitmap rows or, in
run-length form, 256.

Row rates
~~~~~~~~~

The port carries 32 bytes a cycle. With both children of a partition expanding and writes at
their slowest pace (one in four), each child gets 3/8 of the port, which is 12 bytes a cycle.
With writes at one in two and one child expanding, that child gets 16 bytes. A child writes one
row per cycle when its share covers the compressed bytes of a row, and proportionally less
otherwise. With ``LANES`` = 16:

===============================  ===========  =====================  ======================  ==================
Tile                             Bytes a row  Both busy, writes run  Both busy, no writes    One busy, writes run
===============================  ===========  =====================  ======================  ==================
bitmap, all zero                 2            1                      1                       1
bitmap, half density             10           1                      1                       1
bitmap, fully dense              18           0.67                   0.89                    0.89
run-length, half density         16           0.75                   1                       1
run-length, fully dense          32           0.38                   0.5                     0.5
===============================  ===========  =====================  ======================  ==================

The figures are rows per cycle per child, and they are what the store port allows. A child
reaches them only if its byte window covers the read loop. From the cycle in which the window
has room for a word to the cycle the word lands there are about 3 cycles without contention
(request, grant, SRAM), and up to 2 more while the sibling and the writes take the port. A
window holding one word beyond the one being parsed (64 bytes in all) keeps a child fed only
while it uses at most 32 / 3, or about 10 bytes a cycle, which is exactly a half-density bitmap
row with no contention. One row per cycle on 12-byte rows under contention needs 32 + 5 x 12 =
92 bytes, so the window must hold three words.

The RTL as it stands has a window of two words, and it reads a run-length word only after the
previous one has been aligned, so that a long run can never break the 8-cycle bound. Until
these change, dense bitmap and run-length tiles run well below the table, and half-density
bitmap tiles are close to the 0.9 rows per cycle that the workload must reach. The dense run
of the bench prints its rate as ``FIGURE dense_rows_per_kcycle`` to compare with the table, and
no run measures the run-length rate yet.

The cluster as a whole is bounded by the stream, at 32 bytes a cycle, which is 3.2
half-density rows a cycle over a long run. Sixteen children need 160 bytes a cycle, so the
full-load workload first stores one tile for every child and then streams small tiles
rotated over the eight partitions while all sixteen expand. The workload run measures the
row rate in that window, prints it as ``FIGURE child_rows_per_kcycle`` with ``FIGURE lanes``,
and prints the window's bounds for the power analysis. The specification's goal is at least
0.9 rows per cycle per child at 16 lanes.

Floorplan
---------

Partition
~~~~~~~~~

The outline counts standard cells after scan and the four macros at 53% utilization:

=============================  ===============================================
Item                           Figure
=============================  ===============================================
standard cells                 22,000 x 0.135 um2 = 2,970 um2 (estimate)
macros                         4 x 16.72 x 42.0 um = 2,809 um2
core at 53%                    (2,970 + 2,809) / 0.53 = 10,900 um2
outline at 4:1                 209 x 52.2 um, so about 210 x 52 um
=============================  ===============================================

The cell figure is an estimate, and the first synthesis of the full partition fixes it. A
trial synthesis of the RTL as it stands, outside the flow, gave about 33,000 cells and
4,000 um2, which would make the core about 12,800 um2 and the outline about 227 x 57 um. The
sign-off configuration plans for up to 44,000 partition cells, twice the estimate. At that
count the cells take 5,940 um2, the core grows to about 16,500 um2 and the outline to about
257 x 64 um, which widens the band above the macros to 22 um. The flow snaps the outline to
the 0.27 um row height and to whole placement sites.

The spine pins and ``core_clk`` sit on the south edge, and the PE row pins on the north edge,
child 0 on the west half and child 1 on the east half. The macros stand upright in a row
against the south edge, as two mirrored pairs (MY on the west, R0 on the east of each pair).
Each macro has all its pins on one 42 um side on M4, so the pins of a pair face each other
across a common channel about 10 um wide, where the address and data fan out and the hold
buffers of the macro inputs go. A pair is then 43.4 um wide. From west to east the strip holds
child 0's control and unpack logic (about 51 um), the first pair, the intake, allocator and
arbiter (about 20 um), the second pair, and child 1's logic. The macros block M1 to M4 only,
so spine routes and the read bus can cross them on M5 and M6.

Above the macros a band of about 10 um runs the full length of the strip. It holds the 256-bit
read bus and the two crossbars, whose output registers then drive the PE pins directly. Each
child has 142 PE pins on its 105 um half of the north edge, a pitch of about 0.74 um, on M5.
Signals use M2 to M6. The grid is M1 and M2 rails with M5 and M6 straps, and the partition
offers its supply pins on M6 for the top's grid to join.

Top
~~~

The eight partitions stand in two rows of four. The north row (partitions 0 to 3) is placed R0
and the south row (4 to 7) MX, so both rows turn their spine edges to the spine band between
them, and their PE edges form the cluster's north and south edges. The channels between
neighbours are plain and at most 12 um wide. The tile, descriptor and AHB ports enter on the
west edge, where the ingress, queue, dispatcher and registers sit. The spine runs east through
the band with one stage at each column. With about 54 um at the west end and a band of about
26 um, the cluster is about 930 x 130 um.

Signals use M2 to M7. M7, M8 and M9 straps carry power, and M8 and M9 carry nothing else. The
bumps form a 50 um grid with VDD and VSS in a checkerboard, so each rail's nearest bumps are
70.7 um apart and each bump feeds about 5,000 um2. Each bump is given to sign-off as its pad
footprint on the M9 straps.

Clocking
--------

``core_clk`` enters on the west edge and runs east through the spine band as a trunk, with a
tap at each column for that column's spine stage and the clock pins of its two partitions. The
top balances its spine stages to the partitions' own insertion delay, because hold across the
spine is a known risk under the power straps. ``ahb_hclk`` has its own small tree at the west
end.

The partition's root gate is a ``wsb_clock_gate`` right after the clock pin, near the middle
of the south edge. It opens for a wake-up from the spine, for any work in flight and during
reset. The top raises ``spine_wake`` one cycle ahead of every beat, so the gate is open when
the beat arrives. A small ungated branch keeps the flops that must see every cycle: the entry
flops of ``core_rst_n``, ``spine_wake`` and ``pe_row_credit``, and the PE credit counters. The
credit counters are on this branch because a credit can come back long after the partition
has gone idle, and a pulse missed behind a closed gate would hang the child.

Below the root, synthesis puts a clock gate on every group of four or more flops that share a
load enable, such as the window words, the output registers, the segment queue entries and the
spine stages at the top. Every gate's test enable is moved onto ``scan_en`` by the scan step,
so shift clocks reach every flop.

Gating near the root of a long, thin tree is a timing risk, because the gate sees the clock
earlier than the leaves do. The root gate's enable therefore comes from three registers only,
the reset and wake entry flops and a busy register placed beside the gate, so its path is one
OR gate and a short wire. The busy register keeps the gate open one cycle longer than the work that set it.
The SRAM clock pins hang on the register tree, so the macros are clocked with the flops that
feed and read them.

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
the read register. Its input stage ends at 55 ps of setup (50 ps), which leaves about 950 ps
for the grant, the address select and the run to the four macros. The root gate's enable is
launched by the busy register at the gated tree's latency, about 200 ps after the gate sees the
clock, and must meet the ICG's 45 ps setup, which leaves about 820 ps for one OR gate.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every spine input comes from a register of the top's spine stage in the same column, and every
return output goes to such a register. Each side of the boundary is therefore one register and
a run of wire. The top's side is the longer one, since its stage sits in the band and fans each
bit out to two partitions, up to about 130 um away, under the power straps. The partition's side is
a buffer and at most about 60 um to its entry or exit register. We give the top 700 ps and the
partition the rest of the 1141 ps usable period, 441 ps.

=============================  ===========  =====  ========================================
Ports                          Direction    ps     Reason
=============================  ===========  =====  ========================================
spine_*, core_rst_n            in           700    top stage, fan-out and band run
ret_*                          out          700    band run to the top's return stage
pe_row_*                       out          470    the cluster's own budget
pe_row_credit                  in           470    the cluster's own budget
test_mode, scan_en, scan_in    in           700    enter beside the spine
scan_out                       out          700    leave beside the spine
=============================  ===========  =====  ========================================

The PE pins of a partition sit in line with the cluster's pins, a few microns away, so the
partition carries the cluster's budgets there. The top's global buffer ports have 530 ps each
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
the workload run (inside the window it prints), the idle run, and the partial run, in which the
bench withholds the credits of one child per partition while tiles with all-ones masks stream
in. None of these has been run yet.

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
busy in most cycles, so every macro is taken at 2.5 mW, 80 mW for the cluster's 32. The M8 and
M9 straps are made as wide as the top's share needs. A script of the project adds the two
levels' sign-off drops, scaled by 1.25, and checks the sum against 3%.

Test
----

Scan is full, with mux-D ``SDFH`` cells. Each partition has two chains and the top has two
chains on ``core_clk`` and one on ``ahb_hclk``, so no chain mixes clocks. The flop counts below
come from elaborating the current RTL with Yosys, before synthesis, so synthesis will fix the
chain lengths:

=====================  ============  ===========================================
Level                  Flops         Chains
=====================  ============  ===========================================
partition              about 3,550   two of about 1,780 (``scan_in[1:0]``)
top, core_clk          about 2,500   two of about 1,250 (chains 16 and 17)
top, ahb_hclk          about 170     one (chain 18)
=====================  ============  ===========================================

The top's split between the two clocks is estimated from the register block, since only the
total of about 2,660 was counted. The longest chain sets the shift time, about 1,780 cycles or
18 us at 100 MHz. A script of the project simulates a shift through every chain.

Vt mix
------

LVT is the base library, so flops, clock buffers and most logic are LVT. The partition flow
may also use RVT and SLVT, and the top uses LVT and RVT. SLVT is kept for timing repair on the
partition's tightest stages (the allocator loop and the align and crossbar cycle), and the
specification allows at most 25% of cells in SLVT. The count is taken on each routed netlist.

RTL freeze
----------

The RTL is not frozen yet. The outline and scan chain lengths above stay estimates until the
first synthesis of the full partition in the flow, and the outline joins the specification's
limits at freeze. Before then the child's byte window and run-length read-ahead are expected to
change, as described under row rates.
