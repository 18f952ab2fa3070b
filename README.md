# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Routed top of run T11: two rows of four partitions facing the spine band](runs/img/tenby_wsb_t11.png)

## Targets and results

Neither level is signed off. The figures come from the runs named in the table, whose records
are in `runs/`. The RTL is that of commit 530d97a (frozen), and the bench that of commit
f6619c9. The signed-off-style figures of the partition come from run B9 (flow of commit a77c48f,
with its flavour ECO) and its whole sign-off run, and those of the top from run T9 (flow of
commit 7345d55, on B9's views) and its whole sign-off run from commit 906644d, which ended
SIGNOFF FAIL on slack, clocks, electrical and levels, with DRC, LVS and mutants passed. This round the top was run again as T11 (placed with the flow of commit d08dd03, its
tree, global and detailed routing from b919c85, its final and flavour ECO stages from 077c1c2),
on the views of partition run B10's global route: it is routed, its hold misses on the
spine are gone, and it has not been through sign-off. B10 (flow of commit 53c59e6) is the
partition of the final pair; its detailed routing was killed for memory twice, and the third
routed clean (0 violations, 2 h 32 min on 8 threads), but B10 has not yet been through its final
stage and sign-off. The power ratios come from B9 and T9 with the new
partial-load run. Every miss is in `signoff/pending`.

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition setup +3.1 ps; top +33.8 ps at SS and met at every corner and mode; flat timing of T9 on B9 +3.1 ps at SS in func | sign-off B9 and T9, `make flat-timing` | met |
| Fabric clock 4.0 ns, asynchronous | no `ahb_hclk` path among the misses | sign-off T9 | met |
| Hold 10 ps, at every corner | partition +0.1 ps (B9); top (T9) -18.1 ps (SS), -32.9 ps (TT) and -43.4 ps (FF) on 2 to 9 spine paths from column 0 to column 1, and -3.2 ps at FF on 3 partition scan outputs; T11 routed, on B10's global-route views: +23.1 ps at SS, -3.2 ps at FF on a partition scan output | sign-off B9 and T9; the flavour ECO's reading for T11 | partition met, top open |
| Scan shift 10 ns, full scan | all 5,726 partition flops and 3,755 top flops are scan flops; both partition chains shift clean on the routed B9 netlist (Icarus), and all 19 chains of the cluster on the routed T9 and B9 netlists (Verilator, from all zeros, all ones and a random start); shift timing met except hold on the same spine paths as in func | `make scan-check`, sign-off | met in simulation |
| Port budgets (spine 700 ps, PE 470 ps, shift 2.0 ns) | met at both levels; port registers within 58.8 ps of the mean at the top (T9); at the partition 131 of 576 outside at SS and 8 at TT (B9), none at SS or FF on B10's global route | sign-off `slack`, `clocks`; `flow/lib/clock_report.tcl` for B10 | partition open |
| Clock-pin slew at most 60 ps at TT | partition 48 pins over (B9, worst 206 ps), 2 on B10's global route (87 ps); top 1 pin (137.5 ps at `u_spine.stage_rst_n[3]`, T9), none on T11's global route | sign-off `clocks`; B10 and T11 from their global routes | open |
| Data slew within Liberty's 320 ps | partition none over; top 35 pins at SS in T9 (worst 566 ps, the SE pins of cloned clock gates on `scan_en`), 7 in routed T11 after its flavour ECO (drivers already SLVT) | sign-off `electrical`; the flavour ECO for T11 | partition met, top open |
| SLVT at most 25% of cells | 0.72% of 388,417 cells (eight B9 partitions and the T11 top, routed) | `make vt-check` | met |
| Partition about 4:1 at 53% (outline 15,000 to 16,600 um2) | 249.7 x 63.2 um core (3.95:1), 57.1% routed; die 15,911 um2 | `make channel-check` (B9 and T9); die from B9's outline (its sign-off run predates the outline goal) | met |
| Partition signals M1 to M6, top to M7, M8 and M9 power | routed so; the traced LVS passes at both levels (B9, T9), DRC passes for T9 and, on the command's sample, for B9 | sign-off `routing`, `drc`, `lvs` | met |
| Top channels at most 12 um | six channels of 8.64 um in a 1063.2 x 160.9 um die | `make channel-check` | met |
| Static IR drop at most 3% per rail at 1.25 x full load | partition VDD 0.20%, VSS 0.20% (B9); top VDD 1.46%, VSS 1.17% (T9, fed at the bumps); sum at 1.25 x full load 1.94% (B8 and T5, not recomputed on T9) | sign-off `ir`, `make ir-sum` | met |
| Idle power at most 15% of full load | 4.0% (5.68 of 142.86 mW of standard cells, TT, bench activity on the routed B9 and T9 netlists with extracted parasitics; SRAMs left out, estimates from a typical-only model); by level in `doc/plan.rst` | `make power-check` | met on B9 and T9 |
| Partial-load power at most 70% of full load | 59.5% (84.94 mW), with the new partial run, in which the running children keep their lane rate | `make power-check` | met on B9 and T9 |
| No control output unknown after reset (four-state) | none on the RTL (CI) and none on the routed B9 and T9 netlists | `make xcheck` | met |
| Row rate per child at least 0.9 (normalized to 16 lanes) | half-density bitmap 0.998 (499 rows per 1000 cycles); dense bitmap 0.716 (358) and half-density run-length 0.698 (349), known limits | bench `workload`, `dense`, `rle` | met for the workload's tiles |
| At most 8 cycles from store read to row | the child's assertion silent in every bench run, also on run-length words ending in byte 15 | bench, all runs | met on RTL |
| About 22,000 cells per partition, 14,000 at the top | 40,405 and 14,006 synthesized (the planned size, `doc/plan.rst`), 45,750 (B9) and 22,417 (T11) routed | sign-off `size` | met (at most 1.5 times the locked ceilings) |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition 26 of 30 and 18 of 20, top 27 of 30 and 18 of 20 | sign-off `mutants` (in CI) | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | top 99.6% and 99.1%, partition 99.7% and 99.6% | sign-off `coverage` (in CI) | met |
| Gate-level simulation | 22 of 22 at each level | sign-off `gatesim` | met |

## What is closed and what is open

Closed: the specification and review table (R1 to R15, including the review of the `LANES` = 8
change), the reference model and its cases, the RTL of both levels (frozen at commit 530d97a),
the self-checking testbench (eleven runs with per-kind row rates, mutants and coverage in CI),
constraints by mode and level, both levels routed to GDS and run whole through the sign-off
command, the hand-off packing (`make handoff`, `make handoff-check`), the integration notes and
the PE-edge pin order with its check (`make pin-order-check`, which T11 passes), a clock report
by branch and at the port registers (`make bank-clock-report`), and the power ratios by level
on routed netlists with the new partial-load run.

This round the top's trunk buffers, delay lines and group drivers are placed on free sites and
held FIRM, since in T9 the legalizer had moved a gate driver 86 um and clocked column 1 of the
spine 114 ps after column 0 at FF. T11 on that trunk needed 2,256 hold buffers where T9 took
about 6,000, and its routed hold at SS is +23.1 ps where T9 missed by 18.1 ps. The top also has
the partition's flavour ECO after its final stage now (`make top-eco`), which sign-off reads.

Open, each with its figure in `signoff/pending`:

* partition: B9's clock-slew and port-skew misses, which B10's tree clears at global route
  except for two clock pins into clock gates (87 ps at TT); B10 is routed and must go through its final
  stage, flavour ECO, views and sign-off. The later balancing step, which splits those nets too, overflows global routing by 126
  over the fourth SRAM (run B11), so `make` from this commit does not rebuild B10;
* top: T11 must be signed off on B10's routed views; on its routed database 3.2 ps of hold at FF
  on a partition scan output and 7 data-slew pins remain, which need buffers and so a routing
  change;
* the routing ECO stage (`make top-eco-route`, `make bank-eco-route`, `flow/lib/eco_route.tcl`)
  runs its repair, but its incremental detailed routing did not converge on T9 (202 router
  violations after its full pass, with shorts among them), so the final stages do not read it;
* flat timing (`make flat-timing`, T9 on B9): hold in func at SS -18.5 ps and at TT -32.7 ps on
  the spine path that T11 no longer misses, and on credit inputs into B9's late free-running
  registers; not run on T11;
* the drop sum and the scan shift were not run on T11.

Known weaknesses: the partition's mutant score sits at the bar (26 of 30), so one new survivor
after an RTL change fails CI; dense bitmap and run-length tiles stay below the goal's row rate,
held back by the child's two-word window and run-length read loop; no bench check of its own
measures the 8-cycle bound, because the grant is not seen at any port, so it rests on the
child's assertion, and the top draw's mutant 22, which loosens the run-length read rule by one
row, survives; the balancing step can only add delay, so branches that the tree builder made
late stay late (about 55 ps in B10); the power check's annotation share counts ports and
partition pins as well as cell outputs (106%), so it shows that activity reached the netlist, not
the exact share; synthesized cell counts move by up to about 1% between RTL edits that leave the
logic alone.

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
pinned at 8 threads, as B10 was run, and the top's at 7, as T9 and T11 were. On 8 threads the partition took about 1.5 hours to GDS in B8
(detailed routing 46 minutes) and 4.5 hours in B9 on a slower machine (detailed routing 2 h 38
min), and the top's detailed routing took 1 h 46 min in T11 on 7 threads beside the partition's.
The partition's detailed routing peaks at about 18.5 GB and the top's at about 14 GB, and the
top's mutant proofs in CI take two Yosys processes of 8 and 9 GB, so on a 47 GB machine no more
than the two detailed routes should run side by side (B10's was killed for memory twice). A whole sign-off run takes about 25 minutes for the partition and over
an hour for the top, most of it in DRC. A trial of CI in a clean clone with an empty HOME (commit
6732a22), run at low priority beside two detailed routes, passed 7 of its 8 steps in 85 minutes;
the eighth, the top's function step, was stopped for memory and passed when run again alone in
the same clone (its mutants took 22 minutes). CI passed 8 of 8 in 46 minutes at commit f6619c9
and took about 25 minutes alone in an earlier trial.
