# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Routed top of run T17: two rows of four partitions facing the spine band](runs/img/tenby_wsb_t17.png)

## Release 1.0.1 (open)

Release 1.0.1 fixes what kept release 1.0 from rebuilding: `make signoff` stopped before the
top's clock tree when run as one command, two builds of the top from the same inputs differed,
and the second build of T15's flow failed sign-off (`runs/release-1.0.rst`). The landed flows are
those of commit a753ae6 (T17 ran those of f180346, before the trunk was kept as drawn); the RTL and
the bench are release 1.0's. What was found and changed, with
before-and-after figures, is in `runs/top_repeat.rst`, and the release's state in
`runs/release-1.0.1.rst`:

* `make signoff` builds the partition and the top in two makes, and the top reads the partition's
  view stage when its stages run; its steps run side by side and print their times.
* The top's flow repeats itself in layout: two builds at 12 threads from the same inputs gave
  byte-identical databases through the clock tree, and then the same routed DEF, flavour ECO and
  final GDS; from global route on their `.odb` files differ only in how the router's
  multi-threaded pin access step groups the same access points. The cause of the difference
  between builds was `flow/tenby_wsb/spine.tcl`, which ordered the spine strips' registers by
  their odb handles.
* The top's tree has no resizer buffer on a clock net (the tree builder's clock net repair is
  off, long branches get BUFx16f drivers, and two stages stop if one appears), setup is repaired
  to 20 ps past zero, registers fed from another branch of the trunk get 20 ps more hold margin
  at global route, the flavour ECO aims at 25 ps of setup and 6 ps of hold, and the trunk's 55
  buffers are kept as drawn through the repairs.
* Every GDS has fixed dates (`scripts/gds_stamp.py`).
* CI runs in three lanes side by side: 13 to 14 minutes for its eight steps beside other runs,
  against about 31 minutes when its steps were run one after another under similar load.

Top run T17, built by the flows of commit f180346 on partition run B10's views, ended **SIGNOFF
PASS** in a whole sign-off run, recorded in `runs/signoff.csv` (+44.9 ps of setup at SS, +6.1 ps
of hold at FF, 29 checks). Flat timing of T17 on B10 misses hold at FF by 3.2 ps in func and 0.1
ps in shift: the global-route repair had made the trunk's east half SLVT. The landed flows (commit
a753ae6) keep the trunk as drawn; run T18 on them, built from the clock tree on, kept every trunk buffer LVT, and a partial sign-off run of it (parasitics, slack, clocks, electrical: all pass) gives +29.4 ps of setup at SS and +6.0 ps of hold at FF; flat timing of T18 on B10 passes at FF, func +0.1 ps (B10's own path, as in release 1.0) and shift +0.7 ps. T18 has not had a whole sign-off run.

Open: `make signoff` as one command on the landed flows, a whole sign-off run and flat timing at
every corner on T18 (or the one command's top), and the items listed below.

## Release 1.0

Release 1.0 is commit 5e81e30 (the tag `v1.0` named in earlier records is not in the repository).
It holds the RTL of commit 530d97a (frozen), the bench, the constraints, the flows of both levels
and the pair of runs B10 and T15, both built from commit 8b6aeb6 on a fresh checkout with an
empty `build/` (`make bank-views`, then `make top-eco`). Both levels ended **SIGNOFF PASS** in a
whole sign-off run and in a release run. `make signoff` as one command did not complete on
5e81e30, and a second build of its top failed sign-off; both are recorded in
`runs/release-1.0.rst`, with the hand-off manifests in `runs/handoff-1.0/`.

## Targets and results

The figures come from partition run B10 (its release run of release 1.0, whose figures every
later build of B10 has repeated exactly) and top run T17 (commit f180346's flows on B10's views),
whose records are in `runs/`. T17's whole sign-off run ended SIGNOFF PASS, and the own checks ran
on its netlists and parasitics with B10's release run: all pass but flat timing at FF. The worst
remaining paths are listed in `runs/release-1.0.1.rst`.

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition +4.2 ps at SS (B10); top +44.9 ps at SS (T17), met at every corner and mode; flat timing of T17 on B10 +4.2 ps at SS (inside the partitions, B10's own path) | sign-off B10 and T17, `make flat-timing` | met |
| Fabric clock 4.0 ns, asynchronous | no `ahb_hclk` path among the misses; its insertion is 111 ps at SS | sign-off T17 | met |
| Hold 10 ps, at every corner | partition +0.09 ps at FF (B10); top +6.1 ps at FF, +11.2 ps at TT, +13.7 ps at SS (T17, func and shift alike); flat timing of T17 on B10 in func +13.2, +9.5 and **-3.2** ps at SS, TT and FF (`pe_row_credit[2]` into `u_bank1/credit_return[0]`, counted from the cluster's register of mean arrival in `u_bank3`), in shift +32.1, +17.4 and **-0.1** ps | sign-off B10 and T17, `make flat-timing` | **missed** flat at FF on T17; on T18 (landed flows) flat at FF passes, func +0.1 and shift +0.7 ps, and T18's partial sign-off holds +6.0 ps at FF |
| Scan shift 10 ns, full scan | all 5,726 partition flops and 3,755 top flops are scan flops; both partition chains shift clean on the routed B10 netlist (Icarus); all 19 chains of the cluster shift clean on the routed T17 and B10 netlists (Verilator, from all zeros, all ones and a random start); shift timing met at each level | `make scan-check`, sign-off (shift mode) | met |
| Port budgets (spine 700 ps, PE 470 ps, shift 2.0 ns) | partition met, every port register within 33.0 ps of the mean at SS (window 58.8 ps; B10); top met, port skew 19.2 ps (T17) | sign-off `slack`, `clocks`; `make bank-clock-report` | met |
| Clock-pin slew at most 60 ps at TT | partition worst 36.9 ps (B10); top worst 40.8 ps (T17) | sign-off `clocks` | met |
| Data slew within Liberty's 320 ps | partition none over (B10); top none over (T17) | sign-off `electrical` | met |
| SLVT at most 25% of cells | 0.43% of 389,251 cells (eight B10 partitions and the T17 top, routed) | `make vt-check` | met |
| Partition about 4:1 at 53% (outline 15,000 to 16,600 um2) | 249.7 x 63.7 um die (3.92:1), 15,911 um2, 57.1% used (B10) | sign-off `size`, `placement`; `make channel-check` | met |
| Partition signals M1 to M6, top to M7, M8 and M9 power | routed so; LVS passes at both levels, DRC passes for B10 (on the command's sample of windows) and for T17 (0 violations on 364 of its 1,819 windows) | sign-off `routing`, `drc`, `lvs` | met |
| Top channels at most 12 um | six channels of 8.64 um in a 1061.0 x 158.8 um core (T17) | `make channel-check` | met |
| Static IR drop at most 3% per rail at 1.25 x full load | partition 0.207% (B10); top 1.455% (T17, fed at the bumps); sum at 1.25 x full load 2.078% | sign-off `ir`, `make ir-sum` | met |
| Idle power at most 15% of full load | 4.3% (6.17 of 144.90 mW of standard cells, TT, bench activity on the routed B10 and T17 netlists with extracted parasitics; SRAMs left out, estimates from a typical-only model) | `make power-check` | met |
| Partial-load power at most 70% of full load | 60.4% (87.51 mW) | `make power-check` | met |
| No control output unknown after reset (four-state) | none on the RTL (CI); none on the routed B10 and T17 netlists | `make xcheck` | met |
| Row rate per child at least 0.9 (normalized to 16 lanes) | half-density bitmap 0.998 (499 rows per 1000 cycles); dense bitmap 0.716 (358) and half-density run-length 0.698 (349), known limits | bench `workload`, `dense`, `rle` | met for the workload's tiles |
| At most 8 cycles from store read to row | the child's assertion silent in every bench run, also on run-length words ending in byte 15 | bench, all runs | met on RTL |
| About 22,000 cells per partition, 14,000 at the top | 40,401 and 13,998 synthesized (the planned size, `doc/plan.rst`), 45,648 (B10) and 24,067 (T17) routed | sign-off `size` | met (at most 1.5 times the locked ceilings) |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition 26 of 30 and 18 of 20 (B10's run); top 27 of 30 and 18 of 20 (T17's run) | sign-off `mutants` | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | partition 99.7% and 99.6%; top 99.6% and 99.1% | sign-off `coverage` | met |
| Gate-level simulation | 22 of 22 at the partition; top 22 of 22 (T17) | sign-off `gatesim` | met |

## What is closed and what is open

Closed: the specification and review table (R1 to R15, including the review of the `LANES` = 8
change), the reference model and its cases, the RTL of both levels (frozen at commit 530d97a),
the self-checking testbench (eleven runs with per-kind row rates, mutants and coverage in CI),
constraints by mode and level, release 1.0 (B10 and T15, each SIGNOFF PASS in a whole run and a
release run, with its hand-off manifests), the integration notes and the PE-edge pin order with
its check (`make pin-order-check`), a clock report by branch and at the port registers
(`make bank-clock-report`). `signoff/pending` is empty.

This round (release 1.0.1, `runs/top_repeat.rst`):

* `make signoff` no longer decides the partition's view stage when make reads its files, and runs
  its steps side by side, each timed;
* the top's flow repeats itself: the spine strips were ordered by odb handle, which made two
  builds part at macro placement; two builds of T17's flow give the same layout (identical routed DEF, ECO and final GDS; the `.odb` bytes differ only in pin-access bookkeeping from global route on);
* both misses of the failing rebuild are fixed at their cause: the tree builder's clock net repair
  (which put `wire11983` and `max_length11984` on a branch of column 2's gate tree) is off, with
  strong drivers on long branches and a stop on any resizer buffer in the tree, and registers fed
  from another branch of the trunk get 20 ps more hold margin at global route; T17 keeps
  +44.9 ps of setup at SS and +6.1 ps of hold at FF at sign-off;
* every GDS has fixed dates;
* CI runs in three lanes (14 minutes for its eight steps on a loaded machine);
* release 1.0 is named by its commit, 5e81e30, and its record says what failed on it.

Open:

* `make signoff` as one command from a fresh clone with an empty `build/`: started on commits b88264c and 62df14d and stopped by hand both times while the partition was being built, once a run beside it showed the top's flow still needed a change; not run on the flows of this landing. Until it runs to its end with both levels SIGNOFF PASS, release 1.0.1 stays open;
* T17 is not yet recorded as a release pair with B10: no `signoff run --release` was run on it,
  and `make handoff` was not run for it;
* the routing ECO stage (`make top-eco-route`, `make bank-eco-route`, `flow/lib/eco_route.tcl`)
  has not been seen to converge (202 router violations on T9, a double free on T14) and is not
  part of the flow; it was not run on T15 or T17;
* the PE-edge pin order is offered to the PE-array owner and not yet confirmed.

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
repeated exactly, but this was found by reading, not by a run that shows it harmless. The top's
global route databases of two builds differ in 8 bytes of pin-access bookkeeping (the same access
points grouped in another order by the multi-threaded pin access step); instances, connections,
route guides and each pin's access points are equal. T17's hold at global route cost 1,781 hold
buffers (24,067 cells against T15's 22,522), so its cell area (3,241 um2) and power moved off the
figures recorded for T15 by more than the record's 2%, and its own record replaces them.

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

`build/` holds every result and is rebuilt from the committed files. The partition's flow is
pinned at 8 threads and the top's at 12 (`BANK_THREADS`, `TOP_THREADS`). On the machine of
release 1.0 (15 cores, 47 GB), from an empty `build/`, the partition took 93 minutes from
synthesis to its views (detailed routing about 57 minutes, 18.6 GB peak in an earlier build), and
the top 50 minutes from synthesis to its flavour ECO (T15). T17's stages, beside other runs on the
same machine: clock tree 3.9 minutes, global route 19.6 (most of it the hold repair), detailed
route 31.4 (15.1 GB peak), flavour ECO 1.5. The whole sign-off runs took 22 minutes for the
partition (4 jobs) and 45 minutes for T17 (10 jobs, beside another top build), most of it
in mutants and DRC; flat timing about 25 minutes on 2 threads and the power check about 40 on 4.
`make signoff` runs the partition's sign-off beside the top's flow and the own checks side by
side, so from an empty `build/` it should take about three and a half hours (an estimate from
the stage times above, not a measurement); it has not yet run
to its end as one command on the flows of commit f180346. The top's mutant proofs in CI take two
Yosys processes of 8 and 9 GB, so no more than two detailed routes should run beside them. CI
(three lanes) passed 8 of 8 steps in 14 minutes on this machine, beside a partition build and a
top build.
