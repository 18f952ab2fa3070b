# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Routed top of run T15: two rows of four partitions facing the spine band](runs/img/tenby_wsb_t15.png)

## Release 1.0

Release 1.0 (tag `v1.0`) holds the RTL of commit 530d97a (frozen), the bench, the constraints,
the flows of both levels and the final pair of runs: partition run B10 and top run T15, both
built from commit 8b6aeb6 on a fresh checkout with an empty `build/` (`make bank-views`, then
`make top-eco`), in 2 hours 23 minutes from synthesis of the partition to the top's flavour ECO.
Both levels end **SIGNOFF PASS** in a whole sign-off run and in a release run
(`signoff run --release`), flat timing passes in both modes at every corner, the own checks
pass on the same netlists, and `signoff/pending` is empty. What the release holds, how it was
checked and what stays open is in `runs/release-1.0.rst`; the hand-off manifests are in
`runs/handoff-1.0/`.

## Targets and results

The figures come from B10 and T15 (commit 8b6aeb6), whose records are in `runs/`. B10 repeats
the earlier builds of B10 exactly (the same router counts, flavour swaps, views and sign-off
figures); its release run ended SIGNOFF PASS with every main figure within 2% of its record.
T15 is T14's flow with the top's flavour ECO now counting 20 ps more hold uncertainty at the
registers fed from data inputs; its recorded sign-off run and its release run (commit bdbd9e5,
which adds only the record) ended SIGNOFF PASS, `levels` among their checks. Flat timing, the
own checks, the power ratios and the drop sum ran on the netlists and parasitics of B10's
release run and T15's recorded run. The worst remaining paths are listed in
`runs/release-1.0.rst`: the partition's setup into a child's clock gate (+4.2 ps at SS) and its
SRAM write-data hold (+0.1 ps at FF), the top's spine error return into the status registers
(+14.4 ps at SS) and its tile-data hold into the dispatcher (+2.9 ps at FF).

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition +4.2 ps at SS (B10); top +14.4 ps at SS (T15), met at every corner and mode; flat timing of T15 on B10 +4.2 ps at SS | sign-off B10 and T15, `make flat-timing` | met |
| Fabric clock 4.0 ns, asynchronous | no `ahb_hclk` path among the misses; its insertion is 111 ps at SS | sign-off T15 | met |
| Hold 10 ps, at every corner | partition +0.09 ps at FF (B10); top +2.9 ps at FF, +8.4 ps at TT, +15.7 ps at SS (T15); flat timing in func +15.7, +8.4 and +0.1 ps at SS, TT and FF (the last inside the partitions, B10's own margin), in shift +30.9, +18.3 and +1.8 ps | sign-off B10 and T15, `make flat-timing` | met |
| Scan shift 10 ns, full scan | all 5,726 partition flops and 3,755 top flops are scan flops; both partition chains shift clean on the routed B10 netlist (Icarus); all 19 chains of the cluster shift clean on the routed T15 and B10 netlists (Verilator, from all zeros, all ones and a random start); shift timing met at each level and flat | `make scan-check`, sign-off (shift mode) | met |
| Port budgets (spine 700 ps, PE 470 ps, shift 2.0 ns) | partition met, every port register within 33.0 ps of the mean at SS (window 58.8 ps; B10); top met, port skew 27.2 ps (T15) | sign-off `slack`, `clocks`; `make bank-clock-report` | met |
| Clock-pin slew at most 60 ps at TT | partition worst 36.9 ps (B10); top worst 36.6 ps (T15) | sign-off `clocks` | met |
| Data slew within Liberty's 320 ps | partition none over (B10); top none over (T15) | sign-off `electrical` | met |
| SLVT at most 25% of cells | 0.41% of 387,706 cells (eight B10 partitions and the T15 top, routed) | `make vt-check` | met |
| Partition about 4:1 at 53% (outline 15,000 to 16,600 um2) | 249.7 x 63.7 um die (3.92:1), 15,911 um2, 57.1% used (B10) | sign-off `size`, `placement`; `make channel-check` | met |
| Partition signals M1 to M6, top to M7, M8 and M9 power | routed so; LVS passes at both levels, DRC passes for B10 (on the command's sample of windows) and for T15 | sign-off `routing`, `drc`, `lvs` | met |
| Top channels at most 12 um | six channels of 8.64 um in a 1061.0 x 158.8 um core (T15) | `make channel-check` | met |
| Static IR drop at most 3% per rail at 1.25 x full load | partition 0.207% (B10); top 1.545% (T15, fed at the bumps); sum at 1.25 x full load 2.190% | sign-off `ir`, `make ir-sum` | met |
| Idle power at most 15% of full load | 4.2% (6.09 of 144.78 mW of standard cells, TT, bench activity on the routed B10 and T15 netlists with extracted parasitics; SRAMs left out, estimates from a typical-only model); by level in `doc/plan.rst` | `make power-check` | met |
| Partial-load power at most 70% of full load | 60.4% (87.40 mW) | `make power-check` | met |
| No control output unknown after reset (four-state) | none on the RTL (CI); none on the routed B10 and T15 netlists | `make xcheck` | met |
| Row rate per child at least 0.9 (normalized to 16 lanes) | half-density bitmap 0.998 (499 rows per 1000 cycles); dense bitmap 0.716 (358) and half-density run-length 0.698 (349), known limits | bench `workload`, `dense`, `rle` | met for the workload's tiles |
| At most 8 cycles from store read to row | the child's assertion silent in every bench run, also on run-length words ending in byte 15 | bench, all runs | met on RTL |
| About 22,000 cells per partition, 14,000 at the top | 40,401 and 13,998 synthesized (the planned size, `doc/plan.rst`), 45,648 (B10) and 22,522 (T15) routed | sign-off `size` | met (at most 1.5 times the locked ceilings) |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition 26 of 30 and 18 of 20 (B10's run); top 27 of 30 and 18 of 20 (T15's run) | sign-off `mutants` | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | partition 99.7% and 99.6%; top 99.6% and 99.1% | sign-off `coverage` | met |
| Gate-level simulation | 22 of 22 at the partition; top 22 of 22 | sign-off `gatesim` | met |

## What is closed and what is open

Closed: the specification and review table (R1 to R15, including the review of the `LANES` = 8
change), the reference model and its cases, the RTL of both levels (frozen at commit 530d97a),
the self-checking testbench (eleven runs with per-kind row rates, mutants and coverage in CI),
constraints by mode and level, both levels signed off on one pair of runs (B10 and T15, SIGNOFF
PASS each in a whole run and in a release run, the top's `levels` check on B10's run), flat
timing of the pair in both modes at every corner, the pair built from the committed files on an
empty `build/`, the hand-off packing of the pair (`make handoff`, `make handoff-check`), the
integration notes and the PE-edge pin order with its check (`make pin-order-check`, which T15
passes), a clock report by branch and at the port registers (`make bank-clock-report`), the
power ratios and drop sum on the final pair, and release 1.0. `signoff/pending` is empty.

This round:

* the top's flavour ECO counts 20 ps more hold uncertainty at the 1,116 registers fed from data
  inputs (`TOP_ECO_PORT_HOLD`), so flat timing, which counts input budgets from the cluster's
  register of mean arrival, no longer misses `gbuf_tile_data[246]` at FF (-3.8 ps with T14);
* B10 and T15 were built from an empty `build/` on a new machine, signed off, and then run
  through `signoff run --release` at both levels; `make handoff` packed them (a first run from an
  empty hand-off folder stopped on the top's own views, which its input check wanted before
  writing them; fixed in `flow/handoff.mk`).

Open:

* the routing ECO stage (`make top-eco-route`, `make bank-eco-route`, `flow/lib/eco_route.tcl`)
  runs its repair, but its incremental detailed routing has not been seen to converge: 202 router
  violations on T9, and on T14 (hold only, 7 buffers) one violation through three iterations,
  after which OpenROAD stopped with a double free. The final stages do not read it; the flavour
  ECO mends the last picoseconds. It was not run on T15;
* the PE-edge pin order is offered to the PE-array owner and not yet confirmed.

Known weaknesses: the partition's mutant score sits at the bar (26 of 30), so one new survivor
after an RTL change fails CI; dense bitmap and run-length tiles stay below the goal's row rate,
held back by the child's two-word window and run-length read loop; no bench check of its own
measures the 8-cycle bound, because the grant is not seen at any port, so it rests on the
child's assertion, and the top draw's mutant 22, which loosens the run-length read rule by one
row, survives; the balancing step can only add delay, so branches that the tree builder made
late stay late (about 55 ps in B10); the power check's annotation share counts ports and
partition pins as well as cell outputs (105%), so it shows that activity reached the netlist, not
the exact share; synthesized cell counts move by up to about 1% between RTL edits that leave the
logic alone. The routed margins are thin: the partition's setup +4.2 ps at SS and hold +0.09 ps
at FF (B10), its hold at FF resting on nine flavour swaps, the last a register; the top's hold
+2.9 ps at FF (T15); flat hold +0.1 ps at FF in func and +1.8 ps in shift. The top's flow did not
repeat itself from an empty `build/` at 12 threads: T15's tree and repairs differ slightly from
T14's on the same flow, RTL and views (16 against 15 split nets, 22,522 against 22,482 cells),
and where the two first part was not traced, whereas the partition at 8 threads repeated
exactly three times. The GDS files are written with a time stamp, so a rerun stage gives new
bytes for the same layout, and the top's `levels` check then wants the partition's sign-off run
again.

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
pinned at 8 threads and the top's at 12 (`BANK_THREADS`, `TOP_THREADS`). On the machine of the
final pair (15 cores, 47 GB), from an empty `build/`, the partition took 93 minutes from
synthesis to its views (detailed routing about 57 minutes, 18.6 GB peak in an earlier build), and
the top 50 minutes from synthesis to its flavour ECO (detailed routing 24 minutes, 14.8 GB peak).
The whole sign-off runs took 22 minutes for the partition (4 jobs) and 44 minutes for the top
(10 jobs, beside the own checks), most of it in DRC; flat timing about 25 minutes on 2 threads
and the power check about 40 minutes on 4, both beside the top's release run. From an empty
`build/`, `make layout`, the two sign-off runs and the own checks thus take about four hours.
The top's mutant proofs in CI take two Yosys
processes of 8 and 9 GB, so no more than two detailed routes should run beside them. CI passed 8
of 8 steps in 38 minutes at the last landing.
