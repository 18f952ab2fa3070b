Runs
====

Every run that decided something, in order. Times are at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 35 ps setup and 10 ps hold uncertainty, scan flops and clock gates in, parasitics
estimated from placement or global route as the stage gives. Area is standard cells over the core
with the macros. Overflow and DRC are given only where the stage reaches global or detailed
routing. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 10 9 9 8 8 6 14

   * - Run
     - Level
     - RTL and change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `B1 <bank_scan_enable.rst>`_
     - wsb_bank
     - LANES 16, first full RTL
     - place
     - -61.4
     - -6599
     - +10.0
     - n/a
     - n/a
     - 52.8% of 255.7 x 67.5 um
   * - `B2 <bank_lanes.rst>`_
     - wsb_bank
     - LANES 8, scan_en held in func
     - place
     - -17.3
     - -391
     - +5.7
     - n/a
     - n/a
     - 52.9% of 261.4 x 65.3 um
   * - `B3 <bank_global_route.rst>`_
     - wsb_bank
     - LANES 8, chains grouped by clock branch
     - global route
     - -25.6
     - -640
     - met
     - 0
     - n/a
     - 55.9% after the tree
   * - `B4 <bank_global_route.rst>`_
     - wsb_bank
     - child with exact rows-ahead count
     - global route (stopped)
     - n/a
     - n/a
     - met
     - 212
     - n/a
     - 55.8% after the tree
   * - `B5 <bank_lanes.rst>`_
     - wsb_bank
     - as B4, smaller child
     - place
     - -0.5
     - -0.5
     - +9.5
     - n/a
     - n/a
     - 52.8% of 249.7 x 63.2 um
   * - `B6 <bank_channel_mouths.rst>`_
     - wsb_bank
     - as B5, pins off the pairs, band caps
     - global route
     - -66.1
     - -1151
     - -46.0 (FF)
     - 0
     - n/a
     - 57.2% after repair
   * - `B7 <bank_channel_mouths.rst>`_
     - wsb_bank
     - as B6, no rows in the channels
     - global route (reverted)
     - -229.2
     - -34759
     - -50.2 (FF)
     - 0
     - n/a
     - 57.5% after repair
   * - `B8 <bank_clock_layers.rst>`_
     - wsb_bank
     - as B6, clock nets on M5 and M6
     - global route
     - -4.9
     - -11
     - met
     - 0
     - n/a
     - 56.6% after repair
   * - `B8 <bank_clock_layers.rst>`_
     - wsb_bank
     - as B6, clock nets on M5 and M6
     - routed, signed off (first run)
     - -1.3
     - -1.3
     - +0.9
     - 0
     - 0
     - 56.6% of 249.7 x 63.2 um
   * - `B8 <bank_clock_layers.rst>`_
     - wsb_bank
     - flavour ECO (32 cells to SLVT)
     - routed, signed off
     - +11.6
     - 0
     - +0.9
     - 0
     - 0
     - 56.6% of 249.7 x 63.2 um
   * - `B9 <bank_grt_repair.rst>`_
     - wsb_bank
     - second repair at global route on re-read budgets, leaves of 10 sinks in 30 um
     - global route
     - +0.4
     - 0
     - +10.0
     - 0
     - n/a
     - 45,750 cells after repair
   * - `B9 <bank_grt_repair.rst>`_
     - wsb_bank
     - as above, with the flavour ECO (90 SLVT swaps)
     - routed, signed off
     - +3.1
     - 0
     - +0.1
     - 0
     - 0
     - 56.7% of 249.7 x 63.2 um
   * - `B10 <bank_clock_balance.rst>`_
     - wsb_bank
     - clock tree balanced after the tree builder, long leaves split
     - global route
     - +0.3
     - 0
     - +24.8
     - 0
     - n/a
     - 56.7% of 249.7 x 63.2 um
   * - `B10 <bank_clock_balance.rst>`_
     - wsb_bank
     - as above
     - detailed route (killed for memory)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `B10 <bank_clock_balance.rst>`_
     - wsb_bank
     - as above, third detailed routing
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - `B10 <bank_clock_balance.rst>`_
     - wsb_bank
     - as above, final stage and flavour ECO (hold swaps tried one by one)
     - routed (sign-off)
     - +4.2
     - 0
     - +0.09 (FF)
     - n/a
     - 0
     - 57.1% of 249.7 x 63.2 um
   * - `B11 <bank_clock_balance.rst>`_
     - wsb_bank
     - later balancing step (nets into clock gates split, branch registers), B10's placement
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 126
     - n/a
     - 56.7% of 249.7 x 63.2 um
   * - `T1 <top_place.rst>`_
     - tenby_wsb
     - stand-in partition outline
     - place
     - -132.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 210 x 52 um partitions
   * - `T2 <top_place.rst>`_
     - tenby_wsb
     - partition views of run B2's outline
     - place
     - +31.5
     - 0
     - +10.5
     - n/a
     - n/a
     - 1143.9 x 167.4 um
   * - `T4 <top_clock_tree.rst>`_
     - tenby_wsb
     - partition views from its clock tree (249.7 x 63.7 um), bump grid by query
     - place
     - +5.5
     - 0
     - +11.4
     - n/a
     - n/a
     - 77.2% of 1061.0 x 158.8 um
   * - `T4 <top_clock_tree.rst>`_
     - tenby_wsb
     - trunk with column taps and delay lines
     - clock tree
     - +4.7
     - 0
     - +9.0 (FF)
     - n/a
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T5 <top_route.rst>`_
     - tenby_wsb
     - scan ports at the gap mouths, on the routed partition's views
     - global route
     - -6.5
     - -14
     - met
     - 0
     - n/a
     - 77.5% of 1061.0 x 158.8 um
   * - `T5 <top_route.rst>`_
     - tenby_wsb
     - rows clear of the grid halo, two M9 pairs a bump, nets renamed
     - routed, signed off
     - -1.6
     - -1.6
     - -16.9 (FF)
     - 0
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `T6 <top_route.rst>`_
     - tenby_wsb
     - port buffers on scan_en and test_mode, second repair at global route, on B9's views
     - global route
     - -30.4
     - -498
     - +10.9
     - 0
     - n/a
     - 77.5% of 1061.0 x 158.8 um
   * - `T7 <top_clock_entry.rst>`_
     - tenby_wsb
     - core_clk from the north edge, top registers balanced to the partitions, on B9's views
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,060 hold cells
   * - `T8 <top_clock_entry.rst>`_
     - tenby_wsb
     - as T7, the west band on its own tap run
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,194 hold cells
   * - `T9 <top_clock_entry.rst>`_
     - tenby_wsb
     - as T7, the west band's delay line walking to the band
     - global route
     - +11.0
     - 0
     - +6.7
     - 0
     - n/a
     - 77.5% of 1061.0 x 158.8 um
   * - `T9 <top_clock_entry.rst>`_
     - tenby_wsb
     - as above
     - routed, signed off
     - +33.8
     - 0
     - -43.4
     - 0
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `T10 <top_clock_entry.rst>`_
     - tenby_wsb
     - as T9, seven stages, gates at the end of the line, 10-sink leaves
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold repair from -126 ps
   * - `T11 <top_clock_entry.rst>`_
     - tenby_wsb
     - trunk buffers FIRM on free sites, repeaters on long one-sink clock nets, B10's global-route views
     - global route
     - +2.1
     - 0
     - +32.2
     - 0
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T11 <top_clock_entry.rst>`_
     - tenby_wsb
     - as above, flavour ECO
     - routed (partial sign-off)
     - +21.1
     - 0
     - -3.25
     - n/a
     - 0
     - 77.4% of 1061.0 x 158.8 um
   * - `T12 <top_clock_entry.rst>`_
     - tenby_wsb
     - slew margin 25%, 30 ps hold uncertainty on partition return registers; B10's routed views, timed without wire parasitics (stopped)
     - global route
     - +16.2
     - 0
     - +21.2
     - 0
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T13 <top_clock_entry.rst>`_
     - tenby_wsb
     - as T12, on B10's views timed with their extraction
     - global route
     - +3.5
     - 0
     - +32.1
     - 0
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T13 <top_clock_entry.rst>`_
     - tenby_wsb
     - as above, flavour ECO
     - routed (sign-off)
     - +22.4
     - 0
     - +1.7 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `B10 <bank_clock_balance.rst>`_
     - wsb_bank
     - B10 rebuilt from an empty build folder on a new machine (commit 1725b9f)
     - routed (sign-off)
     - +4.2
     - 0
     - +0.09 (FF)
     - n/a
     - 0
     - 57.1% of 249.7 x 63.7 um
   * - `T14 <top_clock_entry.rst>`_
     - tenby_wsb
     - leaves with load cells split, partition inputs repaired for hold with 35 ps; rebuilt B10's views
     - global route
     - +2.3
     - 0
     - +32.5
     - 0
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T14 <top_clock_entry.rst>`_
     - tenby_wsb
     - as above, flavour ECO
     - routed (sign-off)
     - +21.4
     - 0
     - +0.7 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `B10 <bank_clock_balance.rst>`_
     - wsb_bank
     - B10 built a third time from an empty build folder (commit 8b6aeb6); release run
     - routed (sign-off)
     - +4.2
     - 0
     - +0.09 (FF)
     - n/a
     - 0
     - 57.1% of 249.7 x 63.7 um
   * - `T15 <top_clock_entry.rst>`_
     - tenby_wsb
     - T14's flow, flavour ECO with 20 ps more hold uncertainty at registers fed from data inputs; B10's views
     - global route
     - +5.9
     - 0
     - +32.4
     - 0
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T15 <top_clock_entry.rst>`_
     - tenby_wsb
     - as above, flavour ECO; release 1.0
     - routed (sign-off)
     - +14.4
     - 0
     - +2.9 (FF)
     - n/a
     - 0
     - 77.4% of 1061.0 x 158.8 um
   * - `A <top_repeat.rst>`_
     - tenby_wsb
     - T15's flow with the spine strips in name order (the failing rebuild of release 1.0 again); B10's views
     - global route
     - +6.9
     - 0
     - +10.0
     - 0
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T16 <top_repeat.rst>`_
     - tenby_wsb
     - no clock net repair, BUFx16f on long branches, setup margin 20 ps, ECO targets; B10's views
     - global route
     - +23.2
     - 0
     - +10.0
     - 0
     - n/a
     - 77.4% of 1061.0 x 158.8 um
   * - `T16 <top_repeat.rst>`_
     - tenby_wsb
     - as above, routed, before the flavour ECO (stopped)
     - routed (flow's extraction)
     - +30.1
     - 0
     - -8.2 (FF)
     - n/a
     - 0
     - 77.4% of 1061.0 x 158.8 um
   * - `T17 <top_repeat.rst>`_
     - tenby_wsb
     - T16 with 30 ps of hold uncertainty at registers fed from another trunk branch; B10's views
     - global route
     - +23.2
     - 0
     - +9.8
     - 0
     - n/a
     - 77.5% of 1061.0 x 158.8 um
   * - `T17 <top_repeat.rst>`_
     - tenby_wsb
     - as above, flavour ECO aiming at 25 ps of setup and 6 ps of hold (commit f180346)
     - routed (sign-off)
     - +44.9
     - 0
     - +6.1 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `T18 <top_repeat.rst>`_
     - tenby_wsb
     - T17 with the trunk's 55 buffers kept as drawn (commit a753ae6); B10's views
     - global route
     - +26.7
     - 0
     - +9.8
     - 0
     - n/a
     - 77.5% of 1061.0 x 158.8 um
   * - `T18 <top_repeat.rst>`_
     - tenby_wsb
     - as above, flavour ECO; landed flows (partial sign-off: parasitics, slack, clocks, electrical)
     - routed (sign-off, partial)
     - +29.4
     - 0
     - +6.0 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `H <release-1.0.1.rst>`_
     - tenby_wsb
     - second build of the top on commit d035520 (access points dropped from saved databases); B10's views; whole sign-off run with --record
     - routed (sign-off)
     - +29.4
     - 0
     - +6.0 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `T19 <release-1.0.1.rst>`_
     - tenby_wsb
     - ``make signoff`` on commit d035520 from a fresh clone, empty build/: partition B10 again, top T19 (the same bytes as H)
     - routed (sign-off)
     - +29.4
     - 0
     - +6.0 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `E1 <eco_idle_irq.rst>`_
     - tenby_wsb
     - release 1.1 (idle interrupt) as a functional ECO on T19's final database, with B10's views; whole-die detailed route from the guides
     - routed (sign-off)
     - +30.7
     - 0
     - +6.5 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `E2 <eco_idle_irq.rst>`_
     - tenby_wsb
     - release 1.1 on T19 rebuilt by ``make signoff``: the 97 changed nets routed in a scratch session with every other net held, one new cell moved clear of a held wire; 19 corner spacing misses against held wires
     - routed (sign-off)
     - +29.4
     - 0
     - +6.0 (FF)
     - n/a
     - 19
     - 77.5% of 1061.0 x 158.8 um
   * - `E3 <eco_idle_irq.rst>`_
     - tenby_wsb
     - release 1.1 on the same T19: as E2 with the held nets' patches held, each round checked in a session of its own and the held net at each miss freed (five rounds, 19 freed, 5 moved); SIGNOFF PASS
     - routed (sign-off)
     - +29.4
     - 0
     - +6.0 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `E4 (first) <release-1.2.rst>`_
     - tenby_wsb
     - release 1.2 on T19: both register-port changes in one functional ECO (72 cells added, 44 removed), the check on corner spacing only, then the M8 and M9 grid mend; partial sign-off with B10 in place of B12: 3 M2 shorts against held wiring
     - routed (partial sign-off)
     - +29.0
     - 0
     - +6.1 (FF)
     - n/a
     - 3
     - 77.5% of 1061.0 x 158.8 um
   * - `E4 <release-1.2.rst>`_
     - tenby_wsb
     - as E4 (first) with the check acting on every miss against held wiring (27 nets freed, 5 moved); partial sign-off with B10 in place of B12: routing, lvs, frozen, slack and ir pass (drop 1.624% at full load)
     - routed (partial sign-off)
     - +29.0
     - 0
     - +6.1 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `E4 on B12 <release-1.2.rst>`_
     - tenby_wsb
     - release 1.2's top: E4's stages rebuilt with B12's views and GDS (same rounds, 27 nets freed, 5 moved); SIGNOFF PASS (30 checks, levels on B12's run), drop 1.630% at full load
     - routed (sign-off)
     - +29.0
     - 0
     - +6.1 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `E5 (first) <release-1.2.rst>`_
     - tenby_wsb
     - release 1.2 on T19 with the 2-bit clear count: 5 replaced registers removed and their chains closed (153 cells added, 132 removed), six routing rounds (81 nets freed, 31 moved), then the grid mend; sign-off: 44 nets of the new registers without parasitics, 57 slew misses on the unbuffered record logic
     - routed (sign-off, stopped)
     - -3.8
     - -3.8
     - +10.3 (FF)
     - n/a
     - 0
     - 77.5% of 1061.0 x 158.8 um
   * - `E5 (second) <release-1.2.rst>`_
     - tenby_wsb
     - as E5 (first) with the new registers' names escaped and repair_design on the changed nets (54 buffers); partial sign-off: 6 slew misses, 5 nets of two resized and restored flops without wires
     - routed (partial sign-off)
     - +31.9
     - 0
     - +6.2 (FF)
     - n/a
     - n/a
     - 77.5% of 1061.0 x 158.8 um
   * - `E5 (third) <release-1.2.rst>`_
     - tenby_wsb
     - as E5 (second) with the flow's dont-use cells kept out of the repair, a 30% margin (125 buffers on 31 nets) and lost wires routed again; the routing stage stopped with 3 corner spacing misses after its sixth round
     - routing (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3
     - 77.5% of 1061.0 x 158.8 um
   * - `E5 <release-1.2.rst>`_
     - tenby_wsb
     - release 1.2's top: as E5 (third) with up to ten routing rounds (seven taken, 90 nets freed, 37 moved; 279 cells added, 132 removed); SIGNOFF PASS (30 checks, levels on B12's run), drop 1.630% at full load
     - routed (sign-off)
     - +26.8
     - 0
     - +6.6 (FF)
     - n/a
     - 0
     - 77.6% of 1061.0 x 158.8 um
   * - `B12 (first) <release-1.2.rst>`_
     - wsb_bank
     - release 1.2 on B10: the credit counters' cones with every signature match reused (408 cells added, 40 removed), open routing (0 violations); sign-off: gatesim fails (false matches), equiv pairs unlike registers, routing, drc, lvs and frozen pass
     - routed (sign-off, stopped)
     - -198
     - -6930
     - +0.2 (FF)
     - n/a
     - 0
     - n/a
   * - `B12 (second) <release-1.2.rst>`_
     - wsb_bank
     - as B12 (first) with each reuse proved by Yosys in batches (930 cells added, 41 removed), released names for unnamed registers and clock gates, and the flavour ECO; sign-off: equiv fails on child 0's credits (one reuse proved on an unproven pair), gatesim fails one run
     - routed (sign-off)
     - +9.6
     - 0
     - +0.6 (FF)
     - n/a
     - 0
     - n/a
   * - `B12 <release-1.2.rst>`_
     - wsb_bank
     - release 1.2's partition: as B12 (second) with only reuses that each prove alone (931 cells added, 41 removed, 153 nets reused), routing at 14 threads; SIGNOFF PASS (29 checks)
     - routed (sign-off)
     - +10.5
     - 0
     - +0.1 (FF)
     - n/a
     - 0
     - n/a
   * - `T3 <top_clock_tree.rst>`_
     - tenby_wsb
     - stock clock tree
     - clock tree (failed)
     - n/a
     - n/a
     - -229
     - n/a
     - n/a
     - n/a

The partition's clock tree figures (B3, B4) come from the tree stage's own report with placement
parasitics. Routed figures come from the sign-off command (setup and hold at every corner and
mode, the worst of them given) and DRC is the router's own count. The global-route
figures of B6 and B7 come from the stage report with global-route parasitics, and their hold
figure is what the flow's hold repair left at FF. Those of B9 come from the flow's log after the
second repair, the worst of SS and FF, and those of B10, T9 and T11 from the stage report, which
reads the committed SDC after the parasitics, at SS. T11's routed figures come from a partial
sign-off run (slack, clocks and electrical) on B10's global-route views, and those of B10, T13, T14
and T15 from their whole sign-off runs. Release 1.0 is recorded in `release-1.0.rst <release-1.0.rst>`_. A, T16 and T17's global-route
hold figures are the worst over SS and FF from the flow's log after its second repair; T16's
routed figures come from the flow's own extraction before its flavour ECO; T17's from its whole
sign-off run, and H's and T19's from their whole sign-off runs (T19's partition figures are
B10's). Release 1.0.1 is recorded in `release-1.0.1.rst <release-1.0.1.rst>`_. E1's, E2's and E3's figures come from
their whole sign-off runs (E2's DRC figure is the deck's count), and release 1.1 is recorded in `release-1.1.rst <release-1.1.rst>`_.
E4 (first)'s and E4's figures come from partial sign-off runs with B10's views in place of B12's
(their DRC column is sign-off's routing count), E4 on B12's from its whole sign-off run (the same
column), B12 (first)'s from the func mode of its sign-off run, stopped after
``gatesim`` failed, and B12 (second)'s and B12's from the func mode of their whole sign-off runs
(their DRC column is sign-off's routing count), E5 (first)'s from its whole sign-off run, stopped
after the checks named in the record, E5 (second)'s from a partial run (``frozen``,
``parasitics``, ``electrical`` and ``slack``) and E5's from its whole sign-off run (the DRC
column of both whole runs is sign-off's routing count), and release 1.2 is recorded in
`release-1.2.rst <release-1.2.rst>`_.
