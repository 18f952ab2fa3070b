Release 1.2: the credit refund, the pending clear and the full-load grid
=====================================================================

Release 1.2 mends two faults of the released RTL and signs the drop off at full load. The RTL
and bench of release 1.0.1 stay as they are. Both mends are one patch in ``eco/credit_clear``
(``rtl.patch``, with ``tb.patch`` for the bench), which make applies to a copy after release
1.1's patches. The partition's change goes into the released partition's final database (B10)
as a functional ECO, which gives B12, and both register-port changes (release 1.1's and this
one's) go into the released top's final database (T19) as one functional ECO, followed by a
metal-only mend of the top's M8 and M9 grid. E4 on B12 was built and signed off with the first
mend of the clear; E5 on B12, with the current one, is release 1.2's top.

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
core saw either clear, which then read as current. The mend sends the clear as a 2-bit count in
place of the toggle (``wsb_regs`` and ``wsb_status``): every clear written since the last control
handshake is taken at the next one as one step of the count, so two clears never cancel and each
reaches the core at the first handshake after its write, within 8 fabric cycles as a single clear
does. A snapshot reads as current only when it carries the count last sent and no clear waits;
the count moves at most one step a handshake, so a snapshot taken before the core applied the
last step cannot carry it.

The first mend (on which E4 below was built and signed off) held a clear as pending until a
snapshot showed that the core had taken the previous one, and only then flipped the toggle. It
stopped the cancelling and the old record, but the second of two close clears then waited a
control round and a status round, reached the core up to about 12 fabric cycles after its write,
and cleared an error that the core recorded in between.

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

* ``idle_irq`` then ends with 48 trials, each after a core reset of 20, 24 or 28 core cycles that
  sets the phase of the control handshake against the status copies: ``ERROR_INFO`` cleared twice,
  0 to 3 fabric cycles apart, and an illegal descriptor offered 9 to 12 fabric cycles after the
  second clear, whose record ``ERROR_INFO`` must show within 60 reads. With the first mend it
  failed at its first trial::

      ERROR: two clears 0 cycles apart, an error 9 cycles after the second, core reset of 20 cycles, tag 81: ERROR_INFO reads 00000000 in fabric cycle 8289, 129 cycles after the second clear, expected 80008101 (cycle 28196, 33158 ns)

  and it passes with the 2-bit count (``idle_irq: 48 trials of two close clears and a later
  error``, 36,488 core cycles in the run against 27,643 before). The bench's table of injected
  descriptors grows from 64 to 160 entries for these trials.

With the mends the bench passes at both levels (16 of 16 and 15 of 15 items), every other run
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
inputs take their new cones. A cone net is a candidate for reuse where an old net of the released
netlist has the same 4096-bit random simulation signature (``ECO_SIGNATURES``). A structural
match was tried first and reused almost nothing, because ABC maps the flattened partition
differently after any change.

The first build (2026-12-25, stages of commit c8a10a3) reused every signature match::

    ECO: 8 endpoints changed, 0 new registers, 0 endpoints gone
    ECO: 408 cells added, 40 removed, 159 nets reused, 2316 edits
    ECO: 0 hold buffers added

It routed clean (below), but a whole sign-off run on it, stopped once these were seen, failed
``gatesim`` in three runs at every seed, and ``slack``::

    fail final/test=errors: ... ERROR: after an underrun by 8 bytes: child 0 wrote 5 rows of tile 41 on 7 credits held by its PE row (cycle 8228, 9677 ns)
    fail final/test=credits: ... ERROR: child 6 wrote a row with no credit at 1352988
    fail setup/func/SS: -0.19772 ns (at least 0), g_child[0].u_child.release_valid$_SDFF_PN0_/QN to g_child[1].u_child.credits[2]$_SDFFE_PN0P_/D; 227 of 11848 endpoints miss, by 6.93 ns in all

Two nets that differ only under a rare condition, such as an underrun, agree on every random
pattern, so a signature match does not make two nets equal. The reused nets also loaded the old
logic that feeds them: 219 of the 227 setup misses lay on unchanged endpoints behind them
(``u_alloc.link_table``, ``head_select``). Its ``equiv`` check paired unlike registers for a
second reason: the change shifts Yosys's running count, so the new synthesis's 107 unnamed clock
gates and 16 unnamed registers had names that the released layout gives to other cells
(``differs registers _72799_`` to ``_72813_``). Its ``frozen``, ``routing``, ``lvs``, ``drc``,
``bench`` and ``ir`` checks passed.

Three changes followed:

* ``scripts/synth_names.py`` gives the new synthesis's unnamed registers and clock gates the
  released names, pairing clock gates by the named registers behind them and the registers in
  count order, and stops where cells, gated registers or clocks disagree. Its first version
  paired the gates in count order and stopped on two swapped gates; the final one stopped on a
  copy with one register moved to another clock gate (``clock gate _72833_ gates registers that
  no released clock gate gates alone``).
* ``eco_patch.py`` proves each candidate reuse with Yosys (``equiv_simple`` on the two cones,
  back to registers, ports and macros of the same names) and copies the cone of each candidate
  that it does not prove. Its first round refused 27 of the first build's 159 matches::

      ECO: proof round 1: 132 of 159 reused nets proved equal
      ECO: proof round 2: 5 of 19 reused nets proved equal
      ECO: proof round 3: 15 of 24 reused nets proved equal
      ECO: proof round 4: 1 of 2 reused nets proved equal
      ECO: proof round 5: 1 of 1 reused nets proved equal
      ECO: 154 reused nets proved, 51 refused and copied
      ECO: 930 cells added, 41 removed, 154 nets reused, 5746 edits

* The final stage runs the released partition's flavour ECO (``flow/lib/vt_swap.tcl``, SLVT
  twins on failing paths, setup target 10 ps) on the routed partition before its report and GDS.
  A setup repair before routing, on global-route parasitics, read -31 ps on the first build's
  placement where sign-off read -198 ps, and was dropped.

Copying the counters' whole new cones (1365 cells, no reuse) reached 943 leaf registers all over
the partition, and its routing did not converge (below).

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
place of B12's, which did not exist yet) failed ``routing`` and ``lvs`` on three shorts that the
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

Partial sign-off runs on E4's two builds, with B10's views and GDS in place of B12's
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
B12 (partition, share 0.4%)                0.367%     0.304%     whole run
E4 on B12 (top, share 2.0%)                1.630%     1.596%     whole run
E5 on B12 (top, share 2.0%)                1.630%     1.596%     whole run
=========================================  =========  =========  ================

The power figures of the first three runs are 30.62 mW for the partition (20.19 mW of it the four
SRAMs) and 253.1 mW for the top (244.9 mW of it the eight partitions); those of the whole runs
are 30.72 mW for B12, 253.9 mW for E4 on B12 and 254.0 mW for E5 on B12 (245.8 mW of it the
partitions in both).

A picture of E4's changed region (second build, 4 um around the new cells, which are
highlighted) is ``img/tenby_wsb_e4_region.png``.

The partition's routing
-----------------------

B12's first build (408 cells, 630 nets) was first routed in scratch sessions with every other
net held as special wiring, as E3 and E4 are. Each try of the first round ran to the router's
24-pass limit with violations against held wiring around the new cells (189, then 103, then 61
after the stage moved 107 and 43 new cells 2 um clear of held wires), and the second round, with
36 held nets freed, ended with 15, 14 of them between routed nets themselves, which a later round
routes again only where they meet a freed net. At 20 to 60 minutes a round it was stopped (the
scratch session still leaves out the partial placement blockages that the DEF reader refuses,
DEFPARS-6543).

The stage now has an open mode (``ECO_OPEN_ROUTE``, ``flow/lib/eco_open_route.tcl``): the
router takes the database after the incremental global route as it stands, with every net an
ordinary net that it may move, in a session of its own at 8 threads whose result is kept under a
key of its input's and script's digests. On the first build it left no violation after 36.8
minutes, with 1326 nets whose wiring differs from the global route's database::

    [INFO DRT-0199]   Number of violations = 2543.
    [INFO DRT-0199]   Number of violations = 1049.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

That routing passed sign-off's ``routing``, ``drc``, ``lvs`` and ``frozen`` (1358 nets rerouted,
no start cell moved) in the run above, whose views differed from B10's by at most 5.2 ps
(SS), and whose LEF was B10's byte for byte.

The later patches:

==========================================  ============================================================
Patch                                       Router's count after each pass
==========================================  ============================================================
whole new cones, 1365 cells                 10390, 3139, 2620, 1107, 781, 610, 474, 422, 423 (stopped)
the same, 2 sites of padding on new cells   9548 after the first pass (stopped)
proved reuse, 930 cells (B12, second)       8646, 2642, 2161, 710, 627, 452, 410, 379, 351, 316, 129,
                                            69, 22, 22, 2, 1, 1, 1, 1, 1, 1, 0 (79.9 min, 8 threads)
each reuse proved alone, 931 cells (B12)    8904, 2575, 2086, 768, 684, 532, 461, 448, 410, 397, 135,
                                            65, 44, 20, 3, 2, 2, 2, 2, 1, 1, 0 (58.3 min, 14 threads)
==========================================  ============================================================

The whole cones' legalized new cells filled some 5 um bins to 98% of their area (85% at most
with the padding). B12's second build (the stages of commit b6bd22f, 8 threads) reported::

    ECO: 154 reused nets proved, 51 refused and copied
    ECO: 930 cells added, 41 removed, 154 nets reused, 5746 edits
    ECO: 0 hold buffers added
    ECO: detailed routing took 82.4 min, 0 antenna violations
    ECO: 3435 nets routed
    ECO: fill: 54547 of 55856 start cells back in place (69 with their start flavour restored), 907 placed anew

and a rerun of the stage took the open routing's result from its key and gave the same database
byte for byte. The final stage's flavour ECO on its own extraction::

    ECO input  slow setup WNS  -121.4 ps TNS   -3022.8 ps, hold WNS    19.8 ps
    ECO input  fast setup WNS   222.4 ps TNS       0.0 ps, hold WNS    -0.5 ps
    ECO output slow setup WNS    11.4 ps TNS       0.0 ps, hold WNS    19.8 ps
    ECO output fast setup WNS   233.9 ps TNS       0.0 ps, hold WNS     0.6 ps
    ECO: 301 cells swapped (296 to SLVT, 5 to RVT)

Its LEF was B10's byte for byte, and its registers' mean clock arrival in its views was 492.8 ps
at SS, 365.8 at TT and 293.8 at FF (B10: 489.3, 363.1, 291.6).

B12's sign-off
--------------

A whole sign-off run of B12's second build (the stages of commit b6bd22f; ``signoff run
signoff/wsb_bank_credit_clear.toml -j 10``, its own ``--out``, from 10:44) passed ``slack``
(setup +9.6 ps at SS, hold +0.6 ps at FF, func mode), ``routing``, ``drc``, ``lvs``, ``frozen``
(930 cells added, 41 removed, none moved, 250 resized by the flavour ECO, 3436 nets rerouted),
``bench``, ``coverage``, ``power``, ``ir``, ``mutants``, ``goals`` and the structural checks, and
ended **SIGNOFF FAIL** on ``equiv``, ``gatesim``, ``rtl`` and ``record`` (no row in
``runs/signoff.csv``, which only a passing run with ``--record`` writes)::

    fail registers: 4 of 5727 registers' next states differ from the synthesised netlist: g_child[0].u_child.credits[0], g_child[0].u_child.credits[1], g_child[0].u_child.credits[2], g_child[0].u_child.credits[3]
    fail final/test=random: fails from seed3: BENCH FAIL: 1 errors in run random, after: ERROR: child 8 wrote a row with no credit at 5040924
    fail registers: 200 of 5585 registers' next states differ from the RTL: g_child[0].u_child.head_select, g_child[1].u_child.head_select, g_child[0].u_child.align_done, g_child[0].u_child.credits[0], g_child[0].u_child.credits[1] and 195 more
    fail macros: 24 of 300 macro inputs differ from the RTL: u_store.g_macro[3].u_sram.u_macro/addr_in[2], ...

Its list included child 0's credit registers. The rebuilt B12 below passes ``rtl`` with the same
flows and only the one reuse refused, so the other 196 registers and the 24 macro inputs followed
from that reuse; how (the check's random cycles carrying a wrong credit count into later states,
or its register pairing) was not traced further.

The register names now matched, and the difference was in one reuse. Yosys's ``equiv_simple``
proves each pair of a run with the other pairs' equalities as assumptions, so one run had proved
``_07272_`` as ``_37729_`` (193 leaf registers against 30) on a pair that it did not prove. Alone,
that pair is not proved; each of the other 153 is. The prover now drops a run's unproven pairs
and runs the rest again until a run proves every pair it holds (commit b9c7d8d), which refuses
``_07272_`` and gives 931 cells added, 41 removed and 153 nets reused, each pair also proved
alone.

B12 is the build with that prover (2026-12-25, the stages of commit e8ac8bc, routing at 14
threads)::

    ECO: 931 cells added, 41 removed, 153 nets reused, 5752 edits
    ECO: 0 hold buffers added
    ECO open: 0 violations left
    ECO: detailed routing took 58.3 min, 0 antenna violations
    ECO: 3400 nets routed
    ECO: fill: 54551 of 55856 start cells back in place (68 with their start flavour restored), 907 placed anew

and the final stage's flavour ECO::

    ECO input  slow setup WNS  -122.7 ps TNS   -3310.6 ps, hold WNS    17.4 ps
    ECO input  fast setup WNS   220.4 ps TNS       0.0 ps, hold WNS    -1.1 ps
    ECO output slow setup WNS    11.8 ps TNS       0.0 ps, hold WNS    17.4 ps
    ECO output fast setup WNS   232.6 ps TNS       0.0 ps, hold WNS     0.1 ps
    ECO: 282 cells swapped (277 to SLVT, 5 to RVT)

Its LEF is B10's byte for byte (the top's final stage compares them). A picture of its changed
region is ``img/wsb_bank_b12_region.png`` (4 um around the 931 new cells, which are highlighted;
they lie in both children's regions, so the picture covers most of the partition).

The whole sign-off run of B12 (``signoff run signoff/wsb_bank_credit_clear.toml -j 10``, its own
``--out``, 13:59 to 14:15) passed every check but ``record``, which had no row yet; the nets
rerouted bound was set to the build's 3405 before it. The run with ``--record`` that followed
(14:15 to 14:32) ended **SIGNOFF PASS**, 29 checks passed (``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable), with these figures:

==================================  ====================================================
Check or figure                     B12
==================================  ====================================================
equiv, rtl                          pass (5727 of 5727 registers each)
gatesim, bench                      24 of 24, 15 of 15
mutants                             26 of 30, 18 of 20 in control logic
coverage                            99.7% of lines, 99.6% of branches
routing, drc, lvs                   pass
setup, hold (func)                  +10.5 ps at SS, +0.1 ps at FF (B10: +4.2, +0.09)
port skew, clock slew at TT         33.4 ps, 36.9 ps
clock arrival (mean)                485.3 ps at SS, 357.3 at TT, 285.7 at FF
power at full load                  30.72 mW (20.20 mW of it the four SRAMs)
drop at full load                   0.367% (share 0.4%)
cells added, removed, moved         931, 41, 0 (236 resized by the flavour ECO)
nets rerouted                       3405
cell area, wire length              6230.6 um2, 419,884 um (B10: 6128.7, 407,985)
==================================  ====================================================

E4 on B12 (the first clear mend)
--------------------------------

With B12's views and GDS, ``make credit-eco`` rebuilt E4's stages (2026-12-25, the stages of
commit e8ac8bc; the routing stage ran again because a comment in the stage's script had
changed). The routing stage gave the same rounds, the same 27 freed and 5 moved nets and the same
figures as the second build above (17.4 minutes of detailed routing), the final stage found B12's
LEF equal to B10's byte for byte, and merged B12's GDS.

Its whole sign-off run (``signoff run signoff/tenby_wsb_credit_clear.toml -j 10``, its own
``--out``, 14:32 to 15:10, after B12's run) passed every check but ``record``, which had no row
yet; the run with ``--record`` that followed (its own ``--out``, 15:23 to 16:03) ended
**SIGNOFF PASS**, 30 checks passed (``antenna``, ``rebuilt``, ``faults`` and ``record`` not
applicable):

==================================  ====================================================
Check or figure                     E4 on B12
==================================  ====================================================
levels                              B12's run says PASS
equiv, rtl, frozen                  pass
gatesim, bench                      24 of 24, 16 of 16
mutants                             27 of 30, 18 of 20 in control logic
coverage                            99.6% of lines, 99.1% of branches
routing, drc, lvs                   pass (0 router violations, 258 deck rules)
setup, hold (func)                  +29.0 ps at SS, +6.1 ps at FF
port skew, clock slew at TT         18.9 ps (ahb_hclk at SS), 43.1 ps
power at full load                  253.9 mW (245.8 mW of it the eight partitions)
drop at full load                   VSS 1.630%, VDD 1.596% (share 2.0%)
cells added, removed, moved         72, 44, 0
nets rerouted                       198 (the bound)
==================================  ====================================================

Release 1.2's own checks (``make credit-own-checks``, on the netlists, parasitics and reports of
the two first whole runs, which the ``--record`` runs repeat) pass:

* four-state reset: no control output unknown on the patched RTL and on both routed netlists;
* scan shift: both chains of B12 (Icarus) and all 19 chains of the cluster (Verilator, from all
  zeros, all ones and a random start; chain 18 has 171 flops);
* flat timing of E4 with eight B12s: func setup +17.1, +199.6 and +280.5 ps and hold +18.7,
  +11.3 and +0.1 ps at SS, TT and FF; shift hold +31.6, +17.6 and +1.5 ps;
* pin order (2305 PE-edge pins), channels (8.64 um), partition utilisation 57.8% and aspect
  3.95:1;
* drop sum 1.25 x (0.367 + 1.630) = 2.496% (at most 3%);
* SLVT share 0.97% of 396,408 cells (B12 0.98%, 455 cells; E4 0.87%).

The power ratios (``make power-check`` inside the same target; its first try was killed while
Verilator built the trace, with two sign-off runs and E3's rebuild beside it, exit status 137,
and it passed when run again alone): idle 4.3% (6.22 mW) and partial load 60.4% (88.14 mW) of
145.95 mW of standard cells at full load, at most 15% and 70% (TT, bench activity on the routed
B12 and E4 netlists with extracted parasitics; SRAMs left out).

E5: the top with the 2-bit clear count
--------------------------------------

The 2-bit clear count came after E4 had been signed off. E5 is the top's ECO built again with
it, on the same T19 and B12, with both register-port changes in one ECO as before (2026-12-25).
The change drops the clear toggle and widens four 1-bit clear registers to 2 bits, which
synthesis names anew, so five of T19's registers go. ``eco_patch.py`` had stopped on them; it now
removes each one after the changed endpoints have their new cones. The flop's successor in its
scan chain (its scan input, or the run of hold buffers ahead of it) takes the flop's scan input,
so the chain closes around it with one inversion fewer, and the cones that fed and read the flop
go with the dead gates. A removed register whose output keeps a load stops the stage. The first
try stopped so, since one chain ran through a hold buffer::

    cannot run: _03710_, the output of a removed register, still has loads: ['hold14835']

and a chain load is now a scan input or a buffer whose only load leads to one. The patch::

    ECO: 52 endpoints changed, 12 new registers, 10 endpoints gone
    ECO removed: u_regs.clear_sequence$_SDFFE_PN0P_
    ECO removed: u_regs.clear_toggle$_SDFFE_PN0P_
    ECO removed: u_regs.hold_clear$_SDFFE_PN0P_
    ECO removed: u_regs.snapshot_clear_done$_DFFE_PP_
    ECO removed: u_status.clear_done$_SDFFE_PN0P_
    ECO: u_regs.u_control_request_sync.meta$_DFF_P_/SI takes the scan input of u_regs.clear_sequence$_SDFFE_PN0P_
    ECO: u_regs.copy_record_kind\[0\]$_SDFFE_PN0P_/SI takes the scan input of u_regs.clear_toggle$_SDFFE_PN0P_
    ECO: u_regs.control_request$_SDFFE_PN0P_/SI takes the scan input of u_regs.hold_clear$_SDFFE_PN0P_
    ECO: hold14835/A takes the scan input of u_regs.snapshot_clear_done$_DFFE_PP_
    ECO: u_status.record_tag\[4\]$_SDFFE_PN0P_/SI takes the scan input of u_status.clear_done$_SDFFE_PN0P_
    ECO: 153 cells added, 132 removed, 32 nets reused, 1174 edits

The 132 removed cells are the five registers, 88 gates, 37 placement and wire buffers of the
old logic (``place9264``, ``place11585`` to ``place11614``, ``wire13865`` to ``wire13870``) and
two hold buffers. The changed endpoints now include the status block's record registers, whose copied
logic reaches registers along the spine up to 358 um east of the register port.

Three builds followed, each with B12 unchanged (its stages ran again with the same edits and
took the cached open routing, and its final database stayed byte for byte the same):

* The first build's routing stage stopped in its second round (``invalid command name
  "NULL"``): the routing check names nets without escapes (``desc_data[8]``) and the database
  keeps a bus bit's brackets escaped, so a freed net was not found. The stage now maps each name
  back to the database's (commit d1ad1c1). E5 (first) then routed in six rounds (81 nets freed,
  31 moved, 33.0 minutes). Its sign-off run, stopped once these were seen, failed::

      fail SS: 44 of 26703 loaded nets have no or partial parasitics (unrouted or open?): _00072_, _00731_, _00784_, _00787_, _03689_ and 39 more
      fail slew/func/SS: 57 pins over; worst eco._18771_/B 0.9313 ns (at most 0.32), eco._18777_/B 0.9156 ns (at most 0.32)
      fail capacitance/func/SS: 1 pins over; worst eco._22054_/Y 26.57 fF (at most 23.04)
      fail setup/func/SS: -0.003756 ns (at least 0), u_reset.u_core_rst_sync.q$_DFF_P_/QN to u_status.record_valid$_SDFFE_PN0P_/D; 1 of 9721 endpoints miss, by 0.003756 ns in all

  and passed ``frozen``, ``equiv``, ``rtl``, ``bench``, ``gatesim``, ``coverage``, ``routing``
  and ``lvs``. The 44 nets were those of the ten new registers with a bracket in their names,
  which the stage had created with plain brackets, unlike the flow's registers, so sign-off's
  SPEF did not name their pins as its netlist did. The slew misses were on the copied record
  logic, which comes from synthesis unbuffered and now drove wires across the spine.
* E5 (second): new registers keep their brackets escaped, and with ``ECO_REPAIR_DESIGN`` the
  stage runs ``repair_design`` with every unchanged net held by dont_touch (54 buffers on 19
  nets). It resized two start scan flops, whose start masters the stage restored. Partial
  sign-off (``frozen``, ``parasitics``, ``electrical``, ``slack``): setup +31.9 ps at SS, hold
  +6.2 ps at FF, but 6 pins still over the slew limit (``eco._18776_/B`` 0.39 ns) and five nets
  of the two restored flops without wires, lost in the resize::

      fail SS: 5 of 26757 loaded nets have no or partial parasitics (unrouted or open?): _00054_, _04613_, net9250, clknet_leaf_11_clock_free_west, net11813

* E5 (third), commit cfafa48: the repair keeps the flow's dont-use cells (scan flops among them) out
  and works to a 30% slew and capacitance margin, and a start net that lost its wires is routed
  again (125 buffers on 31 nets). Its stage stopped with three corner spacing misses after its
  sixth round, so the top's stage now allows ten rounds (``ECO_MAX_ROUNDS``, commit f385eed). E5,
  the build of that commit (21:05)::

      ECO: repair_design on 293 changed nets, 26440 nets held
      [INFO RSZ-0034] Found 31 slew violations.
      [INFO RSZ-0036] Found 15 capacitance violations.
      [INFO RSZ-0039] Resized 2 instances.
      [INFO RSZ-0038] Inserted 125 buffers in 31 nets.
      ECO: 0 start cells restored to their start masters
      ECO: 1 hold buffers added
      ECO: round 1, the router left 2 violations between routed and held nets
      ECO: round 2, the check found 75 misses between routed or new and held nets
      ECO: round 3, the check found 18 misses between routed or new and held nets
      ECO: round 4, the check found 5 misses between routed or new and held nets
      ECO: round 5, the check found 2 misses between routed or new and held nets
      ECO: round 6, the check found 3 misses between routed or new and held nets
      ECO: round 7, the check found 0 misses between routed or new and held nets
      ECO: 90 nets freed, 37 of them moved by the router: ...
      ECO: detailed routing took 41.2 min, 0 antenna violations

  (the two resized instances are new cells). 419 nets were routed. A partial sign-off run
  (``frozen``, ``parasitics``, ``electrical``, ``slack``) passed, with setup +26.8 ps at SS and
  hold +6.6 ps at FF, 279 cells added, 132 removed, none moved and 590 nets rerouted; the
  configuration's bounds were set to these figures (279 new nets, 132 gone, 177 with other pins
  or wiring, 37 of them moved held nets, and the two supply nets that the grid mend redraws).

E5's whole sign-off run (``signoff run signoff/tenby_wsb_credit_clear.toml -j 10 --record``, its
own ``--out``, 21:07 to 21:43, after B12's run below) ended **SIGNOFF PASS**, 30 checks passed
(``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable; its figures are in
``runs/signoff.csv``):

==================================  ====================================================
Check or figure                     E5 on B12
==================================  ====================================================
levels                              B12's run says PASS
equiv, rtl, frozen                  pass
gatesim, bench                      24 of 24, 16 of 16
mutants                             27 of 30, 18 of 20 in control logic
coverage                            99.6% of lines, 99.1% of branches
routing, drc, lvs                   pass (0 router violations, 0 deck violations)
setup, hold (func)                  +26.8 ps at SS, +6.6 ps at FF (+16.6 at TT, +28.6 at SS)
port skew, clock slew at TT         18.7 ps, 43.1 ps
power at full load                  254.0 mW (245.8 mW of it the eight partitions)
drop at full load                   VSS 1.630%, VDD 1.596% (share 2.0%)
cells added, removed, moved         279, 132, 0
nets rerouted                       590 (the bound)
cells, cell area                    24,223, 3259.8 um2 (E4: 24,104, 3244.4)
==================================  ====================================================

B12's sign-off was run again before it (``signoff run signoff/wsb_bank_credit_clear.toml -j 6
--record``, its own ``--out``, 18:19 to 18:36), since its bench and gate-level runs take the
top's RTL, which the 2-bit count changed: **SIGNOFF PASS**, 29 checks, with the same figures as
its first record (setup +10.5 ps at SS, hold +0.1 ps at FF, drop 0.367%, 3405 nets rerouted).

Release 1.2's own checks on E5 and B12 (``make credit-own-checks``, on the netlists and
parasitics of the two runs above; the power check and the drop sum were run on their own after
the top's run, the power check because its first try was killed, out of memory, while
Verilator built the trace beside the sign-off run):

* four-state reset: no control output unknown on the patched RTL and on both routed netlists;
* scan shift: both chains of B12 (Icarus) and all 19 chains of the cluster (Verilator, from all
  zeros, all ones and a random start; chain 18 has 172 flops);
* flat timing of E5 with eight B12s: func setup +17.1, +174.6 and +253.8 ps and hold +18.7,
  +11.3 and +0.1 ps at SS, TT and FF; shift hold +32.3, +19.0 and +1.5 ps;
* pin order (2305 PE-edge pins), channels (8.64 um);
* drop sum 1.25 x (0.367 + 1.630) = 2.496% (at most 3%);
* SLVT share 0.97% of 396,527 cells (B12 0.98%, E5 0.87%);
* power ratios: idle 4.3% (6.23 mW) and partial load 60.4% (88.15 mW) of 145.95 mW of
  standard cells at full load, at most 15% and 70% (TT, bench activity on the routed B12 and E5 netlists with
  extracted parasitics; SRAMs left out).

A picture of E5's register-port region (4 um around the 11 new cells there, highlighted) is
``img/tenby_wsb_e5_region.png``, and one of the spine band from the register port to the
easternmost new cell is ``img/tenby_wsb_e5_spine.png``.

E3 with the changed stage
-------------------------

``make idle-eco`` rebuilt E3 with the stage of commit e8ac8bc (the wider check, the open mode,
which E3 does not use), on the same T19 and B10, from its synthesis on (2026-12-25). Its rounds
were release 1.1's (4 router violations in round 1, then 15, 4, 1 and 0 misses, 19 nets freed,
the same 5 moved), and its final database and GDS equal release 1.1's E3 byte for byte (SHA-256
``0097e531d95ef4d7`` and ``7469ce487786e4f5``, first 16 digits, as in ``release-1.1.rst``).

Not done
--------

* ``make signoff`` with the release 1.2 steps has not been run as one command from a fresh
  clone; each release 1.2 target was run on its own in a build that held B10 and T19. E4 (the
  first clear mend) is no longer built at this commit; its stages run at commit a3077db.
* E5's repair works on placement estimates to a 30% margin, chosen because E5 (second)'s routed
  slew came out up to 22% above the limit that its repair had met on estimates; the margin was
  not tuned further, and it gave 125 buffers, which made the routing take seven rounds.
* The drop figures count each SRAM at its model's power plus 2.5 mW (about 5 mW in the window),
  not the 2.5 mW of the analysis, since sign-off adds ``power.macro_mw`` to the model's figure.
