# tenby-wsb

tenby-wsb is the compressed-weight staging cluster of an inference accelerator, on ASAP7 at
850 MHz. It takes weight tiles compressed as a bitmap or as zero-run-length pairs from the global
buffer over a 256-bit stream, stores each tile in one of eight partitions (`wsb_bank`, four
256 x 64 SRAMs each, hardened once and placed eight times), and expands it into 16-byte rows that
sixteen child decompressors write into the register files of their PE rows. The top
(`tenby_wsb`) holds the descriptor queue, the dispatcher, the four-stage distribution spine and a
32-bit AHB-Lite register port on the fabric clock. The specification is in `doc/` (start with
`doc/plan.rst` and `doc/interface.rst`).

![Routed top of run T13: two rows of four partitions facing the spine band](runs/img/tenby_wsb_t13.png)

## Targets and results

The figures come from the final pair of runs, whose records are in `runs/`: partition run B10
and top run T13. The RTL is that of commit 530d97a (frozen), and the bench that of commit
f6619c9. B10 was placed, routed and finished with the flow of commit 53c59e6, with the flavour
ECO and view scripts of commit 2de9eaa; its whole sign-off run from commit 44e7e21 ended
**SIGNOFF PASS**. T13 ran from synthesis with the flow of commit 2de9eaa on B10's views and
GDS; its whole sign-off run from commit 74ef1cd ended SIGNOFF FAIL on `clocks` alone (one clock pin at 86.6 ps at TT against 60), with the other 28 checks passed, `levels`, DRC and LVS among them; with that pin's row in `signoff/pending`, a second whole run (commit 020d21f, `--record`) ended SIGNOFF OPEN, with `clocks` open and the other 28 checks passed. Flat timing of the pair misses hold at FF (and at TT in shift) on four PE credit inputs. Own checks on the pair (scan shift, four-state, SLVT share, channels, pin
order, flat timing) ran from commit 74ef1cd on the netlists of those sign-off runs. The power
ratios and the drop sum are still those of B9 and T9 (see below). Every miss is in
`signoff/pending`.

| Target (the specification's) | Measured | Source | Status |
|---|---|---|---|
| Core clock 1176 ps at SS, 35 ps setup uncertainty, 5% OCV | partition +4.2 ps at SS (B10); top +22.4 ps at SS (T13), met at every corner and mode; flat timing of T13 on B10 +4.2 ps at SS | sign-off B10 and T13 | met |
| Fabric clock 4.0 ns, asynchronous | no `ahb_hclk` path among the misses; its insertion is 111 ps at SS | sign-off T13 | met |
| Hold 10 ps, at every corner | partition +0.09 ps at FF (B10); top +1.7 ps at FF, +9.4 ps at TT, +19.6 ps at SS (T13); flat timing misses by 8.3 ps at FF in func, and by 4.3 (TT) and 19.7 ps (FF) in shift, from `pe_row_credit` inputs into the partition's late free-running credit registers | sign-off B10 and T13 | met at each level, flat open |
| Scan shift 10 ns, full scan | all 5,726 partition flops and 3,755 top flops are scan flops; both partition chains shift clean on the routed B10 netlist (Icarus); all 19 chains of the cluster shift clean on the routed T13 and B10 netlists (Verilator, from all zeros, all ones and a random start); shift timing met at each level | `make scan-check`, sign-off (shift mode) | met |
| Port budgets (spine 700 ps, PE 470 ps, shift 2.0 ns) | partition met, every port register within 33.0 ps of the mean at SS (window 58.8 ps; B10); top met, port skew 31.5 ps (T13) | sign-off `slack`, `clocks`; `make bank-clock-report` | met |
| Clock-pin slew at most 60 ps at TT | partition worst 36.9 ps (B10; B9 had 48 pins over); top one pin at 86.6 ps (`u_ingress.u_tile.out_data[143]`, T13), on a 101 um leaf on M2 that a load inverter kept the balancing step from splitting | sign-off `clocks` | partition met, top open |
| Data slew within Liberty's 320 ps | partition none over (B10); top none over (T13; T11 had 7) | sign-off `electrical` | met |
| SLVT at most 25% of cells | 0.40% of 387,757 cells (eight B10 partitions and the T13 top, routed) | `make vt-check` | met |
| Partition about 4:1 at 53% (outline 15,000 to 16,600 um2) | 249.7 x 63.7 um die (3.92:1), 15,911 um2, 57.1% used (B10) | sign-off `size`, `placement` | met |
| Partition signals M1 to M6, top to M7, M8 and M9 power | routed so; LVS passes at both levels, DRC passes for B10 (on the command's sample of 36 of 175 windows) and for T13 | sign-off `routing`, `drc`, `lvs` | met |
| Top channels at most 12 um | six channels of 8.64 um in a 1063.2 x 160.9 um die (T13) | `make channel-check` | met |
| Static IR drop at most 3% per rail at 1.25 x full load | partition 0.21% (B10); top 1.59% (T13, fed at the bumps); sum at 1.25 x full load 1.94% (B8 and T5, not recomputed on the final pair) | sign-off `ir`, `make ir-sum` | met per level; sum not redone |
| Idle power at most 15% of full load | 4.0% (5.68 of 142.86 mW of standard cells, TT, bench activity on the routed B9 and T9 netlists with extracted parasitics; SRAMs left out, estimates from a typical-only model); by level in `doc/plan.rst`; not run on B10 and T13 | `make power-check` | met on B9 and T9 |
| Partial-load power at most 70% of full load | 59.5% (84.94 mW), with the new partial run, in which the running children keep their lane rate; not run on B10 and T13 | `make power-check` | met on B9 and T9 |
| No control output unknown after reset (four-state) | none on the RTL (CI); none on the routed B10 and T13 netlists | `make xcheck` | met |
| Row rate per child at least 0.9 (normalized to 16 lanes) | half-density bitmap 0.998 (499 rows per 1000 cycles); dense bitmap 0.716 (358) and half-density run-length 0.698 (349), known limits | bench `workload`, `dense`, `rle` | met for the workload's tiles |
| At most 8 cycles from store read to row | the child's assertion silent in every bench run, also on run-length words ending in byte 15 | bench, all runs | met on RTL |
| About 22,000 cells per partition, 14,000 at the top | 40,401 and 14,006 synthesized (the planned size, `doc/plan.rst`), 45,648 (B10) and 22,573 (T13) routed | sign-off `size` | met (at most 1.5 times the locked ceilings) |
| Testbench: mutants (85% of 30, 70% of 20 control) | partition 26 of 30 and 18 of 20 (B10's run); top 27 of 30 and 18 of 20 (T13's run) | sign-off `mutants` | met, partition at the bar |
| Testbench: coverage 90% of lines and branches | partition 99.7% and 99.6%; top 99.6% and 99.1% | sign-off `coverage` | met |
| Gate-level simulation | 22 of 22 at the partition; top 22 of 22 | sign-off `gatesim` | met |

## What is closed and what is open

Closed: the specification and review table (R1 to R15, including the review of the `LANES` = 8
change), the reference model and its cases, the RTL of both levels (frozen at commit 530d97a),
the self-checking testbench (eleven runs with per-kind row rates, mutants and coverage in CI),
constraints by mode and level, the partition signed off (B10, SIGNOFF PASS), both levels routed
to GDS and run whole through the sign-off command, the hand-off packing (`make handoff`,
`make handoff-check`), the integration notes and the PE-edge pin order with its check (`make
pin-order-check`, which T13 passes), a clock report by branch and at the port registers (`make
bank-clock-report`), and the power ratios by level on routed netlists with the new partial-load
run.

This round:

* the partition's balanced tree (B10) was finished and signed off: no clock pin over 60 ps
  (worst 36.9 ps at TT; B9 had 48) and every port register inside the 58.8 ps window at every
  corner (B9 had 131 outside at SS), with setup +4.2 ps at SS and hold +0.09 ps at FF;
* the flavour ECO (`flow/lib/vt_swap.tcl`) now finds SRAM and partition inputs and registers,
  tries each hold swap and keeps it only if setup keeps 10 ps, which took B10's SRAM write-data
  hold from -4.2 to +0.1 ps;
* the routed views and the routed stage reports were timed without wire parasitics
  (`extract_parasitics` gives the timer nothing), so B9's and B10's first views under-stated the
  partition's clock insertion by about 120 ps at SS; they now read the extraction back from a
  SPEF, and the top T13 was balanced on the corrected views;
* at the top, slew is repaired at global route to 25% under the limit and the 144 registers fed
  straight from partition outputs are repaired for hold with 30 ps of uncertainty; T13's
  sign-off run has no data-slew pin over and no hold miss, where T11 had 7 and 6.

Open, each with its figure in `signoff/pending`:

* top: one clock pin over 60 ps at TT (86.6 ps, T13). The leaf into it runs 101 um on M2 and
  was not split, since the balancing step splits only nets whose sinks are all registers or
  clock gates, and the tree builder had hung a load inverter on it. The fix (let the step pass
  over load cells) needs a new tree, so a new top run and sign-off;
* flat timing: hold at FF in func (-8.3 ps) and at TT and FF in shift (-4.3 and -19.7 ps) on
  PE credit inputs into the partition's free-running credit registers, which its tree clocks
  about 94 ps after the register that the input budgets count from; each level meets its own
  budgets, so the fix is in the partition's tree or in the credit input's budget;
* the routing ECO stage (`make top-eco-route`, `make bank-eco-route`, `flow/lib/eco_route.tcl`)
  runs its repair, but its incremental detailed routing did not converge on T9 (202 router
  violations after its full pass, with shorts among them), so the final stages do not read it;
  T13 needed no buffer after routing, only the flavour ECO;
* `make` from this commit does not rebuild B10: the partition's flow shares the balancing step
  with the top, whose later version (nets into clock gates split too) overflows the partition's
  global routing (run B11), and the synthesis script has changed since 53c59e6; a rebuild of the
  pair from a fresh clone (release 1.0) has not been run;
* power ratios, the drop sum and the hand-off views are still those of earlier runs (B9 and
  T9, B8 and T5, B9 and T6): `make power-check` was started on B10 and T13 at the end of this round and has no figures here;
* release 1.0 is not made, since the top is not signed off.

Known weaknesses: the partition's mutant score sits at the bar (26 of 30), so one new survivor
after an RTL change fails CI; dense bitmap and run-length tiles stay below the goal's row rate,
held back by the child's two-word window and run-length read loop; no bench check of its own
measures the 8-cycle bound, because the grant is not seen at any port, so it rests on the
child's assertion, and the top draw's mutant 22, which loosens the run-length read rule by one
row, survives; the balancing step can only add delay, so branches that the tree builder made
late stay late (about 55 ps in B10); the power check's annotation share counts ports and
partition pins as well as cell outputs (106%), so it shows that activity reached the netlist, not
the exact share; synthesized cell counts move by up to about 1% between RTL edits that leave the
logic alone. The partition's routed margins are thin (setup +4.2 ps at SS, hold +0.09 ps at FF in
B10's sign-off run), and its hold at FF rests on nine flavour swaps, the last a register. The
views of B10 were written from a checkout of 53c59e6 with later view and ECO scripts, as its
record says.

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
pinned at 8 threads, as B10 was run, and the top's at 12, as T13 was (T9 and T11 ran at 7). On 8
threads the partition took about 1.5 hours to GDS in B8 (detailed routing 46 minutes) and its
detailed routing 2 h 32 min in B10; the top took about 1 h 45 min from synthesis to its flavour
ECO in T13, 59 minutes of it in detailed routing on 12 threads. The partition's detailed routing
peaks at about 18.5 GB and the top's at about 15 GB, and the top's mutant proofs in CI take two
Yosys processes of 8 and 9 GB, so on a 47 GB machine no more than the two detailed routes should
run side by side (B10's was killed for memory twice). A whole sign-off run took about 30 minutes for the partition (B10, 6 jobs) and 60 minutes for the top
(T13, 13 jobs), most of it in DRC. A trial of CI in a clean clone with an empty HOME (commit
6732a22), run at low priority beside two detailed routes, passed 7 of its 8 steps in 85 minutes;
the eighth, the top's function step, was stopped for memory and passed when run again alone in
the same clone (its mutants took 22 minutes). CI passed 8 of 8 in 46 minutes at commit f6619c9
and took about 25 minutes alone in an earlier trial; the last landing's CI took 38 minutes.
