T16 to T19: a top that repeats itself, and its margins
======================================================

Release 1.0's top, T15, was one build of the top's flow: T14 on the same flow had come out
slightly different (16 against 15 split nets, 22,522 against 22,482 cells), and a rebuild of
commit 5e81e30 from an empty ``build/`` ended SIGNOFF FAIL on hold at FF (-14.2 ps on
``u_spine.stage_valid[0][10]`` to ``u_spine.stage_valid[1][2]``) and on one clock slew (357 ps at
``wire11983/A``), with flat timing failing at FF too (``runs/release-1.0.rst``). This record
finds where two builds part, why, what made the rebuild fail, and what the top's flow now keeps
as margin. All runs here are on partition run B10's views (the same bytes in every build of
B10), at 12 threads, on one machine (15 cores, 47 GB), on 2026-12-23.

Where two builds part
---------------------

Each ORFS stage's database was hashed (SHA-1 of the ``.odb``) and compared:

===========================  ==================  ==================  ==================  ==================
Stage                        T15                 R1 (T15's flow)     A (spine fix)       B (spine fix)
===========================  ==================  ==================  ==================  ==================
1_synth                      22588fa7            22588fa7            22588fa7            22588fa7
2_1_floorplan                6f51502f            6f51502f            6f51502f            6f51502f
2_2_floorplan_macro          982b49a2            8a38fa4d            f035147e            f035147e
2_3_floorplan_tapcell        fe61a6a8            7cf3c2f3            b418202f            b418202f
2_4_floorplan_pdn            c384ba72            15c437b6            988c5bf2            988c5bf2
3_3_place_gp                 c8afc39b            (stopped)           933e4d26            933e4d26
3_5_place_dp                 2059d261                                f1af75a2            f1af75a2
4_cts                        348fd9ac                                134d8fb8            134d8fb8
5_1_grt                      d4009877                                57ea6792            db58bfab
===========================  ==================  ==================  ==================  ==================

T15 and R1 (a rebuild of the same commit, stopped once it had parted) are equal through synthesis
and the floorplan and part at the macro placement stage, whose only project step is
``flow/tenby_wsb/spine.tcl``. It sorted the registers of each spine strip with ``lsort -unique``
on their odb handles. A handle's text is the object's address, which changes from one session to
the next, so the order in which the registers joined each strip's group changed too, and from there
on the databases and the placement differed. The strips are now sorted by
register name (commit 9fbec6c). The other sorts in the project's Tcl were read: the partition's
scan stitching (``flow/lib/scan.tcl``) orders flops by handle before a stable sort by x, so only
flops at one x at a chain's boundary could change order; B10 repeats exactly, and the partition's
flow is left as it is (listed as a weakness in the README). The rest sort names, numbers or
handles used as sets.

With the fix, A and B (two builds from the same inputs, side by side) are byte-identical through
placement and the clock tree, global placement at 12 threads included. At global route their
files differ in size by 8 bytes, while a dump of every instance (name, cell, place, orientation,
status), every net (type, connections, non-default rule, route guides) and every pin's preferred
access points is identical. The first bytes that differ are one master pin's access-point index
lists, in which the same access points are grouped in another order; the rest of the file was not
decoded. That bookkeeping comes from the router's
pin access step at the start of global route, which runs on all threads; detailed routing
computes pin access again. Whether the routed layouts of two builds are equal is shown by T17
and F below.

Why the rebuild failed
----------------------

A, with the spine fix, looks like the failing rebuild again: its tree builder, run with
``-repair_clock_nets``, put ``wire11983`` and ``max_length11984`` (BUFx12f, SLVT) on
``clknet_1_1_0_clock_gates_2``, the same two buffers, by name, as the rebuild whose sign-off
found 357 ps of slew at ``wire11983/A``. The net is a branch of the H-tree of column 2's clock
gates, which spread over the whole column (the root net reaches 150 um from its buffer), and the
tree builder's repair hung the buffers on it for its length. In A the hold-failing hop's capture
register, ``u_spine.stage_valid[1][2]`` (at x = 638.7 um), is clocked from column 2's tap through
the gate driver, the tree's root, ``clkbuf_1_1_0_clock_gates_2``, ``wire11983_split5`` (the
balancing step's split copy of the repair buffer), five delay cells and its clock gate; the launch
register, ``u_spine.stage_valid[0][10]`` (x = 554.6 um), is clocked from column 1's tap.

Changes, and what was tried first
---------------------------------

* The tree builder's clock net repair is off (``TOP_CTS_ARGS``). The drivers of the tree's nets
  that reach over 80 um from their farthest sink are made BUFx16f before the tree is balanced
  (three in T16: the roots of columns 0 and 2's gate trees and one branch of column 2's), and the
  clock tree and global route stages stop if a resizer buffer (``wireN``, ``max_lengthN``,
  ``splitN``) sits on a clock net (``flow/tenby_wsb/clock_check.tcl``; it stops on A's tree and
  passes T15's).
* Tried first, on the placement of T16 and read at the clock tree stage: splitting every net of
  the tree over 60 um and putting repeaters on the rest. The repeaters chained onto one gate's
  branch, whose registers came out 115 ps later than the rest (balanced up to 917 ps against a
  target of 818 ps), and the split twins hung on the delay line ahead of them stretched it to 157
  um. The tree builder's own ``-distance_between_buffers 80`` did not shorten the root nets (284
  um of half-perimeter in column 2 with or without it), and splits without repeaters cascaded up to
  the fixed gate drivers (222 um). Strong drivers on the long branches change no topology and
  keep the balance: T16's registers are clocked 722.4 to 842.0 ps after the clock port at SS on the
  tree's estimate (5% to 95%: 816.3 to 836.7 ps), as A's (722.4 to 845.2, 815.8 to 838.3).
* Setup is repaired to 20 ps past zero at placement, after the tree and at global route
  (``SETUP_SLACK_MARGIN``), and the flavour ECO aims at 25 ps of setup and 6 ps of hold
  (``TOP_ECO_TARGETS``). In T15's sign-off only twelve endpoints lay within 50 ps of zero at SS,
  all behind two registers, and 64 within 10 ps of hold at FF; rebuilds of one flow differed by
  19 ps of setup (T15 +14.4, the rebuild +33.8) and 17 ps of hold at FF (+2.9 and -14.2).

Results
-------

T16 is the flow with the changes above, built from synthesis on B10's views. Its tree came out as
planned (no resizer buffer on a clock net, registers clocked 722.4 to 842.0 ps at SS), and at
global route it had +23.2 ps of setup (T15: +5.9) with hold met at every corner. Routed and
extracted by the flow, before the flavour ECO, it had +30.1 ps of setup at SS but -8.2 ps of hold
at FF on a scan link between two columns' gate trees: ``u_spine.stage_valid[0][5]``, clocked
from column 0's gates at 445.3 ps, into ``u_spine.back_tag[0][102]/SI``, clocked from column 1's
at 527.2 ps (FF), through one HB2 (RVT) that a flavour swap cannot slow. The link had met hold by
10 ps at global route; the same link was T15's worst scan link too (+4.7 ps). T16 was stopped
there.

T17 adds one change (commit 62df14d): the 872 registers whose data or scan input a register on
another branch of the trunk drives, through buffers only, are repaired at global route with 30 ps
of hold uncertainty, as the 144 registers behind partition outputs already were. That repair put
1,781 hold buffers in (T16: 184), for 24,067 cells and 3,241 um2 (T16: 22,530 and 3,129 um2),
and left setup at +23.2 ps. Routed (6,761, 801, 343, 1 and 0 violations in five passes), T17 had
+13.9 ps of setup at SS and +1.4 ps of hold at FF before the flavour ECO. The ECO, counting its
hold target on top of the data-input registers' 20 ps of uncertainty, had not ended after 13
minutes; with the target counted inside that margin and the worst 100 endpoints a round (commit
f180346), it took 1.5 minutes and swapped 111 cells (25 to SLVT, 86 to RVT).

T17's whole sign-off run (with ``--record``, 45 minutes on 10 jobs): **SIGNOFF PASS**, 29 checks
passed (frozen, antenna, rebuilt, faults and record not applicable), among them slack, clocks,
electrical, drc, lvs, mutants (27 of 30, 18 of 20) and levels on B10's release run. Clock pin
slew 40.8 ps at worst, port skew 19.2 ps, clock skew 139.5 ps, static drop 1.455%, 24,067 cells,
3,240.7 um2, power 121.64 mW. Its cell area moved 3.6% off T15's record (3,127.9 um2), so the
record of T17 replaces T15's in ``runs/signoff.csv``.

Margins of T17 at sign-off, func:

=================  ======================  =====================================================
Check              T15 (release 1.0)       T17
=================  ======================  =====================================================
setup, SS          +14.4 ps                +44.9 ps (``u_spine.back_err[0][12]`` into ``u_status.first_tag[5]``)
hold, FF           +2.9 ps                 +6.1 ps (``u_ingress.u_tile.out_data[59]`` into ``u_dispatch.spine_data[59]``)
hold, TT           +8.4 ps                 +11.2 ps
hold, SS           +15.7 ps                +13.7 ps
hold under 10 ps   64 endpoints at FF      96 endpoints at FF, none under 5 ps
setup under 50 ps  12 endpoints at SS      1 endpoint at SS
=================  ======================  =====================================================

Why that margin is enough: the two builds of T15's flow differed by 19 ps of setup at SS and 17
ps of hold at FF, and both came from a placement that differed from the macro placement stage
on. With the spine order fixed, builds from the same inputs no longer differ (below), so the
margin is not spent on rebuilds; it stands against what changes between the flow's estimate and
sign-off. The largest such change seen here was the 18 ps by which T16's scan link moved from
global route to the routed top, and the registers of that kind now carry 20 ps more hold margin
at global route; setup keeps 45 ps at SS, about twice the largest setup difference between the
two builds of T15's flow.

A second build
--------------

F is a second build of T17's flow, from synthesis, on the same views, started while T17 was in
its ECO, on the same machine at 12 threads. Compared stage by stage:

* its databases are byte-identical to T17's through the clock tree (``4_cts`` a74e025a in both);
* from global route on, the ``.odb`` files differ in bytes, and only in the pin-access bookkeeping
  described above: a dump of every instance, net, route guide and pin access point is identical
  after global route, the DEF written from each routed database is identical (27,417,983 bytes),
  the router took the same five passes (6,761, 801, 343, 1 and 0 violations), the flavour ECO's log
  is identical (the same 111 swaps), the DEF after the ECO is identical, and so is the final GDS,
  byte for byte (SHA-1 335ec6f8), with its fixed dates;
* so F's layout is T17's, and its sign-off verdict is T17's; F itself was not signed off.

The remaining byte difference comes from the router's pin access points. ``pin_access`` at the
start of global route, and detailed routing's own pin access step (which it runs again in full),
compute the same points in every build, but on 12 threads they enter the database's access point
table in the order in which the threads finish, and each instance's pin access class number
(0 to 3) follows that order: in A and B, 7,038 and 7,043 instances had class 2. With the points
dropped from a database (every instance's preferred points cleared, the 20,917 points of A's
global route destroyed in table order, the masters' pin access cleared, every instance's class
set back to -1, as before global route), A and B became byte-identical at global route, and T17
and F at global route, detailed route and after the flavour ECO (run 2026-12-23 on the saved
databases of those builds; before dropping, each pair differed). No later stage reads the points:
detailed routing computes its own, and the final stage, the flavour ECO and the GDS read none.
Commit d035520 therefore writes every saved database of the top from global route on without them
(``flow/lib/drop_access_points.tcl``, run after the global route, detailed route, final and
flavour ECO stages, the last on the database that sign-off reads); the script stops with
FLW-0951 if any point is left, which a copy with the destroying steps taken out was seen to do
(21,592 points left in T17's global route database). The stages themselves still run on the
databases with the points, so the layouts of T17 and F are unchanged by it. The partition's flow
is unchanged: its databases keep their points, and only its views and GDS are compared between
builds.

Flat timing of T17 on B10
-------------------------

The own checks on T17 and B10's release run: four-state check on both netlists (no unknown), scan
shift of 2 and 19 chains (all pass), SLVT 0.43% of 389,251 cells, channels 8.64 um and the
partition's outline, drop sum 2.078%, and the power ratios (idle 4.3%, partial load 60.4% of 144.90 mW), all pass. Flat timing does not: func hold at FF is
**-3.2 ps**, on ``pe_row_credit[2]`` into ``u_bank1/credit_return[0]`` (and -3.1 ps on
``pe_row_credit[10]`` into ``u_bank5``). The other corners pass: func +13.2 ps at SS and +9.5 ps at TT; shift +32.1, +17.4 and -0.1 ps at SS, TT and FF, the last on the same kind of path. Setup flat at SS is +4.2 ps, inside the partitions.

The cause is in the top's global-route repair: with a setup margin of 20 ps, its Vt swaps made
the trunk's first buffer, the east half and column 3's tap SLVT (``clock_trunk_1``,
``clock_east_1`` to ``_3``, ``clock_tap_3_1`` and ``_2``), while the west half stayed LVT. The
east half then clocks ahead of the west at FF; flat timing counts the input budgets from the
cluster's register of mean arrival, which in T17 lies in ``u_bank3`` behind the faster east half,
and the west partitions' input registers behind the slower west half. Put back to LVT in the
netlist, on the same parasitics, the same flat run gives +0.1 ps at func FF (B10's own
write-data path, as in release 1.0). The trunk's buffers are now kept as drawn (``dont_touch``,
``flow/tenby_wsb/trunk.tcl``), and the flavour ECO leaves such cells alone; run T18 is T17's
flow with that change, from the clock tree on: it passed the clock tree (the same balance as T17, no resizer buffer on a clock net) and global
route with every trunk buffer still LVT (setup +26.7 ps, hold +9.8 ps at global route, against
T17's +23.2 and +9.8), routed clean (6,793, 754, 361, 5 and 0 violations), and its flavour ECO
swapped 86 cells (1 to SLVT, 85 to RVT). A partial sign-off run (``--only
parasitics,slack,clocks,electrical``, all four pass) gives +29.4 ps of setup at SS and +6.0, +14.0
and +24.9 ps of hold at FF, TT and SS, clock pin slew 43.1 ps and port skew 19.4 ps. Flat timing
of T18 on B10 at FF passes: func hold +0.1 ps (B10's own write-data path, as in release 1.0) and
shift hold +0.7 ps. T18 has had no whole sign-off run, and flat timing at SS and TT was not run on
it.


The one command, and a second build: T19 and H
----------------------------------------------

Commit d035520 (the flows of T18 with the access points dropped from the saved databases) was
built twice from synthesis at 12 threads, side by side, on the same machine: T19 by ``make
signoff`` from a fresh clone with an empty ``build/`` (its partition built first, and its views
byte-identical to B10's), and H by ``make top-eco`` on B10's views from an earlier build. Every
saved database of the two is the same file (SHA-1: synthesis netlist 6e25b529, floorplan
988c5bf2, placement f1af75a2, clock tree 8c45f780, global route 42db6cef, detailed route
964ed036, final c327ced8, flavour ECO 9a740966), and so is the final GDS (be430f2d). With the
access points dropped, T18's saved databases from the previous round equal them too, from global
route on, and its GDS is the same, so T19 is T18's layout.

H's whole sign-off run (with ``--record``) and T19's (in the command) both ended **SIGNOFF PASS**,
with the same 122 figures but the bench's simulation time: setup +29.4 ps at SS (``_22446_``, an
unnamed west-band register, into ``u_dispatch.candidate_level[3][10]``), hold +6.0, +14.0 and
+24.9 ps at FF, TT and SS (``u_ingress.u_tile.out_data`` into ``u_dispatch.spine_data``), clock
pin slew 43.1 ps, port skew 19.4 ps, static drop 1.453%, 24,076 cells, 3,241.3 um2, power 121.62
mW. T18's figures moved off T17's by less than the record's 2% (setup by 15.5 ps, against 23.5
ps), and H's record of them replaces T17's in ``runs/signoff.csv``. T19's own checks all pass,
flat timing of T19 on B10 included: func +24.9, +14.0 and +0.1 ps of hold at SS, TT and FF and
+4.2 ps of setup at SS; shift +31.7, +17.7 and +0.7 ps of hold (``runs/release-1.0.1.rst``).

Margins: +29.4 ps of setup at SS and +6.0 ps of hold at FF, the flavour ECO's targets of 25 and
6 ps met. Against T17 the trunk's east half is LVT again, which costs setup (44.9 to 29.4 ps) and
gives the flat hold at FF back (-3.2 to +0.1 ps). The margin need not cover rebuilds any more,
since two builds are the same bytes; it covers the difference between the flow's timing and
sign-off's, of which the largest seen was T16's 18 ps of hold on a scan link between columns, now
repaired with 30 ps of uncertainty at global route.

Static drop
-----------

T15's worst VDD drop (1.545%) was at a cell of the west band's logic (``_20019_``, at 71.7,
82.9 um), between bump rows, where the dense ingress and dispatch logic draws most current. The
rebuild placed that logic differently from the macro placement stage on, so its worst point and
figure (1.847%) differed; its IR maps were not available here. Two builds that give the same
database give the same drop: T19 and H both read 1.453% in their sign-off runs.
