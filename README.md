# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Placed top: two rows of four partitions facing the spine band (run T4)](runs/img/tenby_wsb_place.png)

## Targets and results

Figures come from the runs named in the table (records in `runs/`). The RTL is that of commit
530d97a, the bench and coverage figures come from commit 529503e, and runs B6 and T4 from the flow
scripts of commits 87f2296 and f68cb40. Nothing has been routed in detail yet, so no level is
signed off.

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition WNS -0.5 ps placed, +2.2 ps after its clock tree; top +5.5 ps placed, +4.7 ps after its clock tree | runs B5, B4, T4 | not routed |
| Fabric clock 4.0 ns, asynchronous | top met after its clock tree | run T4 | not routed |
| Scan shift 10 ns, full scan | 5,726 of 5,726 partition flops and 3,755 of 3,755 top flops are scan flops; both partition chains and all 19 top chains shift clean in simulation of unrouted netlists of the RTL before commit 7c1ea80 | `make bank-check`, `scripts/scan_check.py` | shift timing not run |
| Hold 10 ps, also at FF | met after the clock tree at both levels (top +9.0 ps at FF, with 2,108 hold cells) | runs B4, T4 | not routed |
| Port budgets (530, 470, 2000 ps) | early sign-off `sdc` and `constrained` pass at both levels | `make early` | placement only |
| SLVT at most 25% of cells | partition 0.0% placed (0.5% after the tree), top 0.0% placed | runs B5, B4, T4, `make vt-check` | not final |
| Partition about 4:1 at 53% | 249.7 x 63.2 um core (3.95:1), 52.8% | runs B5, B6, `make bank-check` | met at placement |
| Partition signal layers M1 to M6 | set in the flow; pins on M5 | `make bank-check` | not routed |
| Top channels at most 12 um, signals to M7, M8 and M9 power | six channels of 8.64 um in a 1063.2 x 160.9 um die | run T4, `make channel-check` | not routed |
| Row rate per child at least 0.9 (normalized to 16 lanes) | 0.998 (499 rows per 1000 cycles at LANES = 8) | bench `+test=workload` | met on RTL |
| At most 8 cycles from store read to row | assertion in the child silent in every bench run | bench, all runs | met on RTL |
| Idle power at most 15% of full load | 2.8% (standard cells, TT, bench activity on unrouted netlists of the RTL before commit 7c1ea80, no parasitics) | `scripts/power_check.py` | estimate, routed figure open |
| Partial-load power at most 70% of full load | 38.9% (same conditions) | `scripts/power_check.py` | estimate, routed figure open |
| Static IR drop 3% per rail at 1.25 x full load (0.4% partition, 2.0% top at full load) | not measured | | open |
| About 22,000 cells per partition, 14,000 at the top | 40,405 and 14,481 synthesized | `bank-synth`, `top-synth` | partition about twice the estimate, see `doc/plan.rst` |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition draw 26 of 30 and 16 of 20; top draw 27 of 30 and 18 of 20 | `make mutants` | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | 99.6% of lines, 99.1% of branches | `make function-top` | met |

## What is closed and what is open

Closed: the specification and review table, the reference model and its cases, the RTL of both
levels at full size, the self-checking testbench (eleven runs, all passing, with mutants and
coverage in CI), constraints by mode and level, and both levels placed at 850 MHz within 5% of the
period at SS. Both clock trees are built and meet setup and hold at the tree stage.

Open: the partition's timing at global route (run B6 routes with no overflow but is 66 ps short
of setup, and hold repair leaves -46 ps at FF, because the clock branches grow from the tree's
estimate), the top's placement on the partition views of run B6 (run T4 used the views written
before B6 moved the spine pins), detailed routing, GDS,
hand-off views and every routed sign-off check, the routed power and drop figures, and RTL
freeze. The power ratios above rest on unrouted netlists and are estimates. No check that the
sign-off command runs in CI fails today, so `signoff/pending` holds no row.

Known weaknesses: the partition's mutant score sits exactly at the bar (26 of 30), so one new
survivor after an RTL change fails CI; dense bitmap tiles run at 358 rows per 1000 cycles and
half-density run-length tiles at about 0.29 rows a cycle, both limited by the child's two-word
window and run-length word loop; the partition is about twice the planned cell count; most of the
top's 2,108 hold cells sit on the global buffer's data inputs, a result of the 1 ns insertion
delay; and CI takes about 27 minutes on 8 threads, above its 20-minute aim, because the top's
mutant draw alone takes 12.

## Tools

The sign-off command `signoff` (installed on the machine; only its SIGNOFF PASS signs a level off)
is required, with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. Nothing else is installed.

## Running

    make ci            # what CI runs (.ci/run): model tests, case check, bench and mutants, partition placement and checks, early checks
    make model-test    # reference model unit tests
    make bench         # the testbench on the RTL through the sign-off command
    make bank-place    # partition through placement (bank-cts, bank-grt, bank-views follow)
    make top-place     # top through placement on the partition's views

`build/` holds every result and is rebuilt from the committed files.
