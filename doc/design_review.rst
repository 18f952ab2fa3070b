Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. Each finding below has its failing case, the fix that is now in the plan and
the interface, and the bench run (``+test=NAME``) or build target that covers it. R1 to R7 came
from the first review of the plan. R8 to R11 came from a second set of cases, worked through
the clock gating, the child's read control and the resets. R12 came from the first synthesis
of the full partition and from the bench's row rate. The change it led to (``LANES`` = 8) was
reviewed the same way afterwards, from the requirements and the plan alone, and R13 to R15 are
that review's findings. R16 to R20 come from a review of release 1.1's idle interrupt, made from
the requirements, the interface and the plan alone, by working the resets, the copy's lag, a
``CTRL`` write as IDLE changes and scan through them cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An all-zero 256-row bitmap tile. Its first word completes 16 rows, but a child holds only
       8 credits, so with credits checked at the read the word is never read and the tile's
       granules and slot never come back. Checked at the read, credits also stay out about 8
       cycles and cap a child at 0.6 to 0.84 rows per cycle.
     - high
     - The align stage spends one credit per row and stalls without one. Reads wait only for
       window room and rows. The 8-cycle rule runs from a read to the first row its word
       completes, with credits in hand, and registers load, and so clock, only when the
       pipeline advances.
     - ``credits`` (all-zero bitmap and long-run run-length tiles), ``workload`` (row rate with
       credits returned after 0 to 3 cycles)
   * - R2
     - Both children of a partition expand half-density tiles (0.625 of the store port) while
       the next 80-beat tile is written at one beat in two. Reads get half the port, so each
       child runs at 0.8 rows per cycle for 160 cycles. Dense rows can never reach one row per
       cycle for two children.
     - high
     - Writes go at one beat in four while both children hold segments, one in two with one,
       and every cycle with none. The plan derives the rates of each kind of tile. Status: with
       ``LANES`` = 8 a child needs only half a row's bytes a cycle. In the workload each child
       writes 499 rows per 1,000 cycles while writes run, 0.998 of its lane rate. Dense tiles
       reach 358 rows per 1,000 cycles, held back by the two-word window, and half-density
       run-length tiles 349, held back by the run-length read loop of one word in 5 cycles.
     - ``workload`` (``FIGURE child_rows_per_kcycle``, judged against the goal by sign-off),
       ``dense`` and ``rle`` (``FIGURE dense_rows_per_kcycle`` and ``FIGURE
       rle_rows_per_kcycle``, printed only)
   * - R3
     - Partial load with all-ones masks. The stalled child keeps winning the rotating pointer
       and takes three 20-granule tiles (60 of 64), so its sibling gets nothing. Once every
       partition is in this state the head descriptor fits nowhere and all sixteen children
       idle.
     - high
     - The dispatcher picks the allowed child holding the fewest segments, each child is capped
       at 32 granules, and a tile is capped at 128 beats (32 granules).
     - ``partial`` (the workload's tiles with the odd child of every partition stalled; fails
       if a running child falls under 0.8 of its lane rate or a store takes no write)
   * - R4
     - A write in the first cycle after ``ahb_hresetn`` rises. A two-flop synchronizer would
       keep the registers in reset for two more edges, so the write is lost with an OKAY
       response.
     - high
     - The fabric side uses ``ahb_hresetn`` directly as a synchronous reset, since AHB releases
       it synchronously. Only its copy in ``core_clk`` is synchronized.
     - ``fabric_reset`` (write and read in the first two cycles after the release), ``ahb``
   * - R5
     - The core is held in reset for 850 cycles while the fabric runs. The core side of the
       status handshake sends nothing, so a status read says the core is out of reset, and after
       the reset the core's control copy is at its default while the fabric reads enabled.
     - medium
     - The core's reset state reaches ``ahb_hclk`` through a synchronizer of its own. While it
       is set, accesses complete in the fabric registers alone, and when it clears one handshake
       carries the current control into the core.
     - ``core_reset`` (status read during the reset, traffic right after it)
   * - R6
     - Sixteen children need 160 bytes per cycle at half density and the stream brings 32.
       Stores preloaded with three tiles each leave half the children idle after 256 cycles, so
       the full-load window was not feasible as described.
     - medium
     - The workload stores one tile per child first, then streams small tiles rotated over the
       partitions while all sixteen expand. The row rate and the power window are measured
       there with the writes running. The plan states the stream-bound rate.
     - ``workload`` (``FIGURE child_rows_per_kcycle``, ``FIGURE lanes`` and the window bounds)
   * - R7
     - With a 50 um checkerboard of bumps each rail's bumps are 70.7 um apart. Scaled from
       recorded ASAP7 figures, the SRAMs alone give about 1.9% of top drop at 1.25 times full
       load, against the top's first share of 2.0%, before any standard-cell power.
     - medium
     - The 3% is split as 0.5% partition and 2.5% top (0.4% and 2.0% at full load). Each bump
       goes to sign-off as its pad footprint on M9, and the M8 and M9 straps are widened as
       needed.
     - the drop check of ``make signoff`` at both levels, and the project's sum of the two at
       1.25 times full load
   * - R8
     - The partition's root gate closes while PE credits are still outstanding. Credit pulses
       that arrive behind the closed gate are lost, and the child hangs on its next tile.
     - high
     - The credit counters and their entry flops are clocked by the partition's ungated clock.
     - ``credits`` (credits returned 20 or more cycles after the partition goes idle)
   * - R9
     - Reading ahead by free window bytes alone on a sparse tile. A new word waits behind up to
       15 all-zero rows already in the window, so its first row reaches the port well past 8
       cycles after its read.
     - high
     - A scan pointer over the record sizes counts the rows ahead of the next word exactly, and
       the word is read only while they take at most 6 - CHUNKS align cycles (2 rows at 8
       lanes). A run-length word waits for the positions of the words before it. An assertion
       in the child checks the bound. Status: the assertion is compiled into the sign-off bench
       build and has not fired in any of its eleven runs. A trial build with the limit loosened
       by 3 cycles makes it fire. It covers the bench's traffic, not every possible tile, and
       the mutant check reads the RTL without it.
     - the assertion in ``bank_child``, in every bench run, with ``credits`` and ``dense``
   * - R10
     - A core reset alone, in mid-traffic. The global buffer continues its current tile, so
       later tiles pair with the wrong descriptors, and the PE rows return credits for rows
       written before the reset, which are then counted twice.
     - high
     - The interface requires both neighbours to restart. The global buffer resumes with a new
       descriptor and that tile's first beat. Each PE row frees its entries and drops its
       outstanding credits during the reset.
     - ``core_reset``
   * - R11
     - ``ENABLE`` = 0, then a core reset alone. The core's control copy returns to its default
       (enabled) until the handshake arrives, so the disabled cluster takes tiles just after the
       reset.
     - medium
     - The ready outputs stay low after a core reset until the control handshake has delivered
       the fabric's current ``CTRL``.
     - ``core_reset`` (``ENABLE`` = 0 written before the reset, no descriptor taken after it)
   * - R12
     - The plan's 16 lanes in a partition of 22,000 cells. The first synthesis of the full
       partition gave 48,605 cells at 16 lanes, more than twice the estimate, which the planned
       210 x 52 um outline cannot hold. At 16 lanes the read control that holds the 8-cycle
       bound also leaves a child at 515 rows per 1,000 cycles in the workload, below the goal.
     - high
     - ``LANES`` = 8, the accepted value whose count (44,296 at the first synthesis, 40,405
       now) comes nearest the estimate. A row takes two cycles, and the goal is normalized by
       16 / ``LANES``. The outline is derived from the synthesized count, now a core of
       249.696 x 63.18 um. Status: the goal holds, at 0.998.
     - ``workload`` (``FIGURE lanes`` and ``FIGURE child_rows_per_kcycle``), the partition
       flow's synthesis and its floorplan check in CI
   * - R13
     - A run-length segment of (15 zeros, value) pairs at 8 lanes, so every word ends in byte 15
       of a row. The plan let the next word be read once the last known position lay at most 2
       rows past the row being aligned, which leaves three rows (6 align cycles) ahead of the
       word's first row, and that row would reach the port at grant + 9.
     - high
     - The RTL already compares the row of the first byte that the next word fills, which
       leaves two rows ahead and the row at the port by grant + 8. The plan's wording is
       corrected. Status: with the plan's rule built into a copy of the RTL, the child's
       assertion fires 225 times in the new ``rle`` case, and none on the RTL. No bench check
       of its own measures the bound, because the grant is not seen at any port, and the top
       draw's mutant 22, which loosens the rule by one row, survives for that reason.
     - ``rle`` (directed tiles of (15, v) pairs and random tiles whose words all end in byte 15),
       with the assertion in ``bank_child``
   * - R14
     - Row rate by kind of tile at 8 lanes, against the goal's 0.9 of the lane rate. Only
       half-density bitmap tiles meet it (0.998). Dense bitmap tiles reach 0.716 and half-density
       run-length tiles 0.698, held back by the two-word window and the 5-cycle run-length read
       loop, and dense run-length tiles can reach at most 0.4.
     - medium
     - None in this release. The limits come from the read loops, not the lane count, and they
       stand as known limits in the plan and the README, with each kind's rate printed by the
       bench. Raising them needs a third window word for dense bitmaps and a faster position
       step for run-length words.
     - ``workload``, ``dense`` and ``rle`` (``FIGURE child_rows_per_kcycle``,
       ``dense_rows_per_kcycle`` and ``rle_rows_per_kcycle``)
   * - R15
     - The partial-load run as it stood. Its stalled children held their tiles, but the running
       children were starved by the stream (165 to 186 rows per 1,000 cycles, 0.36 of the lane
       rate), so it did not measure one child per partition stalled while its sibling and the
       store keep running.
     - medium
     - The run now takes the workload's tiles, stalls the odd child of every partition, opens
       its window once every even child runs, and fails if a running child falls under 0.8 of
       its lane rate or a store takes no write. Status: the running children write 500 rows
       per 1,000 cycles. The partial-load power ratio has not been measured again on this run.
     - ``partial``, and ``make power-check``
   * - R16
     - A driver holds the cluster with ``CTRL`` = 0x0 while the global buffer offers a descriptor,
       and writes 0x5 (``ENABLE`` and ``IDLE_IRQ_EN``). The copy still reads IDLE, so ``ahb_irq``
       rises two fabric cycles later, before the new ``ENABLE`` reaches the core and the tile is
       taken. A tile short enough to pass between two copies never clears IDLE at all. The
       interface offered the bit as a way to wait for a drain without reading ``STATUS``.
     - high
     - The interface now says that the idle term only reports the copy of IDLE, and gives the
       driver's rule: set the bit once ``TILES_ACCEPTED`` shows the batch taken, and read the
       counters in the handler. The behaviour itself is the one release 1.1 asks for and stays.
       A sticky drain event carried in the snapshot would remove the hazard in a later revision.
     - ``idle_irq`` (0x5 written with a descriptor waiting: ``ahb_irq`` rises at n + 2 and falls
       within the bound once the tile is taken)
   * - R17
     - A core reset in mid-traffic with the bit set. The interface did not say whether copies
       go on being taken while the core is in reset. If they did, a copy with IDLE 1 could
       arrive before ``CORE_RESET`` reads 1 and pulse ``ahb_irq``; if they did not, IDLE could
       not read 1 from the first cycle after ``CORE_RESET`` falls, as the interrupt table said.
     - high
     - The interface now states what the design does: no copy is taken while the core is in
       reset, so the fabric shows the last copy from before it until ``CORE_RESET`` reads 1, and
       while it reads 1 the copies take their reset values, so IDLE reads 1 as it falls.
     - ``idle_irq`` (core reset at idle and in mid-traffic: ``ahb_irq`` 0 from 7 fabric cycles
       after ``core_rst_n`` falls, bit kept, STATUS 0x2 and ``ahb_irq`` 1 after the release)
   * - R18
     - A core reset of the minimum length in mid-traffic, with the driver waiting on the idle
       interrupt. All tiles are lost, the counters and ``ERROR_INFO`` are cleared, and afterwards
       IDLE reads 1, so the interrupt looks like a clean drain.
     - medium
     - The interface now says that a core reset also ends with IDLE read as 1 while the counters
       restart at 0, so the handler's read of the counters tells a reset from a drain. A sticky
       reset flag in ``STATUS`` is left to a later revision.
     - ``idle_irq`` (counters read after each core reset)
   * - R19
     - A fabric reset alone in mid-traffic, with ``CTRL`` = 0x5 written in the first cycle after
       the release. Between the synchronizer catching up (3 cycles) and the first copy after the
       release, the copies hold their reset values, so ``STATUS`` reads 0x2 with tiles in flight
       and ``ahb_irq`` can be 1 for a cycle or so. The interface said ``STATUS`` reads 0x1 and then
       the core's value. The bench's new run found the same read, 0x2 at the read whose address
       phase is two cycles after the release, and the released RTL gives it too.
     - medium
     - The interface now states the window and its bound (the first copy arrives within 12
       fabric cycles of the release). ``STATUS`` is a released register whose behaviour release
       1.1 keeps, so the design is not changed; holding ``STATUS`` at 0x1 until the first copy
       arrives would close it in a later revision. The README lists it as a known weakness.
     - ``idle_irq`` (fabric reset in mid-traffic with the bit written in the first cycle),
       ``fabric_reset``
   * - R20
     - The interface bounded the interrupt's rise at 13 fabric cycles after the cluster has
       drained, an event that no port shows. A bench that counts from the last row written fails
       on a correct design, since an aborted tile's granules come back some 40 core cycles after
       its last beat.
     - low
     - The bounds now count from the core's own IDLE, and the interface says how far that lies
       from port events. The bench checks the lag against its reads of ``STATUS`` and allows the
       drain time from the last row.
     - ``idle_irq`` (rise within 17 fabric cycles of the last row, fall within 13 of the
       descriptor)
