Release 1.1: the idle interrupt
===============================

Release 1.1 adds ``CTRL.IDLE_IRQ_EN``, the idle term of ``ahb_irq`` and revision 0x02 in ``ID``
(``doc/interface.rst``, Interrupt) to the released cluster as a functional ECO. The RTL and
bench of release 1.0.1 stay as they are, the change is a pair of patches in ``eco/idle_irq``
that make applies to a copy, and a scripted stage puts the copy's changed cones into the
released top's final database (T19 after its flavour ECO). The partition stays B10. The layout
of this release is E3 (``runs/eco_idle_irq.rst``), whose changed nets alone are routed, with 5
held nets moved by the router where it had left corner spacing misses. E1, the first layout
(2026-12-23), routed the whole die again; E2 (2026-12-24) left 19 corner spacing misses.

The second one-command run
--------------------------

``make signoff`` ran from a fresh clone of ee5391f with an empty ``build/`` on 2026-12-24, from
06:58, at the default threads, wrapped in ``/usr/bin/time``. While it built the partition, the
clone was brought forward to b990365 (the ECO stage's check and rounds, the bound of 118) and
while it built the top to 301bfd2 (``signoff/pending`` emptied, E3's figures); those commits
touch only ``flow/lib/eco_*``, ``eco/idle_irq/eco.mk``, the ECO configuration,
``signoff/pending`` and ``runs/``, which the partition and top flows never read. Nothing was run
by hand in its ``build/``. The machine was shared with E3's first build and sign-off and its own
checks in another clone (below), so the steps took longer than in the first run.

==============================================  ===========  ======================================
Step                                            Ended after  Result
==============================================  ===========  ======================================
partition, synthesis to views and GDS (8)       104 min      B10 again, the same bytes (below)
top, synthesis to flavour ECO (12)              173 min      T19 again, the same bytes (below)
partition sign-off run (4), beside the top      173 min      **SIGNOFF PASS**, 29 checks
release 1.1 ECO stage (12), beside the top's    197 min      E3: five rounds, 19 nets freed, 5
sign-off                                                     moved, 0 router violations, 0 antenna
                                                             violations (routing 18.5 min)
top sign-off run (10)                           213 min      **SIGNOFF PASS**, 30 checks
release 1.1 sign-off run (10)                   254 min      **SIGNOFF PASS**, 31 checks
own checks, release 1.0.1 (T19 with B10)       295 min      all pass (below)
own checks, release 1.1 (E3 with B10)           336 min      all pass (below)
whole command                                   337 min      **exit status 0** (5:36:48 wall clock)
==============================================  ===========  ======================================

The ECO stage's rounds in the command are those of E3's first build, line for line::

    ECO: eco._14934_ moved -2.0 um, clear of a held wire at (14.897, 41.13)
    ECO: round 1, the router left 4 violations between routed and held nets
    ECO: round 2, the check found 15 corner spacing misses between routed and held nets
    ECO: round 3, the check found 4 corner spacing misses between routed and held nets
    ECO: round 4, the check found 1 corner spacing misses between routed and held nets
    ECO: round 5, the check found 0 corner spacing misses between routed and held nets
    ECO: 19 nets freed, 5 of them moved by the router: _00443_ _01771_ _06774_ net11557 net11744
    ECO: detailed routing took 18.5 min, 0 antenna violations

The command's E3 is the E3 built first in another clone (commit b990365's stage, the same T19
bytes), byte for byte, and its T19 and B10 are release 1.0.1's. SHA-256 (first 16 digits):

=================================  ================  ================  ================
File                               release 1.0.1     E3, first build   this run
=================================  ================  ================  ================
top final database (``eco.odb``)   bcb61d634def1e32                    bcb61d634def1e32
top GDS                            b693ed2f031d63b6                    b693ed2f031d63b6
partition GDS                      652f3bc91eb6a076                    652f3bc91eb6a076
partition LEF                      e5e9e2020f0859fb                    e5e9e2020f0859fb
partition SS Liberty               8adcdea273bd3983                    8adcdea273bd3983
changed top final database                           0097e531d95ef4d7  0097e531d95ef4d7
changed top GDS                                      7469ce487786e4f5  7469ce487786e4f5
=================================  ================  ================  ================

Sign-off of E3
--------------

E3's first sign-off run (its first build, commit b990365's configuration with the bound at 118
and no pending row, ``-j 6 --record``, its own ``--out``, 08:26 to 09:19) ended **SIGNOFF
PASS**::

    PASS  frozen       7 of 7 items passed, 63 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  lvs          7 of 7 items passed, 551 s
    PASS  equiv        6 of 6 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 2110 s
    PASS  drc          3 of 3 items passed, 3189 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tenby_wsb-idle_irq: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` kept ports, pins, pin order, outline, placement and the clock tree with the listed
exceptions (16 removed cells, the one new flop); ``goals`` gave 46 cells added (at most 46), 16
removed (at most 16), 0 moved (at most 0) and 118 nets rerouted (at most 118). Its figures are in
``runs/signoff.csv``. The command's own sign-off run of its E3 (``-j 10``, 10:31 to 11:12) ended **SIGNOFF PASS** with
31 checks, ``record`` among them (27 of 27 figures equal to E3's first run in
``runs/signoff.csv``)::

    PASS  frozen       7 of 7 items passed, 92 s
    PASS  routing      6 of 6 items passed, 608 s
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tenby_wsb-idle_irq: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of E3
----------------

The own checks ran on E3's first build with B10 (``make idle-own-checks`` with E3's first
sign-off run as ``build/signoff/tenby_wsb_idle_irq``, 09:23 to 10:34), on the same bytes as the
command's E3:

=======================================  ===================================================
Check                                    E3 with B10
=======================================  ===================================================
four-state reset, RTL and netlists       pass (the patched RTL)
scan shift, top (Verilator)              19 of 19 chains, chain 18 of 169 flops
scan shift, partition (Icarus)           2 of 2 chains
flat timing, func                        pass: setup +4.2 ps at SS, hold +24.9, +14.0, +0.1 ps
                                         at SS, TT, FF
flat timing, shift                       pass: hold +31.6, +17.6, +0.2 ps at SS, TT, FF
pin order, channels                      pass (2,305 pins), 0 misses
drop sum                                 2.075% (at most 3%)
SLVT share                               0.42% of 389,290 cells
idle and partial-load power ratios       pass, idle 4.3% and partial load 60.4% of 144.89 mW (at most 15%
                                         and 70%); killed once (out of memory, beside the
                                         command's ECO stage and sign-off) and run again
                                         (10:35 to 10:53)
=======================================  ===================================================

The command's own checks of both releases (its last two steps, one set after the other) all
passed: for T19 with B10, four-state reset, 19 of 19 and 2 of 2 scan chains, flat timing in func
(setup +4.2 ps at SS, hold +24.9, +14.0, +0.1 ps) and shift (hold +31.7, +17.7, +0.7 ps), channels,
drop sum 2.075%, SLVT 0.42% of 389,260 cells, power ratios idle 4.3% and partial load 60.4%; for
E3 with B10 the same figures as in the table above (shift hold +31.6, +17.6, +0.2 ps, SLVT 0.42% of
389,290 cells, pin order 2,305 pins, power ratios 4.3% and 60.4%). The command ended with exit
status 0 after 5 hours 37 minutes.

The first one-command run
-------------------------

``make signoff`` ran from a fresh clone of d2b6f08 with an empty ``build/`` on 2026-12-24, from
00:56, at the default threads (partition 8, top 12, sign-off runs 4 and 10), wrapped in
``/usr/bin/time``. While it built the released part, the clone was brought forward four times, to
6dea341 (bench), 304bd62 and 6651c8c (scratch routing), 57d53f7 (power check) and a6ff122
(pending rows). Those commits touch only ``eco/``, ``flow/lib/eco_*``, ``scripts/power_check.py``
and ``signoff/pending``, which the partition and top flows never read.

==============================================  ===========  ======================================
Step                                            Ended after  Result
==============================================  ===========  ======================================
partition, synthesis to views and GDS (8)       95 min       B10 again, the same bytes (below)
top, synthesis to flavour ECO (12)              163 min      T19 again, the same bytes (below)
partition sign-off run (4), beside the top      163 min      **SIGNOFF PASS**, 29 checks
release 1.1 ECO stage, beside the top's         173 min      **failed**: the scratch routing left
sign-off                                                     5 violations at one new cell
                                                             (``FLW-0971``)
top sign-off run (10)                           207 min      **SIGNOFF PASS**, 30 checks
release 1.1 sign-off run (10)                   253 min      SIGNOFF FAIL (below)
own checks, released and release 1.1            see below
==============================================  ===========  ======================================

When the ECO stage stopped, the clone was brought to b0b7a01, which moves a new cell clear of a
held wire when the router cannot reach its pin beside it, and ``make idle-eco`` was run by hand
in the same ``build/`` while the top's sign-off went on (03:50 to 04:10). It made E2: 0 router
violations and 0 antenna violations. The command's own release 1.1 sign-off run then read E2.
So the one command did not build release 1.1 unaided: its ECO stage failed once and was rerun by
hand on the next commit.

The rebuilt levels are the released ones. SHA-256 of the rebuilt files against the release 1.0.1
hand-off manifests (first 16 digits):

=================================  ================  ================
File                               release 1.0.1     this run
=================================  ================  ================
top final database (``eco.odb``)   bcb61d634def1e32  bcb61d634def1e32
top GDS                            b693ed2f031d63b6  b693ed2f031d63b6
partition GDS                      652f3bc91eb6a076  652f3bc91eb6a076
partition LEF                      e5e9e2020f0859fb  e5e9e2020f0859fb
partition SS Liberty               8adcdea273bd3983  8adcdea273bd3983
=================================  ================  ================

Sign-off of E2 (the first run)
------------------------------

The command's run on E2 passed 28 checks, ``frozen`` (ports, pins, pin order, outline,
placement, clock tree), ``equiv``, ``rtl``, ``levels`` against B10's run, ``gatesim`` (24 of 24,
the widened ``idle_irq`` sweep included), ``bench``, ``coverage``, ``mutants`` (90%), timing,
``power``, ``ir``, ``lvs`` and ``record`` among them. It failed three:

* ``routing`` and ``drc``: 19 corner-to-corner spacing misses (5 on M2, 14 on M3), each between
  a changed net and a held one. The router checks no corner spacing against the held wires of
  the scratch session (``runs/eco_idle_irq.rst``). They stand in ``signoff/pending``.
* ``goals``: ``nets_rerouted`` 113 against a bound of 97. The bound had left out the 16 nets
  removed with the dead gates; every one of the 113 is a net of the patch, and the bound is now
  113.

A second sign-off run of E2 on the corrected configuration (commit f219b63, ``-j 8 --record``,
its own ``--out``) ended **SIGNOFF OPEN**: 28 checks passed, ``goals`` among them (5 of 5, with
``nets_rerouted`` 113 at a bound of 113), and the only failures were the two pending rows::

    OPEN  routing      5 of 7 items passed, 709 s
    OPEN  drc          3 of 5 items passed, 3062 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN tenby_wsb-idle_irq (not signed off): 28 passed; open: routing, drc; not
    applicable: antenna, rebuilt, faults, record

Its figures replace E1's in ``runs/signoff.csv``. E2 is not signed off until the 19 corners are
cleared.

Own checks in the first run
---------------------------

The own checks of both releases ran at the end of the first command, side by side, on its sign-off
runs' netlists and parasitics (T19 and E2, each with B10):

=======================================  =============================  =============================
Check                                    T19 with B10                   E2 with B10
=======================================  =============================  =============================
four-state reset, RTL and netlists       pass                           pass (the patched RTL)
scan shift, top (Verilator)              19 of 19 chains                19 of 19 chains, chain 18 of
                                                                        169 flops
scan shift, partition (Icarus)           2 of 2 chains                  2 of 2 chains
flat timing, func                        pass: setup +4.2 ps at SS,     pass: setup +4.2 ps at SS,
                                         hold +24.9, +14.0, +0.1 ps     hold +24.9, +14.0, +0.1 ps
flat timing, shift                       pass: hold +31.7, +17.7,       pass: hold +31.6, +17.6,
                                         +0.7 ps                        +0.7 ps
pin order, channels                      pass, 0 misses                 pass, 0 misses
drop sum                                 2.075% (at most 3%)            2.075%
SLVT share                               0.42% of 389,260 cells         0.42% of 389,290 cells
idle and partial-load power ratios       cannot run: killed (out of     killed in the command; run
                                         memory), not run again         again alone: idle 4.3%,
                                                                        partial load 60.4% of
                                                                        144.89 mW (pass)
=======================================  =============================  =============================

Flat timing is given at SS, TT and FF. The two power trace builds, about 12 GB each, ran together
with the rest of both sets and the machine ran out of memory: the kernel killed both Verilator
processes (status 137), so neither check gave a figure in the command. The power check of E2 was
run again by hand afterwards, alone (``make power-check`` with E2's netlists and the patched
bench, 05:28 to 06:20), and passed. T19's database and netlists are
the same bytes as those of release 1.0.1, whose power ratios passed. ``make signoff`` now runs the
two sets one after the other (4c516e9).

With ``-ftaskify-all-forked`` the power trace builds with the release 1.1 bench (Verilator 5.046
had stopped with an internal error in V3Localize), and the released bench gives byte-identical
activity files with and without the option.

CI
--

``.ci/run`` on a fresh clone of 5bc66a4 (the code of this release; later commits touch only
``README.md`` and ``runs/``) with an empty HOME passed 9 of 9 steps in 15 minutes, on 2026-12-24
beside the command's last sign-off run.

CI runs ``idle-bench`` (lock, design and bench on the patched copy) beside the released steps.
``.ci/run`` on a fresh clone of fb2f430 with an empty HOME passed 9 of 9 steps in 14 minutes.
