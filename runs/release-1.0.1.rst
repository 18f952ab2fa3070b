Release 1.0.1
=============

Release 1.0.1 is the cluster as ``make signoff`` builds and signs it off in one command from a
fresh clone with an empty ``build/``: commit d035520 (the flows), with the figures of run T19,
the pair that command built. Commit 88530cb adds only T19's top record to ``runs/signoff.csv``
and records; the release runs below ran on it, with ``build/`` from d035520. Everything here ran
on one machine (15 cores, 47 GB) on 2026-12-23, by the machine's clock. The RTL and the bench are
those of release 1.0 (the RTL of commit 530d97a, frozen); the partition's flow builds B10 as
before. Release 1.0.1 fixes what made release 1.0 fail to rebuild (``runs/release-1.0.rst``):
the command stopped before the top's clock tree, two builds of the top from the same inputs
differed, and the second build of T15's flow failed sign-off. The causes, the changes and their
before-and-after figures are in ``runs/top_repeat.rst``.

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
* The top's saved databases from global route on leave out the router's pin access points, whose
  order in the database followed its threads (commit d035520), so that two builds give the same
  bytes.
* CI runs its eight steps in three lanes side by side (commit 0c99607).

The one command
---------------

``make signoff`` on commit d035520, from a fresh clone with an empty ``build/`` (a link to an
empty folder), inside a private mount of the clone at the project's usual path, under
``/usr/bin/time``: exit status 0, 3 hours 30 minutes of wall time (09:25 to 12:55), 18.6 GB peak
resident memory. Its own step lines:

==============================================  ===========  ======================================
Step (threads or jobs)                          Ended after  Result
==============================================  ===========  ======================================
partition, synthesis to views and GDS (8)       96 min       B10 again (below)
top, synthesis to flavour ECO (12)              146 min      T19 (50 minutes: global route 8.3,
                                                             detailed route 21.7)
partition sign-off run (4), beside the top      146 min      **SIGNOFF PASS**, 29 checks
top sign-off run (10)                           178 min      **SIGNOFF PASS**, 30 checks
own checks (5 side by side)                     209 min      all pass
==============================================  ===========  ======================================

Beside it ran H, a second build of the top (below), and H's sign-off run, so the command's times
are those of a shared machine. The partition's stages took: synthesis to the clock tree 10
minutes, global route 15, detailed route 63, final, flavour ECO, views and GDS 8.

The partition is B10 once more: its three Liberty views, its LEF and its insertion file
are byte-identical to B10's, and so is its GDS with B10's dates fixed the same way; its sign-off
figures equal the record. The top, T19, is T18's layout (the landed flows of commit a753ae6,
built on B10's views in the last round): every saved database of T19 equals T18's with the access
points dropped, and its final GDS equals T18's byte for byte (SHA-1 be430f2d).

Two builds of the top
---------------------

H is a second build of the top from the same commit, from synthesis, on B10's views from an
earlier build (the same bytes as T19's views), at 12 threads, started two seconds after the
command on the same machine (09:25 to 10:35). Its sign-off run (``--record``, 6 jobs, 10:50 to
12:19) ended **SIGNOFF PASS** (29 checks; record not compared, since it wrote the record).

=====================  ==========  ==========
Saved database         T19         H
=====================  ==========  ==========
``synth.v``            6e25b529    6e25b529
``floorplan.odb``      988c5bf2    988c5bf2
``placed.odb``         f1af75a2    f1af75a2
``cts.odb``            8c45f780    8c45f780
``grt.odb``            42db6cef    42db6cef
``route.odb``          964ed036    964ed036
``final.odb``          c327ced8    c327ced8
``eco.odb``            9a740966    9a740966
final GDS              be430f2d    be430f2d
=====================  ==========  ==========

(SHA-1, first eight digits.) The two sign-off runs' 122 figures are equal but for the bench's
simulation time, and their verdicts are the same.

Figures of the pair
-------------------

================================================  ===================  ===================
Figure                                            B10 (partition)      T19 (top)
================================================  ===================  ===================
setup slack at SS (func)                          +4.2 ps              +29.4 ps
hold slack at FF (func and shift)                 +0.09 ps             +6.0 ps
hold slack at TT, SS (func)                       +15.8 ps, +30.0 ps   +14.0 ps, +24.9 ps
worst clock pin slew at TT                        36.9 ps              43.1 ps
port skew                                         32.1 ps              19.4 ps
clock skew                                        (not quoted)         113.3 ps
static drop at full load                          0.207%               1.453%
placed cells                                      45,648               24,076
cell area                                         6,128.7 um2          3,241.3 um2
power at TT (sign-off's estimate)                 13.97 mW             121.62 mW
mutants, all and control                          26/30, 18/20         27/30, 18/20
DRC (the command's sample), LVS                   0 violations, pass   0 violations, pass
================================================  ===================  ===================

Own checks, from the same command: four-state check on the RTL and on both routed netlists (no
unknown control output), scan shift of 2 chains (partition, Icarus) and 19 chains (cluster,
Verilator, from zeros, ones and a random start), SLVT 0.42% of 389,260 cells, channels of 8.64
um, drop sum at 1.25 times full load 1.25 x (0.207 + 1.453) = 2.075% against 3%, power at TT
from the bench's activity (full load 144.89 mW of standard cells, idle 6.16 mW or 4.3% against
15%, partial load 87.51 mW or 60.4% against 70%; SRAMs 77.56 mW, estimated, left out of the
ratios), and flat timing of both levels:

=====  ==========================  ==========================
Mode   setup at SS (TT, FF)        hold at SS, TT, FF
=====  ==========================  ==========================
func   +4.2 ps (+206.1, +287.2)    +24.9, +14.0, +0.1 ps
shift  +7397.0 ps (+7562.1, ...)   +31.7, +17.7, +0.7 ps
=====  ==========================  ==========================

Flat setup at SS (+4.2 ps) and hold at FF (+0.1 ps) are B10's own paths, as in release 1.0.

Worst remaining paths, from the command's sign-off runs:

================  =========  ========================================================================
Level, check      Slack      Path
================  =========  ========================================================================
T19 setup, SS     +29.4 ps   ``_22446_`` (an unnamed register of the west band) into
                             ``u_dispatch.candidate_level[3][10]``
T19 hold, FF      +6.0 ps    ``u_ingress.u_tile.out_data[53]`` into ``u_dispatch.spine_data[53]``
T19 hold, TT, SS  +14.0 ps,  ``u_ingress.u_tile.out_data[89]`` into ``u_dispatch.spine_data[89]``
                  +24.9 ps
B10 setup, SS     +4.2 ps    ``g_child[0].u_child.head[3]`` into the enable of a child's clock gate
B10 hold, FF      +0.09 ps   ``u_intake.write_data[176]`` into the write data of SRAM 2
================  =========  ========================================================================

The margin the top keeps, and why it is enough: +29.4 ps of setup at SS (the flavour ECO's
target is 25) and +6.0 ps of hold at FF (target 6). Two builds of T15's flow differed by 19 ps of
setup and 17 ps of hold, because they were placed differently; builds of this flow from the same
inputs are now the same bytes (above), so the margin is not spent on rebuilds. It stands against
changes between the flow's own timing and sign-off's, of which the largest seen in this work was
18 ps of hold on a scan link (T16); the registers of that kind now get 30 ps of hold uncertainty
at global route. The partition's margins stay thin (+4.2 ps, +0.09 ps), as in release 1.0.

Release runs and hand-off
-------------------------

On commit 88530cb (the record of T19's top added; ``build/`` from d035520), in the same
folder as the command, side by side:

===========================================================  =============  =========================
Step                                                         Time           Result
===========================================================  =============  =========================
``signoff run signoff/wsb_bank.toml --release`` (4 jobs)     12:56 - 13:16  SIGNOFF PASS, 29 checks
``signoff run signoff/tenby_wsb.toml --release`` (8 jobs)    12:56 - 13:33  SIGNOFF PASS, 30 checks
``make handoff`` and ``make handoff-check`` (T19, d035520)   12:56 - 12:57  PASS (18 and 19 files)
===========================================================  =============  =========================

The hand-off manifests (every view, its size, SHA-256, run and commit) are in
``runs/handoff-1.0.1/``.

What stays open
---------------

* The partition's margins stay thin (B10), and its flow is unchanged; its own databases keep the
  router's pin access points, so only its views, GDS and sign-off figures were compared between
  builds, not its ``.odb`` bytes.
* The partition's scan stitching breaks ties between flops at one x by odb handle; B10 has
  repeated four times, but no run shows the order cannot change.
* The routing ECO stage has not been seen to converge and is not part of the flow.
* The PE-edge pin order is offered to the PE-array owner and not yet confirmed.
* Dense bitmap and half-density run-length tiles stay below the row-rate goal.
