Release 1.0
===========

Release 1.0 of tenby-wsb is the cluster signed off at both levels on one pair of runs:
partition run B10 (``wsb_bank``) and top run T15 (``tenby_wsb``), both built from commit 8b6aeb6.
Release 1.0 is commit 5e81e30 (no tag of that name is in the repository); its figures come
from the runs of commit 8b6aeb6. It differs from commit 8b6aeb6 only in records and documents (the
sign-off record of T15, this file, the hand-off manifests, the README and the notes) and in one
fix to the hand-off packing, which reads the databases and does not build them.

Release 1.0 does not rebuild to sign-off as one command. ``make signoff`` was later run once from
a fresh clone of commit 5e81e30 with an empty ``build/``, on a machine like that of the final
pair (15 cores, 47 GB):

* The command stopped after the top's placement, before its clock tree::

      partition views in build/wsb_bank/views have no clock tree
      make: *** [flow/tenby_wsb/tenby_wsb.mk:126: build/tenby_wsb/cts.odb] Error 1

  The top's flow decided whether the partition's views came from a clock tree when make read its
  files, before the same make had built the views.
* Started a second time in the same folder, it went on from the top's placement and ran to the
  end. The partition repeated B10 exactly (SIGNOFF PASS, 29 checks, every figure equal to the
  record). The top, rebuilt from the same commit on those views, ended **SIGNOFF FAIL** on slack
  and electrical::

      fail hold/func/FF: -0.014194 ns, u_spine.stage_valid[0][10]$_SDFFCE_PN0P_/QN to u_spine.stage_valid[1][2]$_SDFFCE_PN0P_/D; 1 of 9700 endpoints
      fail hold/shift/FF: the same path, -0.014194 ns
      fail slew/func/SS: 1 pins over; worst wire11983/A 0.357 ns (at most 0.32), the same pin in every mode and corner

  Its setup at SS was +33.8 ps (T15: +14.4 ps), and flat timing failed (func FF hold -14.3 ps,
  shift FF hold -12.3 ps). The own checks passed, and the top's static drop came out at 1.847%
  (T15: 1.545%). ``make signoff`` ended with exit status 2.

So T15 is one build of the top's flow, and the next build from the same files was not signed
off. Release 1.0.1 (``runs/release-1.0.1.rst``) finds and fixes the causes.

What the release holds
----------------------

* the specification (``doc/``), with the plan, the interface, the review table (R1 to R15) and
  the integration notes;
* the RTL of both levels, frozen at commit 530d97a, with ``LANES`` = 8;
* the reference model and its cases, and the self-checking testbench of commit f6619c9 (eleven
  runs, per-kind row rates, mutants and coverage);
* the constraints of both levels in both modes (``constraints/``);
* the flows of both levels (``flow/``), which build the pair from synthesis to the flavour ECO;
* the sign-off configurations (``signoff/``) with the locked limits and the record of the pair
  (``runs/signoff.csv``), and an empty ``signoff/pending``;
* the project's own checks (``scripts/``, ``make own-checks``, ``make flat-timing``,
  ``make handoff-check``, ``make pin-order-check``);
* the hand-off manifests of the pair (``runs/handoff-1.0/``): every view, its size, its SHA-256,
  the run and the commit. The views themselves stay in ``build/handoff/`` and are rebuilt by
  ``make layout``, the two sign-off runs and ``make handoff HANDOFF_COMMIT=8b6aeb6``.

How it was checked
------------------

Everything below ran on one machine (15 cores, 47 GB) from a fresh checkout with an empty
``build/``, on 2026-12-22, by the machine's clock:

=================================================================  =============  ==========
Step                                                               Time           Result
=================================================================  =============  ==========
``make bank-views BANK_THREADS=8`` (commit 4edf6f7's partition     17:53 - 19:26  B10, same
flow, unchanged in 8b6aeb6): synthesis to views                                   as before
``make top-eco TOP_THREADS=12`` (commit 8b6aeb6): synthesis to     19:26 - 20:16  T15
the flavour ECO
``signoff run signoff/wsb_bank.toml --release`` (4 jobs)           19:40 - 20:02  SIGNOFF PASS
``signoff run signoff/tenby_wsb.toml --record`` (10 jobs)          20:30 - 21:14  SIGNOFF PASS
``signoff run signoff/tenby_wsb.toml --release`` (8 jobs, commit   21:15 - 22:02  SIGNOFF PASS
bdbd9e5, which adds T15's record)
own checks: ``xcheck`` (RTL and netlists), ``scan-check`` (both    20:32 - 21:10  all pass
levels), ``vt-check``, ``channel-check``, ``pin-order-check``,
``ir-sum``
``make flat-timing`` (2 threads, func and shift at SS, TT, FF)     21:15 - 21:41  all pass
``make power-check`` (4 threads)                                   21:19 - 22:02  pass
``make handoff HANDOFF_COMMIT=8b6aeb6``, ``make handoff-check``    21:38 - 21:47  PASS
=================================================================  =============  ==========

From an empty ``build/`` to the top's flavour ECO took 2 hours 23 minutes, and with the sign-off
runs and own checks about four hours. The steps were run one by one with the commands that
``make signoff`` and ``make own-checks`` use, so that the release runs and the hand-off could go
beside them; ``make signoff`` itself was not run as one command. A first attempt to give
``--release`` and ``--record`` in one run was refused by the sign-off command (SIGNOFF ERROR), so
the partition's release run compares with its earlier record, and the top has a recorded run
followed by a release run.

Reproduction. The partition is B10 for the third time from an empty ``build/``: the same router
counts, flavour swaps and views, and every one of its 25 main figures within the 2% of the record
in the release run (in fact equal to it). The top's flow did not repeat itself exactly: T15's
tree and repairs came out slightly different from T14's on the same flow up to the ECO (16
against 15 split nets, 22,522 against 22,482 cells), so T15's own record is the reference. Where
the two first part was not traced.

Figures of the release pair
---------------------------

================================================  ===================  ===================
Figure                                            B10 (partition)      T15 (top)
================================================  ===================  ===================
setup slack at SS (func)                          +4.2 ps              +14.4 ps
hold slack at FF                                  +0.09 ps             +2.9 ps
worst clock pin slew at TT                        36.9 ps              36.6 ps
port skew                                         32.1 ps              27.2 ps
static drop at full load                          0.207%               1.545%
placed cells                                      45,648               22,522
mutants, all and control                          26/30, 18/20         27/30, 18/20
gate-level simulation                             22 of 22             22 of 22
================================================  ===================  ===================

Flat timing of T15 on B10, hold at SS, TT and FF: func +15.7, +8.4 and +0.1 ps, shift +30.9,
+18.3 and +1.8 ps; setup at SS +4.2 ps (func). Drop sum at 1.25 times full load:
1.25 x (0.207 + 1.545) = 2.190%, against 3%. SLVT 0.41% of 387,706 cells. Power at TT from the
bench's activity on the routed netlists: full load 144.78 mW of
standard cells (SRAMs 77.56 mW, estimated), idle 6.09 mW (4.2%, budget 15%), partial load
87.40 mW (60.4%, budget 70%).

Worst remaining paths, from the sign-off runs' reports (func):

================  =========  ========================================================================
Level, check      Slack      Path
================  =========  ========================================================================
B10 setup, SS     +4.2 ps    ``g_child[0].u_child.head[3]`` into the enable of a child's clock gate
B10 hold, FF      +0.1 ps    ``u_intake.write_data[176]`` into the write data of SRAM 2
T15 setup, SS     +14.4 ps   ``u_spine.back_err[0][12]`` into ``u_status.first_tag[2]``
T15 hold, FF      +2.9 ps    ``u_ingress.u_tile.out_data[102]`` into ``u_dispatch.spine_data[102]``
flat hold, FF     +0.1 ps    B10's own path above, in each partition
================  =========  ========================================================================

What stays open
---------------

* The routing ECO stage has not been seen to converge and is not part of the release flow (the
  flavour ECO makes the last repairs).
* The PE-edge pin order is offered to the PE-array owner and not yet confirmed.
* The margins are thin: the partition's hold at FF (+0.09 ps) and setup at SS (+4.2 ps), the
  top's hold at FF (+2.9 ps), and flat hold at FF (+0.1 ps in func, +1.8 ps in shift).
* Dense bitmap and half-density run-length tiles stay below the row-rate goal (358 and 349 rows
  per 1000 cycles), as listed in the README.
* The partition's mutant score sits at the bar (26 of 30).
* The GDS files carry a time stamp, so rerunning a stage gives new bytes for the same layout,
  and the top's ``levels`` check then wants the partition signed off again.
