# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Routed top of run T19: two rows of four partitions facing the spine band](runs/img/tenby_wsb_t19.png)

## Release 1.2

Release 1.2 mends two faults and signs the drop off at full load (`runs/release-1.2.rst`). A
run-length underrun whose partial row had 8 to 15 bytes lost the PE credit of that row, and two
`ERROR_INFO` clears closer than the control handshake could bring the old record back. Both
mends are one patch in `eco/credit_clear`, which make applies to a copy after release 1.1's
patches, with bench checks that fail without the mends (the `errors` and `idle_irq` runs). The
clear now goes to the core as a 2-bit count: every clear written since the last control
handshake is taken at the next one as one step, so two close clears never cancel, each reaches
the core within the documented 8 fabric cycles of its write, and no snapshot taken before the
core applied the last clear reads as current. The `power` and `ir` checks of every configuration
now take the workload's full-load window (2428 to 3004 ns) with each SRAM at its model's power
plus 2.5 mW. The released top's grid (T19) drops 2.27% there, over its 2.0% share, so release
1.2's top carries a metal-only mend of its M8 and M9 straps (`eco/credit_clear/grid_mend.tcl`).

The layout of release 1.2 is a functional ECO on each released level: B12 on B10
(`make credit-bank-views`) and, for the top, E5 on T19 (`make credit-eco`, both register-port
changes in one ECO, then the grid mend, with B12's GDS merged in). For the partition,
`flow/lib/eco_patch.py` copies the credit counters' new cones from the copy's synthesis and
reuses a released net only where Yosys proves it equal (931 cells added, 41 removed, 153 nets
reused); `scripts/synth_names.py` gives the new synthesis's unnamed registers and clock gates
their released names; the router takes the whole database (`ECO_OPEN_ROUTE`, 58 minutes at 14
threads, 0 violations); and the released flavour ECO mends setup on the routed partition. B12's
LEF is B10's byte for byte, so the top's ECO reads B10's views up to the grid mend. At the top
the 2-bit clear count replaces five registers: `eco_patch.py` removes them, closes each scan
chain around the removed flop and sweeps their cones (153 cells copied, 132 removed), the stage
buffers the changed nets with `repair_design` while every other net is held (125 buffers), and
the changed nets are routed with every other net held, each round checked for misses against
held wiring.

Sign-off of release 1.2 (2026-12-25; B12 the stages of commit e8ac8bc, run again unchanged;
E5 the stages of commit f385eed):

| Level | Run | Checks | Setup at SS, hold at FF | Drop at full load | Patch |
|---|---|---|---|---|---|
| partition | B12 (`signoff/wsb_bank_credit_clear.toml`) | SIGNOFF PASS, 29 passed | +10.5 ps, +0.1 ps | 0.367% (share 0.4%) | 931 cells added, 41 removed, none moved, 3405 nets rerouted |
| top | E5 on B12 (`signoff/tenby_wsb_credit_clear.toml`) | SIGNOFF PASS, 30 passed, `levels` on B12's run | +26.8 ps, +6.6 ps | 1.630% (share 2.0%) | 279 cells added, 132 removed, none moved, 590 nets rerouted |

B12's run was made again before E5's, since its bench and gate-level runs take the top's RTL,
and gave its first record's figures. `equiv`, `rtl`, `gatesim` (24 of 24 at each level),
`routing`, `drc` and `lvs` passed at both levels. The top's port skew was 18.7 ps and its clock
slew 43.1 ps; the drop sum at 1.25 x full load is 1.25 x (0.367 + 1.630) = 2.50%, against 3%.
Release 1.2's own checks (`make credit-own-checks`) passed on E5 and B12: four-state reset on
the patched RTL and both netlists, scan shift of both partition chains and all 19 of the cluster
(chain 18 now 172 flops), flat timing in func and shift at SS, TT and FF (func: setup +17.1 ps
at SS, hold +0.1 ps at FF; shift: hold +1.5 ps at FF), pin order, channels, drop sum and SLVT
share (0.97%), and the idle and partial-load power ratios (4.3% and 60.4% of 145.95 mW of
standard cells; the power check ran on its own after its first try was killed, out of memory,
beside the sign-off run). E4, built and signed off with the first mend of the clear, is
recorded in `runs/release-1.2.rst`; its stages run at commit a3077db.

## Release 1.1

Release 1.1 adds an idle interrupt: `CTRL.IDLE_IRQ_EN` (bit 2), a second term of `ahb_irq` that is
high while the bit is set and the fabric's copy of `STATUS.IDLE` reads 1, and revision 0x02 in
`ID[7:0]` (`doc/interface.rst`, Interrupt). It is made as a functional ECO on the released top:
`rtl/` and `tb/` stay as in release 1.0.1, the RTL and bench changes are patches in
`eco/idle_irq/` that make applies to a copy under `build/`, and `make idle-eco` puts the copy's
changed cones into T19's final database (`flow/lib/eco_patch.py`, `flow/lib/eco_functional.tcl`).
The changed nets alone are routed, in a scratch session read from DEF with every other net held
as special wiring (`flow/lib/eco_scratch_route.tcl`). The router neither checks nor reports
corner spacing against special wiring, so each round's routing is checked in a session of its
own (`flow/lib/eco_route_check.tcl`), and the held net at each miss is freed for the next round,
in which the router may move it. The changed top is E3, on B10's views; its records are
`runs/eco_idle_irq.rst` (every routing attempt, E1 to E3) and `runs/release-1.1.rst`, and a
picture of the changed region is `runs/img/tenby_wsb_e3_region.png`.

E3 (the stage of commit b990365 on T19) ended **SIGNOFF PASS** on its ECO configuration
(`signoff/tenby_wsb_idle_irq.toml`, 30 checks passed, `frozen`, `equiv`, `levels` against B10's
run, `routing` and `drc` among them, with `signoff/pending` then empty). `make signoff` ran again as one command from a fresh clone
on 2026-12-24: it rebuilt B10 and T19 with the same bytes as release 1.0.1 and signed both off
again (**SIGNOFF PASS**, 29 and 30 checks), its ECO stage made E3 unaided (the same bytes as E3's
first build), and its own sign-off run of E3 ended **SIGNOFF PASS** (31 checks, `record` among
them) after 254 minutes; both sets of own checks then passed, and the command ended with exit
status 0 after 5 hours 37 minutes.

| Figure | Release 1.0.1 (T19, commit d035520) | Release 1.1 (E3, stage and configuration of b990365) |
|---|---|---|
| Setup at SS | +29.4 ps | +29.4 ps |
| Hold at FF, TT, SS | +6.0, +14.0, +24.9 ps | +6.0, +14.0, +24.9 ps |
| Clock slew at TT, port skew | 43.1 ps, 19.4 ps | 43.1 ps, 19.0 ps |
| IR drop (top) | 1.453% | 1.453% |
| Cells, cell area | 24,076, 3,241.3 um2 | 24,106, 3,244.0 um2 |
| Power (sign-off) | 121.62 mW | 121.62 mW |
| Mutants | 90% | 90% |
| DRC, LVS | 0, pass | 0, pass |
| Scan chain 18 | 168 flops | 169 flops |
| ECO: cells added, removed, moved | | 46, 16, 0 |
| ECO: nets rerouted (goal at most 118) | | 118 (51 changed, 46 new, 16 removed, 5 held nets moved by the router) |

The drop figures of both columns were taken over the whole workload run. At full load T19 and E3
drop 2.27%, over the top's 2.0% share (`signoff/pending`, Release 1.2 above). T19's column comes from its sign-off run inside `make signoff` on 2026-12-24 (T19's rebuilt
database is T19's); E3's from its own sign-off run on 2026-12-24 (`runs/release-1.1.rst`). E1
(2026-12-23, commit 93874f6) routed the whole die again and rerouted 10,257 nets; E2 (commit
b0b7a01) left 19 corner spacing misses; their figures are in `runs/index.rst`.

The own checks on E3 with B10 pass: four-state reset on the patched RTL and both netlists, scan
shift of all 19 chains (chain 18 now 169 flops), flat timing in func and shift at SS, TT and FF
(hold at FF +0.1 ps in func, +0.2 ps in shift), pin order, channels, drop sum (2.075%), SLVT share
(0.42%), and the idle and partial-load power ratios (4.3% and 60.4% of 144.89 mW of standard
cells, at most 15% and 70%), run on E3's first build, whose files the command rebuilt byte for
byte (`runs/release-1.1.rst`).

Closed for release 1.1: the specification and review (R16 to R20); the patches and the copy;
the bench's `idle_irq` sweep, which meets both changes of IDLE from every start (`gatesim` 24 of
24); routing of the changed nets alone, converged, with every other net's wiring kept but for 5
held nets that the router moved at corner spacing misses; E3 signed off on its ECO configuration;
the power trace's Verilator build with the release 1.1 bench; B10 and T19 rebuilt byte for byte
by `make signoff` and signed off again; `make signoff` as one command from a fresh clone, exit
status 0 with E3 built and signed off unaided; CI with the patched copy's bench.

## Release 1.0.1

Release 1.0.1 is commit d035520, with the figures of the pair B10 and T19 that `make signoff`
built and signed off from it in one command, from a fresh clone with an empty `build/`, on
2026-12-23: exit status 0 after 3 hours 30 minutes, both levels **SIGNOFF PASS** (29 checks for
the partition, 30 for the top) and every own check passing, flat timing at every mode and corner
included. Commit 88530cb adds T19's top record; on it, both levels' release runs
(`signoff run --release`) ended SIGNOFF PASS and the hand-off passed its check
(`runs/release-1.0.1.rst`). The RTL and the bench are release 1.0's. It fixes what kept release
1.0 from rebuilding (`runs/release-1.0.rst`), with the causes and before-and-after figures in
`runs/top_repeat.rst`:

* `make signoff` builds the partition and the top in two makes, and the top reads the partition's
  view stage when its stages run; its steps run side by side and print their times.
* The top repeats itself byte for byte: H, a second build of the top from the same commit and
  views, gave the same saved database at every stage (synthesis netlist, floorplan, placement,
  clock tree, global route, detailed route, final, flavour ECO) and the same final GDS as T19,
  and its own sign-off run gave the same verdict and figures. Two causes: `flow/tenby_wsb/spine.tcl`
  ordered the spine strips' registers by odb handle (two builds parted at macro placement), and
  the router's pin access points entered the database in the order its threads finished (from
  global route on); the saved databases now leave those points out.
* The top's tree has no resizer buffer on a clock net (the tree builder's clock net repair is
  off, long branches get BUFx16f drivers, and two stages stop if one appears), setup is repaired
  to 20 ps past zero, registers fed from another branch of the trunk get 30 ps of hold
  uncertainty at global route, the flavour ECO aims at 25 ps of setup and 6 ps of hold, and the
  trunk's 55 buffers are kept as drawn through the repairs. T19 keeps +29.4 ps of setup at SS and
  +6.0 ps of hold at FF.
* Every GDS has fixed dates (`scripts/gds_stamp.py`); the partition's GDS from the command equals
  B10's byte for byte once B10's dates are fixed the same way.
* CI runs in three lanes side by side: 13 to 14 minutes for its eight steps (nine from release
  1.1 on, with the patched copy's bench).

The partition of the command is B10 once more (the same views and GDS bytes, the same sign-off
figures); the top, T19, is the layout of run T18, built by the flows of commit a753ae6 (the same flows but for
the dropped access points). The hand-off manifests of the pair are in `runs/handoff-1.0.1/`.

## Release 1.0

Release 1.0 is commit 5e81e30 (the tag `v1.0` named in earlier records is not in the repository).
It holds the RTL of commit 530d97a (frozen), the bench, the constraints, the flows of both levels
and the pair of runs B10 and T15, both built from commit 8b6aeb6 on a fresh checkout with an
empty `build/` (`make bank-views`, then `make top-eco`). Both levels ended **SIGNOFF PASS** in a
whole sign-off run and in a release run. `make signoff` as one command did not complete on
5e81e30, and a second build of its top failed sign-off; both are recorded in
`runs/release-1.0.rst`, with the hand-off manifests in `runs/handoff-1.0/`.

## Targets and results

The figures come from the pair B10 and T19 that `make signoff` built and signed off in one
command from commit d035520 (the partition's figures are B10's of release 1.0, which every build
of B10 has repeated exactly), whose records are in `runs/`. Both sign-off runs ended SIGNOFF
PASS, and the own checks in the same command all passed. The worst remaining paths are listed in
`runs/release-1.0.1.rst`.

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition +4.2 ps at SS (B10); top +29.4 ps at SS (T19), met at every corner and mode; flat timing of T19 on B10 +4.2 ps at SS (inside the partitions, B10's own path) | sign-off B10 and T19, `make flat-timing` | met |
| Fabric clock 4.0 ns, asynchronous | no `ahb_hclk` path among the misses; its insertion is 111 ps at SS | sign-off T19 | met |
| Hold 10 ps, at every corner | partition +0.09 ps at FF (B10); top +6.0 ps at FF, +14.0 ps at TT, +24.9 ps at SS (T19, func and shift alike); flat timing of T19 on B10 in func +24.9, +14.0 and +0.1 ps at SS, TT and FF (the last B10's own write-data path), in shift +31.7, +17.7 and +0.7 ps | sign-off B10 and T19, `make flat-timing` | met |
| Scan shift 10 ns, full scan | all 5,726 partition flops and 3,755 top flops are scan flops; both partition chains shift clean on the routed B10 netlist (Icarus); all 19 chains of the cluster shift clean on the routed T19 and B10 netlists (Verilator, from all zeros, all ones and a random start); shift timing met at each level | `make scan-check`, sign-off (shift mode) | met |
| Port budgets (spine 700 ps, PE 470 ps, shift 2.0 ns) | partition met, every port register within 33.0 ps of the mean at SS (window 58.8 ps; B10); top met, port skew 19.4 ps (T19) | sign-off `slack`, `clocks`; `make bank-clock-report` | met |
| Clock-pin slew at most 60 ps at TT | partition worst 36.9 ps (B10); top worst 43.1 ps (T19) | sign-off `clocks` | met |
| Data slew within Liberty's 320 ps | partition none over (B10); top none over, worst 315.6 ps at SS (T19) | sign-off `electrical` | met, top within 5 ps |
| SLVT at most 25% of cells | 0.42% of 389,260 cells (eight B10 partitions and the T19 top, routed) | `make vt-check` | met |
| Partition about 4:1 at 53% (outline 15,000 to 16,600 um2) | 249.7 x 63.7 um die (3.92:1), 15,911 um2, 57.1% used (B10) | sign-off `size`, `placement`; `make channel-check` | met |
| Partition signals M1 to M6, top to M7, M8 and M9 power | routed so; LVS passes at both levels, DRC passes for B10 (on the command's sample of windows) and for T19 (0 violations on 364 of its 1,819 windows) | sign-off `routing`, `drc`, `lvs` | met |
| Top channels at most 12 um | six channels of 8.64 um in a 1061.0 x 158.8 um core (T19) | `make channel-check` | met |
| Static IR drop at most 3% per rail at 1.25 x full load | at full load (the workload's full-load window, SRAMs at their model's power plus 2.5 mW): partition 0.367% (B10, share 0.4%); top 2.27% on T19 (share 2.0%), 1.630% with release 1.2's M8 and M9 mend (E5 on B12, partition 0.367%); sum at 1.25 x full load 3.29% with T19 (over 3%), 2.50% with release 1.2 | sign-off `power` and `ir` (T19: runs of those two checks; B12 and E5: whole runs), `make ir-sum` | met by B12 and E5 (signed off); not met by T19 and E3 (top over its share, `signoff/pending`) |
| Idle power at most 15% of full load | 4.3% (6.16 of 144.89 mW of standard cells, TT, bench activity on the routed B10 and T19 netlists with extracted parasitics; SRAMs left out, estimates from a typical-only model) | `make power-check` | met |
| Partial-load power at most 70% of full load | 60.4% (87.51 mW) | `make power-check` | met |
| No control output unknown after reset (four-state) | none on the RTL (CI); none on the routed B10 and T19 netlists | `make xcheck` | met |
| Row rate per child at least 0.9 (normalized to 16 lanes) | half-density bitmap 0.998 (499 rows per 1000 cycles); dense bitmap 0.716 (358) and half-density run-length 0.698 (349), known limits | bench `workload`, `dense`, `rle` | met for the workload's tiles |
| At most 8 cycles from store read to row | the child's assertion silent in every bench run, also on run-length words ending in byte 15 | bench, all runs | met on RTL |
| About 22,000 cells per partition, 14,000 at the top | 40,401 and 13,998 synthesized (the planned size, `doc/plan.rst`), 45,648 (B10) and 24,076 (T19) routed | sign-off `size` | met (at most 1.5 times the locked ceilings) |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition 26 of 30 and 18 of 20 (B10's run); top 27 of 30 and 18 of 20 (T19's run) | sign-off `mutants` | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | partition 99.7% and 99.6%; top 99.6% and 99.1% | sign-off `coverage` | met |
| Gate-level simulation | 22 of 22 at the partition; top 22 of 22 (T19) | sign-off `gatesim` | met |

## What is closed and what is open

Closed: the specification and review table (R1 to R15, including the review of the `LANES` = 8
change), the reference model and its cases, the RTL of both levels (frozen at commit 530d97a),
the self-checking testbench (eleven runs with per-kind row rates, mutants and coverage in CI),
constraints by mode and level, release 1.0 (B10 and T15, each SIGNOFF PASS in a whole run and a
release run, with its hand-off manifests), the integration notes and the PE-edge pin order with
its check (`make pin-order-check`), a clock report by branch and at the port registers
(`make bank-clock-report`). `signoff/pending` holds the full-load drop of T19 and E3.

Closed this round (release 1.0.1, `runs/release-1.0.1.rst`, `runs/top_repeat.rst`):

* `make signoff` runs as one command from a fresh clone with an empty `build/`: on commit d035520
  it ended with both levels SIGNOFF PASS and every own check passing, flat timing at every mode
  and corner included, in 3 hours 30 minutes;
* the top repeats itself: a second build (H) gave the same bytes at every saved stage, the same
  final GDS, and the same sign-off verdict and figures; the causes were the spine strips' order
  by odb handle and the router's pin access points, whose order in the database followed its
  threads;
* both misses of release 1.0's failing rebuild are fixed at their cause (the tree builder's clock
  net repair is off, with strong drivers on long branches and a stop on any resizer buffer in
  the tree; registers fed from another branch of the trunk get 30 ps of hold uncertainty at
  global route; the trunk is kept as drawn), and T19 keeps +29.4 ps of setup at SS and +6.0 ps
  of hold at FF;
* every GDS has fixed dates;
* CI runs in three lanes (13 to 14 minutes for its eight steps);
* release 1.0 is named by its commit, 5e81e30, and its record says what failed on it.

Open:

* the routing ECO stage (`make top-eco-route`, `make bank-eco-route`, `flow/lib/eco_route.tcl`)
  has not been seen to converge (202 router violations on T9, a double free on T14) and is not
  part of the flow; it was not run on T15, T17 or T19;
* the PE-edge pin order is offered to the PE-array owner and not yet confirmed.

Open for release 1.1:

* the old timing ECO stage (`make top-eco-route`, `flow/lib/eco_route.tcl`) still routes in the
  ECO's own session and has not been moved to the scratch session.

Closed for release 1.2: both mends with bench checks that fail without them (the clear mend a
2-bit count that reaches the core within 8 fabric cycles of each write), the drop checked at
full load at every level, the top's grid mend, B12 and E5 each SIGNOFF PASS in a whole run with
its figures recorded, release 1.2's own checks on E5 and B12, the ECO stage's removal of
registers that a change drops or widens (with their scan chains closed), and E3 rebuilt with the
changed ECO stage (the wider check, the open mode), which gave release 1.1's final database and
GDS byte for byte.

Open for release 1.2:

* `make signoff` with the release 1.2 steps has not been run as one command from a fresh clone;
  each release 1.2 target was run on its own in a build that already held B10 and T19;
* the patch is large for a two-line change (931 cells), because the counters' new cones share few
  nets with the released netlist that can be proved equal (153 of the 205 signature matches); a
  new run of the partition from the patched copy was started once
  (`make bank-views bank-gds BANK_WORK=build/bank_fresh BANK_RTL=...`) and stopped in detailed
  routing, so it gave no result.

Known weaknesses of release 1.2: the drop figures count each SRAM at its model's power plus
2.5 mW, about 5 mW in the window, because sign-off adds `power.macro_mw` to the model's figure,
so they are higher than the analysis asks; the bench's `partial` run fails on a 16-lane copy (517
rows per 1000 cycles against its 0.8 bar), a configuration that is not built; `scripts/synth_names.py`
pairs unnamed registers by their count order, which only `equiv` confirms. B12's open routing
lets the router move any net, so its 3405 rerouted nets are mostly the router's choice and the
configuration's bound is that build's figure; the stage is pinned at 14 threads, and another
thread count routes differently. B12's hold margin at FF is +0.1 ps, as B10's (+0.09 ps) was, and
flat timing of the pair reads the same +0.1 ps. That a snapshot taken before the core applied
the last clear can never carry the current 2-bit count rests on reasoning (the count moves at
most one step a handshake, and a snapshot is copied within a handshake of being taken), not on a
proof; the bench's late-error trials cover three phases of the handshakes, set by core resets of
20, 24 and 28 core cycles. E5's stage repairs the changed nets on placement estimates to a 30%
margin, chosen because the routed slew of its second build came out up to 22% above what its
repair had met, and not tuned further; its 125 buffers made the routing take seven rounds, and
the stage now allows ten (`ECO_MAX_ROUNDS`). The stage's last changes (register removal, escaped
names, the repair, the rounds) were run on B12, whose stages gave the same bytes, and not on E3,
which was last rebuilt with the stage of commit e8ac8bc. A removed register's chain is closed
only through scan inputs and buffers; any other load on its output stops the stage.

Known weaknesses of release 1.1 (review findings R16 to R20 in `doc/design_review.rst`): the idle
term follows the fabric's copy of IDLE, so it can rise before work starts (a write of 0x5 with a
descriptor waiting), miss a busy spell shorter than the copy's refresh (about 4 fabric cycles),
and read a core reset as a drain; after a fabric reset in mid-traffic `STATUS` shows the copies'
reset values (IDLE 1) until the first copy arrives (one read, two cycles after the release, in
the bench), so with the bit written in the first cycle `ahb_irq` pulses for a cycle. These are
released behaviour of `STATUS` or the behaviour asked for, and are documented, not changed.
The bench's `idle_irq` run now aims `CTRL` writes at every third fabric cycle through six tiles,
so a write meets both changes of IDLE from every start (seeds 1 to 100 on the RTL); that rests
on the copy landing every third fabric cycle at the nominal clocks, an RTL detail that the
interface does not promise, and at other clocks the aimed writes fall back to chance (the run's
coverage check then fails rather than passes). Which kind of write (set or clear) meets the rise
of IDLE is not controlled, so the case of a newly set bit at the rise is met by chance from each
start, and during the aimed tiles one fabric cycle in six has no `ahb_irq` check. The power check
builds its trace with Verilator's hidden option `-ftaskify-all-forked`, which a later Verilator
may drop (the build would then fail). The ECO stage's own routing check covers the box of the
routed and freed nets' cells, 5 um wider; a miss outside it would reach sign-off. In release 1.1
the check acted on corner spacing alone. Release 1.2 made it act on every miss between routed or
new cells and held nets, after E4's first build kept three shorts; E3, rebuilt with that stage
(commit e8ac8bc), gave its released final database and GDS byte for byte. Freeing a held net lets the router move it, so the
count of rerouted nets (118) is the patch's 113 and what the router chose; a different router or
thread count may free and move others. The first try of the first round runs until its pass limit
(24) before the stuck new cell is moved.

Known weaknesses: the partition's mutant score sits at the bar (26 of 30), so one new survivor
after an RTL change fails CI; dense bitmap and run-length tiles stay below the goal's row rate,
held back by the child's two-word window and run-length read loop; no bench check of its own
measures the 8-cycle bound, because the grant is not seen at any port, so it rests on the
child's assertion, and the top draw's mutant 22, which loosens the run-length read rule by one
row, survives; the balancing step can only add delay, so branches that the tree builder made
late stay late (about 55 ps in B10), and at the top 63 leaves stay early after its six rounds;
the power check's annotation share counts ports and partition pins as well as cell outputs
(105%), so it shows that activity reached the netlist, not the exact share; synthesized cell
counts move by up to about 1% between RTL edits that leave the logic alone. The partition's
margins are thin: setup +4.2 ps at SS and hold +0.09 ps at FF (B10), its hold at FF resting on
nine flavour swaps, the last a register; its flow is left as it was, since B10 repeats exactly.
The partition's scan stitching (`flow/lib/scan.tcl`) orders flops by odb handle before a stable
sort by x, so flops at one x at the chain boundary could change order between sessions; B10 has
repeated exactly, but this was found by reading, not by a run that shows it harmless. The
partition's own databases keep the router's pin access points, so two builds of it were compared
by their views, GDS and sign-off figures, not by their `.odb` bytes. The top's hold repair at
global route costs about 1,780 hold buffers (24,076 cells against T15's 22,522), so the top's
cell area (3,241 um2) lies 3.6% above T15's; T19's record replaces T15's and T17's. The top's
worst data slew at SS (315.6 ps) lies within 5 ps of Liberty's 320 ps.

## Tools

The sign-off command `signoff` (installed on the machine; only its SIGNOFF PASS signs a level off)
is required, with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. Nothing else is installed.

## Running

    make ci            # what CI runs (.ci/run): model tests, case check, bench and mutants, partition placement and checks, early checks
    make model-test    # reference model unit tests
    make bench         # the testbench on the RTL through the sign-off command
    make bank-place    # partition through placement (bank-cts, bank-grt, bank-route, bank-final, bank-eco follow)
    make views         # the partition's LEF and Liberty views (SS, TT, FF) from its routed database
    make layout        # both levels to GDS, the partition first
    make signoff       # layout, then the sign-off command on each level and the project's own checks
    make own-checks    # the project's own checks on the routed netlists (after make signoff)
    make flat-timing   # both levels flat, every mode and corner, on the sign-off runs' netlists and parasitics
    make bank-clock-report  # clock arrival by gate branch and at the port registers, per corner
    make handoff       # views, netlists, parasitics and constraints of both levels with a manifest
    make handoff-check # fails on a missing, empty or altered view
    make pin-order-check    # the routed top's PE-edge pins against doc/pe_pin_order.csv
    make idle-src      # release 1.1: the patched copy of rtl/ and tb/ (eco/idle_irq)
    make idle-bench    # release 1.1: lock, design and bench on the patched copy (in CI)
    make idle-eco      # release 1.1: the ECO on the released top's final database, to GDS
    make idle-own-checks    # release 1.1: the own checks on the changed top with the partition
    make credit-src    # release 1.2: the patched copy of rtl/ and tb/ (eco/idle_irq, then eco/credit_clear)
    make credit-bench  # release 1.2: lock, design and bench on the copy (credit-bank-bench at the partition; both in CI)
    make credit-bank-views  # release 1.2: the partition's ECO on the released partition, its GDS and views
    make credit-eco    # release 1.2: the top's ECO on the released top, the M8 and M9 grid mend, to GDS
    make credit-own-checks  # release 1.2: the own checks on the changed pair

`build/` holds every result and is rebuilt from the committed files. The partition's flow is
pinned at 8 threads and the top's at 12 (`BANK_THREADS`, `TOP_THREADS`); at those counts two
builds of the top give the same bytes. `make signoff` on commit d035520, from a fresh clone with
an empty `build/`, on a machine of 15 cores and 47 GB shared with a second top build and its
sign-off run, took 3 hours 30 minutes (18.6 GB peak): the partition 96 minutes from synthesis to
its views and GDS (detailed routing 63), then the top 50 minutes from synthesis to its flavour
ECO (global route 8.3, detailed route 21.7) beside the partition's sign-off run (4 jobs), the
top's sign-off run 32 minutes (10 jobs, most of it mutants and DRC), and the own checks 31
minutes side by side (the power check the longest). Each step prints its time. The top's mutant
proofs in CI take two Yosys processes of 8 and 9 GB, so no more than two detailed routes should
run beside them. CI (three lanes) passed 8 of 8 steps in 12 minutes on commit a82e592 (a fresh
clone, an empty HOME, nothing else running), and in 13 to 14 minutes on this machine
beside a partition build and a top build.
