# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Routed top of run T14: two rows of four partitions facing the spine band](runs/img/tenby_wsb_t14.png)

## Targets and results

The figures come from the final pair of runs, whose records are in `runs/`: partition run B10
and top run T14, both built from commit 1725b9f on a new machine from a fresh checkout with an
empty `build/` (`make bank-views`, then `make top-eco`). The RTL is that of commit 530d97a
(frozen), and the bench that of commit f6619c9. The rebuilt B10 repeats the earlier B10 exactly
(the same router counts, flavour swaps and views), and its whole sign-off run (commit 1725b9f,
`--record`) ended **SIGNOFF PASS**. T14 ran from synthesis on those views; its whole sign-off run
(commit 1725b9f with T13's clock-pin row taken out of `signoff/pending`, `--record`) ended
**SIGNOFF PASS**, `levels` among its 29 checks. Flat timing of the pair misses hold by 3.8 ps at
FF in func on one global-buffer input and passes everywhere else; that miss is in
`signoff/pending`. The own checks, the power ratios and the drop sum ran on the netlists and
parasitics of those two sign-off runs (commit 9c83b0f, whose one change is an ECO option that
is off).

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition +4.2 ps at SS (B10); top +21.4 ps at SS (T14), met at every corner and mode; flat timing of T14 on B10 +4.2 ps at SS | sign-off B10 and T14, `make flat-timing` | met |
| Fabric clock 4.0 ns, asynchronous | no `ahb_hclk` path among the misses; its insertion is 112 ps at SS | sign-off T14 | met |
| Hold 10 ps, at every corner | partition +0.09 ps at FF (B10); top +0.7 ps at FF, +10.4 ps at TT, +18.3 ps at SS (T14); flat timing +18.3 and +7.7 ps at SS and TT in func and +29.6, +17.3 and +6.8 ps in shift, but -3.8 ps at FF in func on `gbuf_tile_data[246]`, since flat timing counts input budgets from a register clocked 4.9 ps before the top's reference | sign-off B10 and T14, `make flat-timing` | met at each level, flat open at FF in func |
| Scan shift 10 ns, full scan | all 5,726 partition flops and 3,755 top flops are scan flops; both partition chains shift clean on the routed B10 netlist (Icarus); all 19 chains of the cluster shift clean on the routed T14 and B10 netlists (Verilator, from all zeros, all ones and a random start); shift timing met at each level and flat | `make scan-check`, sign-off (shift mode) | met |
| Port budgets (spine 700 ps, PE 470 ps, shift 2.0 ns) | partition met, every port register within 33.0 ps of the mean at SS (window 58.8 ps; B10); top met, port skew 18.1 ps (T14) | sign-off `slack`, `clocks`; `make bank-clock-report` | met |
| Clock-pin slew at most 60 ps at TT | partition worst 36.9 ps (B10); top worst 30.2 ps (T14; T13 had one pin at 86.6 ps) | sign-off `clocks` | met |
| Data slew within Liberty's 320 ps | partition none over (B10); top none over (T14) | sign-off `electrical` | met |
| SLVT at most 25% of cells | 0.41% of 387,666 cells (eight B10 partitions and the T14 top, routed) | `make vt-check` | met |
| Partition about 4:1 at 53% (outline 15,000 to 16,600 um2) | 249.7 x 63.7 um die (3.92:1), 15,911 um2, 57.1% used (B10) | sign-off `size`, `placement`; `make channel-check` | met |
| Partition signals M1 to M6, top to M7, M8 and M9 power | routed so; LVS passes at both levels, DRC passes for B10 (on the command's sample of windows) and for T14 | sign-off `routing`, `drc`, `lvs` | met |
| Top channels at most 12 um | six channels of 8.64 um in a 1061.0 x 158.8 um core (T14) | `make channel-check` | met |
| Static IR drop at most 3% per rail at 1.25 x full load | partition 0.207% (B10); top 1.537% (T14, fed at the bumps); sum at 1.25 x full load 2.180% | sign-off `ir`, `make ir-sum` | met |
| Idle power at most 15% of full load | 4.2% (6.13 of 144.80 mW of standard cells, TT, bench activity on the routed B10 and T14 netlists with extracted parasitics; SRAMs left out, estimates from a typical-only model); by level in `doc/plan.rst` | `make power-check` | met |
| Partial-load power at most 70% of full load | 60.4% (87.42 mW) | `make power-check` | met |
| No control output unknown after reset (four-state) | none on the RTL (CI); none on the routed B10 and T14 netlists | `make xcheck` | met |
| Row rate per child at least 0.9 (normalized to 16 lanes) | half-density bitmap 0.998 (499 rows per 1000 cycles); dense bitmap 0.716 (358) and half-density run-length 0.698 (349), known limits | bench `workload`, `dense`, `rle` | met for the workload's tiles |
| At most 8 cycles from store read to row | the child's assertion silent in every bench run, also on run-length words ending in byte 15 | bench, all runs | met on RTL |
| About 22,000 cells per partition, 14,000 at the top | 40,401 and 13,998 synthesized (the planned size, `doc/plan.rst`), 45,648 (B10) and 22,482 (T14) routed | sign-off `size` | met (at most 1.5 times the locked ceilings) |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition 26 of 30 and 18 of 20 (B10's run); top 27 of 30 and 18 of 20 (T14's run) | sign-off `mutants` | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | partition 99.7% and 99.6%; top 99.6% and 99.1% | sign-off `coverage` | met |
| Gate-level simulation | 22 of 22 at the partition; top 22 of 22 | sign-off `gatesim` | met |

## What is closed and what is open

Closed: the specification and review table (R1 to R15, including the review of the `LANES` = 8
change), the reference model and its cases, the RTL of both levels (frozen at commit 530d97a),
the self-checking testbench (eleven runs with per-kind row rates, mutants and coverage in CI),
constraints by mode and level, both levels signed off on one pair of runs (B10 and T14, SIGNOFF
PASS each, the top's `levels` check on B10's run), the pair rebuilt from the committed files on
an empty `build/`, the hand-off packing (`make handoff`, `make handoff-check`), the integration
notes and the PE-edge pin order with its check (`make pin-order-check`, which T14 passes), a
clock report by branch and at the port registers (`make bank-clock-report`), and the power
ratios and drop sum on the final pair.

This round:

* the partition flow is again B10's (the top has its own copy of the balancing step), and B10
  was rebuilt from synthesis on a new machine: the same router counts, swaps, views and
  sign-off figures, SIGNOFF PASS;
* the top's balancing step now splits leaves that hold the tree builder's load cells, which
  took T13's one clock pin over (86.6 ps) to a worst of 30.2 ps in T14, and the top's hold
  repair at global route takes the partition inputs with 35 ps of uncertainty, since a partition
  view's hold arcs carry its clock latency without the 5% of on-chip variation; the PE credit
  inputs, which missed flat hold by up to 19.7 ps in T13, now pass in both modes;
* T14 signed off (SIGNOFF PASS), and the power ratios (4.2% and 60.4%) and the drop sum (2.180%)
  were measured on the final pair.

Open, each with its figure in `signoff/pending`:

* flat timing: hold -3.8 ps at FF in func on `gbuf_tile_data[246]` into
  `u_ingress.u_tile.out_data[246]`. The top meets it by 0.6 ps, and flat timing counts the input
  budgets from the cluster's register of mean arrival, which the top's tree clocks 4.9 ps before
  the top's own reference at FF. The flavour ECO's new option, a hold uncertainty of 20 ps at the
  registers fed from data inputs, took it to +0.1 ps in a trial on T14's netlist; it is off in the
  flow until a top run with it is signed off;
* the routing ECO stage (`make top-eco-route`, `make bank-eco-route`, `flow/lib/eco_route.tcl`)
  runs its repair, but its incremental detailed routing has not converged: 202 router violations
  on T9, and on T14 (hold only, 7 buffers) one violation through three iterations, after which
  OpenROAD stopped with a double free. The final stages do not read it; the flavour ECO mends the
  last picoseconds;
* the hand-off folders were not packed from B10 and T14: `make handoff` refuses databases newer
  than their sign-off run, and the ECO stages were rerun after the sign-off runs (same ODB,
  netlist and views, new GDS bytes), so both levels need their sign-off run again first;
* release 1.0 is not made. `signoff run --release` was started at both levels while the ECO
  stages were being rerun to show that the new option changes nothing when off; the rerun wrote
  the partition's GDS again with new bytes (same ODB, netlist and views), so those two runs read
  changing files and gave no verdict that stands. They, and the partition's sign-off on the GDS
  now in `build/`, are to be run again before the tag.

Known weaknesses: the partition's mutant score sits at the bar (26 of 30), so one new survivor
after an RTL change fails CI; dense bitmap and run-length tiles stay below the goal's row rate,
held back by the child's two-word window and run-length read loop; no bench check of its own
measures the 8-cycle bound, because the grant is not seen at any port, so it rests on the
child's assertion, and the top draw's mutant 22, which loosens the run-length read rule by one
row, survives; the balancing step can only add delay, so branches that the tree builder made
late stay late (about 55 ps in B10); the power check's annotation share counts ports and
partition pins as well as cell outputs (105%), so it shows that activity reached the netlist, not
the exact share; synthesized cell counts move by up to about 1% between RTL edits that leave the
logic alone. The partition's routed margins are thin (setup +4.2 ps at SS, hold +0.09 ps at FF in
B10's sign-off run), and its hold at FF rests on nine flavour swaps, the last a register. The
top's hold at FF is as thin (+0.7 ps in T14), and 110 of its register inputs meet hold at FF by
less than 10 ps. The GDS files are written with a time stamp, so a rerun stage gives new bytes
for the same layout, and the top's `levels` check then wants the partition's sign-off run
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
pinned at 8 threads, as B10 was run, and the top's at 12, as T13 and T14 were. On the machine of
the final pair (15 cores, 47 GB), the partition took 85 minutes from synthesis to its views on 8
threads (detailed routing 57 minutes, 18.6 GB peak), and the top about an hour from synthesis to
its flavour ECO on 12 threads (detailed routing 21 minutes, 15.3 GB peak); an earlier machine
took about three times as long. Whole sign-off runs took 19 minutes for the partition (4 jobs)
and 32 minutes for the top (10 jobs), most of it in DRC; flat timing about 15 minutes on 2
threads and the power check about 30 minutes. From an empty `build/`, `make layout` and the two
sign-off runs thus take about three hours. The top's mutant proofs in CI take two Yosys
processes of 8 and 9 GB, so no more than two detailed routes should run beside them. CI passed 8
of 8 steps in 38 minutes at the last landing.
