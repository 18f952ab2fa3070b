Release 1.2: the credit refund, the pending clear and the full-load grid
=====================================================================

Release 1.2 mends two faults of the released RTL and signs the drop off at full load. The RTL
and bench of release 1.0.1 stay as they are. Both mends are one patch in ``eco/credit_clear``
(``rtl.patch``, with ``tb.patch`` for the bench), which make applies to a copy after release
1.1's patches. The partition's change goes into the released partition's final database (B10)
as a functional ECO, which gives B11, and both register-port changes (release 1.1's and this
one's) go into the released top's final database (T19) as one functional ECO, followed by a
metal-only mend of the top's M8 and M9 grid, which gives E4 on B11.

Faults and mends
----------------

**Lost PE credit** (``bank_child``). A row's credit is spent on its first chunk. At 8 lanes a
run-length tile whose bytes end after the first chunk of a row (a partial row of 8 to 15 bytes)
ends its segment in UNDERRUN with the row never written, and the credit was never given back, so
after eight such underruns a child wrote nothing until a core reset. The mend gives the credit
back in the cycle of the underrun when the row is open (``refund``), through the same counter.

**Old record after two close clears** (``wsb_regs``). Each ``ERROR_INFO`` clear flipped a toggle
that the control handshake samples about every 4 fabric cycles, so two clears between samples
cancelled, and a second flip brought the toggle back to the value of snapshots taken before the
core saw either clear, which then read as current. The mend holds a clear as pending until a
snapshot shows that the core has taken the previous one, and only then flips the toggle. A clear
written after an earlier one has gone to the core therefore still reaches the core, and every
snapshot taken before the core saw the last clear carries the other toggle value.

**Drop below full load**. The ``ir`` checks took the power of the whole workload run with the
SRAMs at their model's figure (13.97 mW for the partition, 121.62 mW for the top). Every
configuration now takes the full-load window (2428 to 3004 ns) and adds 2.5 mW to each SRAM.

Tests
-----

``tb.patch`` extends two of the twelve runs that sign-off allows, since a thirteenth is refused
(``fail bench/runs: 13 runs (at most 12)``). Both were run on the copy without ``rtl.patch``
and failed, and pass with it:

* ``errors`` ends with run-length underruns on child 0 while its PE row holds every credit
  (partial rows of 8, 15, 7 and 0 bytes and a bitmap underrun), and each 16-row tile after them
  must write exactly the rows that the remaining credits allow (7, then 4, then 8 with every
  credit back). Without the mend::

      ERROR: after an underrun by 8 bytes: child 0 wrote 6 rows of tile 41 on 7 credits held by its PE row (cycle 8230, 9679 ns)

* ``idle_irq`` ends with pairs of ``ERROR_INFO`` clears 0 to 7 fabric cycles apart, each at four
  offsets against the control handshake, then single clears, each followed by a read in every
  fabric cycle (120 or more) that must show no error, with ``ahb_irq`` low, and by a new error
  that must be reported. Without the mend::

      ERROR: two clears 0 cycles apart at offset 0, tag 42: register 004 reads 00000006 in fabric cycle 3360, 5 cycles after the first clear, expected 00000002

With the mend the bench passes at both levels (16 of 16 and 15 of 15 items), every other run
with the same cycle counts and figures as before. Before the mend, gap 0 failed at every offset,
gaps 1 and 2 at some, and gaps of 3 or more never.

The drop check of the project, ``make ir-sum``, refuses a report whose power does not cover the
576 ns window; on a copy of B10's report with ``workload_ns`` set to the whole run it stopped
with ``cannot run: the power of wsb_bank covers 4542 ns, not the 576 ns full-load window``.

The partition's ECO
-------------------

``eco_patch.py`` compares the changed registers' cones as BDDs. Over the children's whole scope
that took over 34 GB and the run was stopped; with nets that keep their RTL name as cut points
it still passed 16 GB. The partition's scope is therefore the credit counters alone, whose data
inputs take their new cones, and a cone net is matched to an old net of the released netlist by
a 4096-bit random simulation signature (``ECO_SIGNATURES``). Signatures do not prove equality,
so sign-off's ``equiv`` check of the result has the last word. A structural match was tried
first and reused almost nothing, because ABC maps the flattened partition differently after any
change. The stage reports::

    ECO: 8 endpoints changed, 0 new registers, 0 endpoints gone
    ECO: 408 cells added, 40 removed, 159 nets reused, 2316 edits
    ECO: 0 hold buffers added

The scratch router's first session stopped on the partition's partial soft placement blockages,
which the DEF writer gives both keywords and the DEF reader refuses (DEFPARS-6543); the scratch
session now leaves them out, since placement blockages mean nothing to the router.

The top's ECO and grid mend
---------------------------

The top's stage copies both register-port changes onto T19 in one ECO. Its first build's
rounds are below; its stage checked only corner spacing between each round's routing and the
held wiring::

    ECO: 71 cells added, 44 removed, 19 nets reused, 521 edits
    ECO: 1 hold buffers added
    ECO: round 1, the router left 1 violations between routed and held nets
    ECO: round 2, the check found 21 corner spacing misses between routed and held nets
    ECO: round 3, the check found 3 corner spacing misses between routed and held nets
    ECO: round 4, the check found 0 corner spacing misses between routed and held nets
    ECO: 24 nets freed, 3 of them moved by the router: _00323_ _00324_ net10678
    ECO: detailed routing took 16.0 min, 0 antenna violations

A partial sign-off run of that build (all checks but ``levels``, with B10's views and GDS in
place of B11's, which did not exist yet) failed ``routing`` and ``lvs`` on three shorts that the
router had left against held wiring and neither it nor the stage's check had reported::

    fail rules/Short/M2: 3 in .../routing/violations.txt: _03745_ and clknet_leaf_19_clock_free_west at 15.540 47.097 um, _12012_ and inst:u_regs.ctrl_idle_irq_enable$_SDFFE_PN0P_ at 10.189 44.127 um, clknet_leaf_19_clock_free_west and eco._04695_ at 15.389 47.097 um
    fail shorts: 2 shorts: _12012_ to the inside of u_regs.ctrl_idle_irq_enable$_SDFFE_PN0P_, _03745_ to clknet_leaf_19_clock_free_west to eco._04695_

Two routed nets crossed a held clock leaf net, and a held net ran over the new flop. The stage's
check now acts on a miss of any kind between a routed net and a held one, and on a miss between
a new cell and a held net, and frees the held net either way. The second build found the three
shorts in its check and freed both held nets, which the router moved::

    ECO: Short on M2 at (10.189499999999999, 44.127) between a new cell and held _12012_: _12012_ freed
    ECO: Short on M2 at (15.5405, 47.097) between routed _03745_ and held clknet_leaf_19_clock_free_west: clknet_leaf_19_clock_free_west freed
    ECO: round 4, the check found 0 misses between routed or new and held nets
    ECO: 27 nets freed, 5 of them moved by the router: _00323_ _00324_ _12012_ clknet_leaf_19_clock_free_west net10678
    ECO: detailed routing took 20.2 min, 0 antenna violations

Partial sign-off runs on E4's two builds, with B10's views and GDS in place of B11's
(``levels`` and ``record`` cannot pass that way, and the second run left out the function checks
and ``drc``, which the first had passed with the same grid):

==================================  ===================  ===================
Check or figure                     first build          second build
==================================  ===================  ===================
routing, lvs                        fail (3 shorts)      pass
drc                                 pass                 not run
frozen, equiv, slack, clocks        pass                 pass
bench, gatesim, mutants, coverage   pass                 not run
setup at SS, hold at FF             +29.0, +6.1 ps       +29.0, +6.1 ps
port skew, clock slew at TT         18.9, 43.1 ps        18.9, 43.1 ps
drop at full load (VSS, VDD)        1.624%, 1.590%       1.624%, 1.590%
cells added, removed, moved         72, 44, 0            72, 44, 0
nets rerouted                       196                  198
==================================  ===================  ===================

The count of rerouted nets is the DEF's: in the second build 72 new nets, 44 gone, 80 with other
pins or wiring (the 5 moved held nets and one net renamed where it shared an instance's name
among them), and the two supply nets that the grid mend redraws. The configuration's bound is
198.

The grid mend (``eco/credit_clear/grid_mend.tcl``) then widens every M8 and M9 strap to 2.0 um
about its centre line and adds two 1.3 um M8 straps in each gap between one pair's VDD and the
next pair's VSS, and rebuilds the V7 and V8 arrays on the new overlaps::

    [INFO FLW-0041] M8: 58 straps, 28 of them in the gaps
    [INFO FLW-0044] VDD: 410914 V7 cuts and 292026 V8 cuts
    [INFO FLW-0044] VSS: 419041 V7 cuts and 292026 V8 cuts

It was sized from a study on the placed top with OpenROAD's solver and the kit's resistances
(0.401 ohm a square on M7 to M9), which read 1.480% at the workload's average load against
sign-off's 1.453% on T19. At full load (partitions at 27.1 mW there) the study split the worst
partition's 14.1 mV as 3.7 mV of spreading in M9, 2.2 in M8, 1.6 in M7, 0.3 in the vias and
6.4 along the partition's M6 pins, which M8 and M9 cannot reach. Its DRC check streamed M7 to M9
of the placed top before and after the mend through the kit deck's V7, M8, M9 and V8 rules: the
only rule seen, V7.M8.AUX.2, was there before the mend too, so the mend adds no new class.
Sign-off's own ``drc`` on E4 is the check that counts.

Drop at full load (sign-off ``ir``, partitions at B10's full-load 30.6 mW, each SRAM at its
model's power plus 2.5 mW):

=========================================  =========  =========  ================
Database                                   VSS        VDD        Run
=========================================  =========  =========  ================
B10 (partition, share 0.4%)                0.367%     0.304%     power and ir only
T19 (top, share 2.0%)                      2.265%     2.173%     power and ir only
E4's routed top after the grid mend        1.624%     1.590%     power and ir only
=========================================  =========  =========  ================

The power figures of those runs are 30.62 mW for the partition (20.19 mW of it the four SRAMs)
and 253.1 mW for the top (244.9 mW of it the eight partitions).

A picture of E4's changed region (second build, 4 um around the new cells, which are
highlighted) is ``img/tenby_wsb_e4_region.png``.

The partition's routing
-----------------------

B11's scratch routing of its 630 nets did not converge in the session. Each try of its first
round ran to the router's 24-pass limit and left violations against held wiring, mostly shorts
and end-of-line spacing around the new cells (``eco_scratch_r1_drc.rpt`` after the first try:
112 Short, 54 Lef58EolKeepOut, 14 Lef58SpacingEndOfLine and 9 Metal Spacing)::

    ECO scratch: 45747 nets held as special wiring (84449 patches), 0 freed, 630 to route (all)
    ECO scratch: 189 violations left
    ECO scratch: 103 violations left

Between tries the stage moved 107 and then 43 of the new cells 2 um clear of held wires. The
third try ended with 61 violations, 51 of them against held nets, which round 2 freed (36 nets);
round 2 ended with 15 violations, only one of them against a held net, and round 3 was running
when these records were written::

    ECO: round 1, the router left 51 violations between routed and held nets
    ECO scratch: 45715 nets held as special wiring (84245 patches), 36 freed, 630 to route (42 nets taken up again, the others keep their wires)
    ECO scratch: 15 violations left
    ECO: round 2, the router left 1 violations between routed and held nets

The other 14 lie between the routed nets themselves, which a later round routes again only
where they meet a freed net, so the stage may end on its six-round limit (FLW-0973) rather
than converge. At about 25 minutes a round this did not fit in the session. B11 therefore has no final database, GDS
or views, E4's final database and GDS (which merge B11's GDS) are not built, and neither level
of release 1.2 has a whole sign-off run or own checks.

Not done
--------

* B11's routing, views and sign-off, E4's final stage and whole sign-off with B11, release 1.2's
  own checks, and a one-command ``make signoff`` with the release 1.2 steps.
* E3 has not been built again with the stage's wider check, so it is not shown that the stage
  still makes E3's bytes.
* The drop figures count each SRAM at its model's power plus 2.5 mW (about 5 mW in the window),
  not the 2.5 mW of the analysis, since sign-off adds ``power.macro_mw`` to the model's figure.
