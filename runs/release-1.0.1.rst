Release 1.0.1
=============

Release 1.0.1 is meant to be the cluster rebuilt by ``make signoff`` as one command, from a fresh
clone with an empty ``build/``. It is not complete: that command has not yet run to its end on
the landed flows (commit a753ae6), and flat timing of the last signed-off top, T17, misses hold
at FF by 3.2 ps (below). What it holds so far was run on one machine (15 cores,
47 GB) on 2026-12-23. It fixes what made release 1.0 fail to rebuild (``runs/release-1.0.rst``): the command stopped
before the top's clock tree, two builds of the top from the same inputs differed, and the second
build of T15's flow failed sign-off. The RTL and the bench are those of release 1.0 (the RTL of
commit 530d97a, frozen); the partition's flow builds B10 as before. The causes, the changes and
their before-and-after figures are in ``runs/top_repeat.rst``.

What changed
------------

* ``make signoff`` and ``make layout`` build the partition's views in one make and the top in a
  second one; the top reads whether the views come from a clock tree when its stages run
  (commit 546690e). The partition's sign-off runs beside the top's flow, and the own checks run
  side by side (commit 814676a).
* The top's spine strips take their registers in name order, not in the order of their odb
  handles, which changed from one session to the next (commit 9fbec6c).
* Every GDS gets fixed dates (``scripts/gds_stamp.py``, commit 546690e).
* The top's tree builder runs without its clock net repair, long branches of the tree get
  BUFx16f drivers, and the clock tree and global route stages stop on a resizer buffer in the
  clock tree; setup is repaired to 20 ps past zero, the flavour ECO aims at 25 ps of setup and
  6 ps of hold (commit ab9ceed), and registers fed from another branch of the trunk are repaired
  for hold with 30 ps of uncertainty at global route (commit 62df14d); the flavour ECO counts its
  hold target inside the data-input registers' margin and takes the worst endpoints first (commit
  f180346); the trunk's buffers are kept as drawn through the repairs (commit a753ae6).
* CI runs its eight steps in three lanes side by side (commit 0c99607).

The one command
---------------

``make signoff`` was started twice from a fresh clone with an empty ``build/``, inside a private
mount of the clone at the project's usual path, and stopped by hand both times while the
partition was still being built, because a run beside it showed that the top's flow in that
commit still needed a change:

======================  ======================  ==========================================================
Commit                  Ran                     Stopped because
======================  ======================  ==========================================================
b88264c                 04:45 to 05:20          T16, on that commit's top flow, missed hold by 8.2 ps at FF
                                                before its flavour ECO (fixed in 62df14d)
62df14d                 05:21 to 06:31          T17's flavour ECO, with its hold target counted on top of
                                                the data-input registers' margin, had not ended after 13
                                                minutes (fixed in f180346)
======================  ======================  ==========================================================

The first start had built the partition through its clock tree and the second through global
route, into detailed routing, each stage with the same stage key as B10; the top had not begun in
either.
On commit f180346 the command has not been run; by the stage times in the README it should take
about three and a half hours (an estimate). Until it has run to its end, with both levels
SIGNOFF PASS, release 1.0.1 stays open.

What was run on the flows of commit f180346 instead: top run T17, built from synthesis in
``make top-eco`` on B10's views (the partition's views of release 1.0, which every build of B10
gives byte for byte), signed off whole with ``--record`` (SIGNOFF PASS, 29 checks, 45 minutes
with 10 jobs), and the own checks on T17 and B10's release run (``make -k -j 5 own-checks``).

Two builds of the top
---------------------

T17 and F, two builds of the flows of commit f180346 from synthesis on the same views at 12
threads, side by side on one machine: their databases are byte-identical through the clock tree;
from global route on the ``.odb`` bytes differ only in how the router's multi-threaded pin access
step groups the same access points, while the routed DEF, the flavour ECO's log and swaps, the
DEF after it and the final GDS (SHA-1 335ec6f8) are identical. F was not signed off, since its
layout is T17's. Details in ``runs/top_repeat.rst``.

Figures of the pair
-------------------

================================================  ===================  ===================
Figure                                            B10 (partition)      T17 (top)
================================================  ===================  ===================
setup slack at SS (func)                          +4.2 ps              +44.9 ps
hold slack at FF (func and shift)                 +0.09 ps             +6.1 ps
hold slack at TT, SS                              (release 1.0)        +11.2 ps, +13.7 ps
worst clock pin slew at TT                        36.9 ps              40.8 ps
port skew                                         32.1 ps              19.2 ps
static drop at full load                          0.207%               1.455%
placed cells                                      45,648               24,067
cell area                                         (release 1.0)        3,240.7 um2
power at TT (sign-off's estimate)                 (release 1.0)        121.64 mW
mutants, all and control                          26/30, 18/20         27/30, 18/20
DRC (the command's sample), LVS                   pass                 0 violations, pass
================================================  ===================  ===================

Drop sum at 1.25 times full load: 1.25 x (0.207 + 1.455) = 2.078%, against 3%. SLVT 0.43% of
389,251 cells. The own checks on T17's netlists and parasitics with B10's release run: four-state
check and scan shift (2 and 19 chains) pass, channels and outline pass; flat timing **fails** hold
at FF, -3.2 ps in func and -0.1 ps in shift on ``pe_row_credit[2]`` into
``u_bank1/credit_return[0]`` (func +13.2 and +9.5 ps at SS and TT, shift +32.1 and +17.4 ps), with
setup +4.2 ps at SS inside the partitions. The cause, the global-route repair's Vt swaps on the
trunk's east half, and the fix (commit a753ae6, the trunk kept as drawn) are in
``runs/top_repeat.rst``; T18, the top on that fix, passes a partial sign-off run (parasitics, slack, clocks, electrical: setup +29.4 ps at SS, hold +6.0 ps at FF) and flat timing at FF (func +0.1 ps, shift +0.7 ps); it has had no whole sign-off run. Power at TT from the bench's activity on the routed T17 and B10 netlists: full load 144.90 mW of standard cells (SRAMs 77.56 mW, estimated), idle 6.17 mW (4.3%, budget 15%), partial load 87.51 mW (60.4%, budget 70%).

Worst remaining paths of T17, from its sign-off run (func):

================  =========  ========================================================================
Level, check      Slack      Path
================  =========  ========================================================================
T17 setup, SS     +44.9 ps   ``u_spine.back_err[0][12]`` into ``u_status.first_tag[5]``
T17 hold, FF      +6.1 ps    ``u_ingress.u_tile.out_data[59]`` into ``u_dispatch.spine_data[59]``
T17 hold, SS      +13.7 ps   ``u_spine.back_tag[1][83]`` into ``u_spine.back_tag[0][211]``
B10 setup, SS     +4.2 ps    ``g_child[0].u_child.head[3]`` into the enable of a child's clock gate
B10 hold, FF      +0.1 ps    ``u_intake.write_data[176]`` into the write data of SRAM 2
================  =========  ========================================================================

What stays open
---------------

* ``make signoff`` as one command on the landed flows, from a fresh clone with an empty
  ``build/``: not run (above).
* Flat timing at FF on T17 (-3.2 ps func, -0.1 ps shift); T18, with the fix, passes it at FF but has had no whole sign-off run, and flat timing at SS and TT was not run on it.
* The ``.odb`` files of two builds differ in bytes from global route on (pin access grouping),
  though their layouts are identical.
* No release run (``signoff run --release``) and no ``make handoff`` on T17.
* The partition's margins stay thin (B10), as in release 1.0; its flow is unchanged.
* The routing ECO stage has not been seen to converge and is not part of the flow.
* The PE-edge pin order is offered to the PE-array owner and not yet confirmed.
* Dense bitmap and half-density run-length tiles stay below the row-rate goal.
