Release 1.1: the idle interrupt
===============================

Release 1.1 adds ``CTRL.IDLE_IRQ_EN``, the idle term of ``ahb_irq`` and revision 0x02 in ``ID``
(``doc/interface.rst``, Interrupt) to the released cluster as a functional ECO: the RTL and
bench of release 1.0.1 stay as they are, the change is a pair of patches in ``eco/idle_irq``
that make applies to a copy, and a scripted stage puts the copy's changed cones into the
released top's final database (T19 after its flavour ECO). The partition stays B10. The layout
is E1 (``runs/eco_idle_irq.rst``). All runs here are on commit 93874f6's files, on 2026-12-23,
on one machine (15 cores, 47 GB).

What was run
------------

=======================================================  ============================================
Step                                                     Outcome
=======================================================  ============================================
copy's synthesis (``make idle-synth``)                   about 2 minutes, 14,071 cells
patch (``make idle-edits``)                              6 endpoints changed, 43 gates copied, 19 nets
                                                         taken from the database, 16 gates removed
ECO stage (``make idle-route``)                          46 cells added (with the input buffer and one
                                                         hold cell), no start cell moved, detailed
                                                         route of the whole die from the guides in 36
                                                         minutes, 0 violations, 0 antenna violations
final database and GDS (``make idle-eco``)               4 minutes
sign-off of E1 (its configuration, ``--record``)         SIGNOFF FAIL: 28 checks passed, ``gatesim``
                                                         failed on the bench's sweep from one start
                                                         (seed2), ``goals`` open on ``nets_rerouted``
sign-off of B10 on these files                           SIGNOFF PASS (29 checks)
sign-off of T19 on these files                           SIGNOFF PASS (30 checks, ``record`` within 2%)
own checks of E1 with B10 (``make idle-own-checks``)     see below
=======================================================  ============================================

Sign-off of E1
--------------

``frozen`` passed every kept item (ports, pins, pin order, outline, placement, clock tree, with
the new flop and the 16 removed gates under ``except``), ``equiv`` and ``rtl`` passed against
the copy's synthesis and RTL, and ``levels`` passed against B10's run. Figures:

==============================  ===============================  ==============================
Figure                          E1 (release 1.1)                 T19 (release 1.0.1)
==============================  ===============================  ==============================
setup at SS                     +30.7 ps                         +29.4 ps
hold at FF, TT, SS              +6.5, +14.3, +25.0 ps            +6.0, +14.0, +24.9 ps
clock slew (TT)                 40.7 ps                          43.1 ps
port skew                       19.7 ps                          19.4 ps
IR drop                         1.455%                           1.453%
cells placed                    24,106                           24,076
cell area                       3,244.0 um2                      3,241.3 um2
power                           121.62 mW                        121.62 mW
mutants                         27 of 30, 18 of 20               27 of 30, 18 of 20
DRC                             0                                0
cells added, removed, moved     46, 16, 0                        (start)
nets rerouted                   10,257                           (start)
==============================  ===============================  ==============================

The two misses are listed in ``signoff/pending``. ``gatesim`` failed the ``idle_irq`` run from
the random start seed2, on the copy's netlist and on the final one alike: the run's check that
its sweep of ``CTRL`` writes met a change of IDLE fired, which is a gap in the bench's stimulus
and not a design check (the bench author found the same on 5 of 24 seeds on the RTL).
``nets_rerouted`` misses its bound of 97 because the router had to route the whole die again (a
``tool:`` row, with the evidence in ``runs/eco_idle_irq.rst``).

Own checks of E1 with B10
-------------------------

``make idle-own-checks`` ran on E1's and B10's sign-off netlists and parasitics:

=======================================  ===================================================
Check                                    Outcome
=======================================  ===================================================
four-state reset, RTL (with the patch)   pass, no control output unknown
four-state reset, netlists               pass
scan shift, top (Verilator)              all 19 chains clean from all zeros, all ones and a
                                         random start; chain 18 has 169 flops
scan shift, partition (Icarus)           2 of 2 chains pass
flat timing, func                        pass at SS, TT and FF: setup +4.2 ps at SS (B10's own
                                         path), hold +25.0, +14.3 and +0.1 ps
flat timing, shift                       pass at SS, TT and FF (hold +31.0, +18.6 and +0.2 ps)
pin order, channels                      pass (2,305 PE-edge pins; channels 8.64 um)
drop sum                                 2.077% at 1.25 x full load (at most 3%)
SLVT share                               0.42% of 389,290 cells
idle and partial-load power ratios       cannot run: Verilator stops with an internal error
                                         (``V3Localize.cpp:210: AstVarRef not under
                                         function``) when it builds the power trace with the
                                         release 1.1 bench, so both ratios are unmeasured on
                                         E1; sign-off's own power figure is 121.62 mW, the
                                         same as T19's
=======================================  ===================================================

CI (``.ci/run`` on a fresh clone of 93874f6 with an empty HOME) passed 9 of 9 steps in 13
minutes, the new ``idle-bench`` step (lock, design and bench on the patched copy) among them.

Not done
--------

``make signoff`` builds the ECO and signs it off after the released top, but it has not been run
as one command from a fresh clone on this commit, so that part of the release is open. The
released B10 and T19 were signed off again on these files, each SIGNOFF PASS, but from the
databases built for release 1.0.1 and not from a rebuild.
