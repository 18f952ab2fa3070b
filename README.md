# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Routed top: two rows of four partitions facing the spine band (run T5)](runs/img/tenby_wsb_final.png)

![Routed partition: four SRAMs on the spine edge in two mirrored pairs (run B9)](runs/img/wsb_bank_final.png)

## Targets and results

Figures come from the runs named in the table (records in `runs/`) and from the whole sign-off
runs of both levels recorded in `runs/signoff.csv`. The RTL is that of commit 530d97a (frozen)
and the bench that of commit 7c2e157 or later. The partition's figures come from run B9 (flow of
commit a77c48f, with its flavour ECO), whose whole sign-off run ended SIGNOFF FAIL on clocks and
on a stale pending row for data slew, which is now removed; with the rows brought up to date, its
open checks are clocks only. The top's figures come from run T5, which was placed and routed on
the views of the earlier partition run B8 (flow of commit cc28bc5) and signed off whole with
`--out build/signoff/tenby_wsb2`, SIGNOFF OPEN on slack, clocks, electrical and levels. The top's
run T6, on B9's views with the top flow of commit a77c48f, reached global route (no overflow,
setup -30.4 ps on 77 endpoints) and has no routed figures yet. The cluster-level own
checks (SLVT share, channels, drop sum, power ratios, flat timing and the four-state check on
netlists) read B8 and T5, and their netlists and parasitics came from an earlier, stopped
sign-off run of the same layouts. Every miss is in `signoff/pending`.

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition setup +3.1 ps (worst corner and mode); top -1.6 ps on one tile-data input path at SS | sign-off, B9 and T5 | partition met, top open by 1.6 ps |
| Fabric clock 4.0 ns, asynchronous | no `ahb_hclk` path among the misses at any corner or mode | sign-off, T5 | met |
| Hold 10 ps, at every corner | partition +0.1 ps (worst corner and mode); top -16.9 ps at FF on 20 tile-data input paths | sign-off, B9 and T5 | partition met, top open |
| Scan shift 10 ns, full scan | all 5,726 partition flops and 3,755 top flops are scan flops; both partition chains shift clean in simulation of the routed partition (Icarus, B8 and B9); the load and unload of the 19 top chains on the routed T5 netlists did not finish in Icarus (stopped after more than an hour) and has not been run since, so the top's chains are checked only on the placed netlists, where they passed; shift timing met except the same 20 tile-data inputs at FF (hold) | `make scan-check`, sign-off | partition met, top not run on the routed netlists |
| Port budgets (spine 700 ps, PE 470 ps, shift 2.0 ns) | budgets met at both levels; port registers within 5% of the period (58.8 ps) of their mean clock arrival at the top, but not at the partition, where 131 of 576 are outside at SS (worst 78.7 ps) and 8 at TT (59.2 ps) | sign-off `slack`, `clocks`, B9 and T5 | partition open |
| Clock-pin slew at most 60 ps at TT | partition 48 pins over (worst 206.0 ps), top 3 pins over (worst 100.7 ps) | sign-off `clocks`, B9 and T5 | open |
| Data slew within Liberty's 320 ps | partition none over; top 31 over (worst 610 ps, on the unbuffered `test_mode` and `scan_en`) | sign-off `electrical`, B9 and T5 | partition met, top open |
| SLVT at most 25% of cells | 0.71% of 389,834 cells (eight B8 partitions and the T5 top, routed); B9 partition alone 0.73% of 45,750 | `make vt-check` | met |
| Partition about 4:1 at 48 to 60% | 249.7 x 63.2 um core (3.95:1), 57.1% routed | `make channel-check` | met |
| Partition signals M1 to M6, top to M7, M8 and M9 power | routed so; DRC (on the command's sample of 36 of 175 windows) and the traced LVS pass at the partition, DRC (on 364 of the die's 1,819 windows, the command's sample for a top) and the traced LVS pass at the top | sign-off `routing`, `drc`, `lvs` | met |
| Top channels at most 12 um | six channels of 8.64 um in a 1063.2 x 160.9 um die | `make channel-check` | met |
| Static IR drop at most 3% per rail at 1.25 x full load (0.4% partition, 2.0% top at full load) | partition VDD 0.20%, VSS 0.20% (B9; B8 0.24% and 0.22%); top VDD 1.31%, VSS 1.10% (fed at the bumps); sum at 1.25 x full load 1.94% (B8 and T5, worst rail of each level) | sign-off `ir`, `make ir-sum` | met |
| Idle power at most 15% of full load | 3.3% (standard cells 4.66 mW against 140.8 mW at full load; TT, activity from the bench's runs on the routed netlists, extracted parasitics; the SRAMs, 4.1 and 77.5 mW, are estimates from a typical-only model and left out) | `make power-check` | met |
| Partial-load power at most 70% of full load | 37.9% (same conditions) | `make power-check` | met |
| No control output unknown after reset (four-state) | none on the RTL and none on the routed netlists | `make xcheck` | met |
| Row rate per child at least 0.9 (normalized to 16 lanes) | 0.998 (499 rows per 1000 cycles at LANES = 8) | bench `+test=workload` | met on RTL and gate level |
| At most 8 cycles from store read to row | assertion in the child silent in every bench run | bench, all runs | met on RTL |
| About 22,000 cells per partition, 14,000 at the top | 40,401 and about 14,000 synthesized, 45,750 (B9) and 23,362 routed | sign-off `size` | met (partition 36,990 counted, at most 66,000) |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition draw 26 of 30 and 16 of 20, top draw 27 of 30 and 18 of 20 | sign-off `mutants` (in CI) | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | top 99.6% of lines and 99.1% of branches, partition 99.7% and 99.6% | sign-off `coverage` (in CI) | met |
| Gate-level simulation (all runs, synthesized and final netlists) | 22 of 22 at each level | sign-off `gatesim` | met |

## What is closed and what is open

Closed: the specification and review table, the reference model and its cases, the RTL of both
levels (frozen at commit 530d97a), the self-checking testbench (eleven runs, all passing at RTL
and gate level, with mutants and coverage in CI), constraints by mode and level, and both levels
routed to GDS and run whole through the sign-off command in both modes. The partition (B9)
passes 25 checks, among them setup and hold at every corner and mode, data slew, DRC, the traced
LVS, its drop, power and gate-level simulation. The top (T5) passes 25 checks, among them DRC, the traced LVS, drop fed at
its bumps, power, crossings and gate-level simulation. The project's own checks on the routed
netlists pass for the four-state reset check, scan shift through both partition chains, SLVT
share, partition utilization and aspect, channel widths, the summed drop and the idle and partial
power ratios. The scan shift through the top's 19 chains on the routed netlists did not finish in
Icarus. `make scan-check` now runs the top in Verilator, which shifted the placed partition in 1.5
minutes against 14 in Icarus, and it has not yet been run on a routed top.

Open, each with its figure in `signoff/pending`:

* partition: 48 clock pins over the 60 ps slew limit at TT (worst 206 ps) on leaf nets that
  the global router lays on M2 and M3, and 131 port registers outside the port-skew window at SS
  (8 at TT);
* top: setup -1.6 ps and hold -16.9 ps at FF on tile-data input paths, 31 data-slew pins (mostly
  the unbuffered ``test_mode`` and ``scan_en`` nets), and 3 clock-slew pins at TT;
* flat timing across both levels (`make flat-timing`): setup -48.9 ps at SS on tile-data inputs, measured from the mean clock arrival of both levels' registers, hold -43.0 ps at FF from the partition scan inputs to each partition's first chain register, and hold -3.9 ps in shift at FF on a PE credit input.

The partition's ECO changes cell flavours only. A routing ECO, which the top's hold misses need,
has not been written. Neither level is signed off.

Known weaknesses: the partition's mutant score sits exactly at the bar (26 of 30), so one new
survivor after an RTL change fails CI; dense bitmap tiles run at 358 rows per 1000 cycles and
half-density run-length tiles at about 0.29 rows a cycle, both limited by the child's two-word
window and run-length word loop; the partition's clock
tree spreads from 297 to 497 ps at SS, its free-running registers last, on delay buffers that the
tree builder sized against its own estimate; the partition's leaf clock nets (those into
registers) are routed on the signal layers, mostly M2 and M3, because the global router keeps
only the clock nets that drive buffers and gates to the clock layers (run B9), and this is where
the clock-slew misses come from; up to the flow of commit cc28bc5 the repair at global route
aimed the port budgets at a reference register picked on placement parasitics (read again on
global-route parasitics in a trial of run B9 on the stock clock tree, the budgets showed setup
-121 ps and hold -42 ps that the repair had taken for met), and the flow's reports after detailed routing still read the SDC
written at global route; the flat-timing hold miss in func on the partition scan inputs is on
the scan flop's unconditional SI hold arc, which OpenSTA checks with ``scan_en`` at 0; and
synthesized cell counts move by up to about 1% between RTL edits that leave the logic alone,
because ABC maps the same logic differently once the netlist's automatic names change (no
assertion logic reaches either level's netlist).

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

`build/` holds every result and is rebuilt from the committed files. On 8 threads the partition
took about 1.5 hours to GDS in B8 (detailed routing 46 minutes) and 4.5 hours in B9 on a slower
machine (detailed routing 2 h 38 min), and the top about 1 hour in T5. A whole sign-off run takes
about 25 minutes for the partition and 40 for the top. CI took 41 and 50 minutes in two trials
beside a flow run, and about 25 alone.
