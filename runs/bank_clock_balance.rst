B10: the partition's clock tree balanced after the tree builder
===============================================================

B10 runs the partition again from B9's placement with the flow of commit 53c59e6, which adds a
balancing step after the tree builder (``flow/lib/clock_balance.tcl``, sourced by
``flow/wsb_bank/clock.tcl`` ahead of timing repair). Everything before the tree is B9's.

Cause
-----

B9's whole sign-off run failed on clocks alone: 131 of 576 port registers outside the 58.8 ps
window at SS, and 48 clock pins over 60 ps at TT. Reading B9's tree database on the tree's own
estimate shows that the tree builder left it unbalanced before any routing::

   SS registers 5726: arrival 394.6 to 539.3 ps, mean 474.1
   beat_data[]                      256   410   430   447
   g_child[].u_child.pe_row_data[]  256   458   480   502

The spine's input registers (``beat_data``, behind one clock gate) were clocked about 50 ps
ahead of the PE output registers, and the free-running registers came last behind 18 delay
buffers that the builder had sized on its estimate. Routing then moved the groups by up to
37 ps more. The slow clock pins all sat on leaves whose sinks formed two groups up to 100 um
apart (``clknet_leaf_40_clk_regs``, 11 sinks over 106 x 8 um), whose wires global route lays on
M2 and M3.

Fix
---

The balancing step splits every leaf whose sinks span more than 40 um (half-perimeter) at the
widest gap into two drivers of the same cell, fed from the same net and each placed at the
middle of its sinks. It then takes the arrival that 80% of the registers reach as its target,
removes builder delay buffers that feed a late clock gate alone, and puts a BUFx4 ahead of each
gate branch, and then each leaf, whose mean arrival is more than 5 ps short of the target, one
per round, until none is. Its log in B10::

   clock_balance: 24 leaves split over 40 um
   clock_balance: after splitting: 5730 registers, arrival 394.6 to 539.3 ps, mean 474.1
   clock_balance: target 502.0 ps
   clock_balance: balanced: 5730 registers, arrival 496.2 to 560.4 ps, mean 511.9, 5% to 95% 498.8 to 527.5
   clock_balance: 200 delay cells

(The 5730 include the four SRAMs, which this version still counted as registers.)

At global route
---------------

Global route ended with no overflow (485,684 um of wire). The second repair ended at setup
+0.3 ps and hold +10.0 ps, and the stage report, which now reads the committed SDC after the
parasitics, gives setup +0.3 ps and hold +24.8 ps. ``flow/lib/clock_report.tcl`` on the global
route's estimate::

   SS registers 5726: arrival 502.7 to 612.9 ps, mean 536.2, skew 110.2 ps
   SS port registers 574: 514.5 to 562.6 ps, mean 535.0, worst 26.5 ps from the mean of every register (ret_gran[0]), 0 outside 58.8 ps
   FF port registers 574: 293.9 to 341.4 ps, mean 313.2, worst 29.2 ps from the mean of every register (beat_data[85]), 0 outside 58.8 ps

============================================  ================  ================
Figure                                        B9                B10
============================================  ================  ================
register arrival at SS after the tree (ps)    394.6 to 539.3    496.2 to 560.4
port registers outside 58.8 ps (SS)           131 (note)        0 (global route)
port registers outside 58.8 ps (FF)           0 (note)          0 (global route)
clock pins over 60 ps at TT (global route)    49                2
worst clock pin slew at TT, global route      225.4 ps          87.2 ps
hold buffers at the tree stage                2,974             3,022
overflow at global route                      0                 0
setup / hold after the second repair (ps)     +0.4 / +10.0      +0.3 / +10.0
============================================  ================  ================

B9's port figures are sign-off's on the routed partition. ``clock_report.tcl`` on the same
netlist and parasitics counts 195 outside at SS. Its mean is 477 ps against the command's
444 ps, a difference we have not traced, so its counts are a guide, not sign-off's figure.

The two remaining slow pins are on ``clknet_leaf_22_clk``, a net into five clock gates 79 um
apart, which the step does not split because its sinks are gates, not registers. A 264-register
branch (``_72793_``) still spreads from 503 to 613 ps, and two small branches come about 55 ps
after the mean, since the step can delay a branch but not advance one that the builder made late.
The hold buffers did not go down: most of them sit on the spine inputs, whose minimum delay counts
from the reference register with no common clock path credited (see the top's record of T7 to
T10).

Detailed routing
----------------

Detailed routing started from B10's global route on 8 threads and was killed by the kernel
(signal 9) after 2 h 46 min, 80% into its fourth iteration (21,333, 4,715 and 3,973 violations
after the first three, against B9's 20,991, 4,564 and 4,139). It peaked at 18.4 GB while the
top's detailed routing (13.8 GB) and a routing trial of the ECO stage ran beside it on the 47 GB
machine. B10 therefore has no routed figures, and the clock slew and port skew that its tree
gives after routing are not known. Two detailed routes at most should run side by side here.

A second detailed routing of B10, on 8 threads beside the top's run T11, repeated the first
exactly (21,333, 4,715 and 3,973 violations after the first three iterations, then 199 after the
fourth) and was killed for memory again 2 h 11 min in, at 18.5 GB, when a trial of CI on the same
machine ran the top's mutant proofs, two Yosys processes of 8 and 9 GB. A third, started at once with T11 and a few short checks beside it, routed
clean in 2 h 32 min on 8 threads (21,333, 4,715, 3,973, 199, 17, 12, 12 and 0 violations, 18.6 GB
peak).

Final stage, flavour ECO and sign-off
-------------------------------------

B10's final stage, flavour ECO and views ran from a checkout of 53c59e6 with
``flow/lib/vt_swap.tcl`` of commit 9229790 in place of its own, since the ECO of 53c59e6 made
OpenSTA abort on reading a path's properties (Path::prevArc), the fault that the top met too.
The routed partition came out of the final stage at -17.4 ps of setup at SS on two child
registers (``g_child[1].u_child.pe_row_data[104]``) and -4.2 ps of hold at FF on SRAM write
data, with four slew pins over. The flavour ECO first swapped the setup paths to SLVT and left
the hold miss alone: its hold pass looked only at register pins, so the SRAM's ``wd_in`` pins
were never found, and it swapped only cells with 50 ps of setup slack before the swap. It now
takes the inputs of SRAMs and partitions as endpoints too, tries each swap and keeps it only if
setup through the cell keeps 10 ps and the endpoint's hold got better, and tries the register
that launches the path last. Two faults turned up on the way: registers were looked up by the
timer's bare name, while the database keeps the netlist's escaped brackets, so no register was
ever found; and after a register's swap the timer's incremental worst slack read -1134.8 ps while
every path met, so timing is rebuilt after such a swap::

   ECO input  slow setup WNS   -17.4 ps TNS     -32.5 ps, hold WNS    30.0 ps
   ECO input  fast setup WNS   235.2 ps TNS       0.0 ps, hold WNS    -4.2 ps
   ECO input slew misses: 4
   ECO output slow setup WNS     4.2 ps TNS       0.0 ps, hold WNS    30.0 ps
   ECO output fast setup WNS   235.2 ps TNS       0.0 ps, hold WNS     0.1 ps
   ECO output slew misses: 0
   ECO: 41 cells swapped (32 to SLVT, 9 to RVT)

The last of the nine RVT swaps is the launching register ``u_intake.write_data[191]``, after its
hold buffer was already RVT and the inverter behind it had gone from -4.2 to -1.2 ps. The views
written after the ECO are byte for byte those written before its hold swaps, since the swapped
cells lie on no path to a port.

The first whole sign-off run of B10 (commit 9229790) passed every check but ``clocks``, which
failed only because the pending rows of B9's clock slew and port skew no longer covered any miss.
With the rows removed, the second whole run (commit 44e7e21, ``--record``) ended SIGNOFF PASS,
28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), with these
of its figures::

   setup_slack_func_SS_ns=0.004197  hold_slack_func_FF_ns=9e-05  hold_slack_func_TT_ns=0.0158
   clock_arrival_core_clk_func_SS_ns=0.4805  clock_skew_ns=0.09682  port_skew_ns=0.0321
   clock_slew_ps=36.936  ir_drop_pct=0.2067  power_mw=13.968 (macro_power_mw=8.8545)
   placed_cells=45648  utilisation_pct=57.12  drc_violations=0  router_violations=0
   mutants_percent=86.67  control_mutants_percent=90.0

No clock pin is over 60 ps (worst clock slew 36.9 ps), where B9 had 48, and every port register
is inside the 58.8 ps window at every corner, where B9 had 131 outside at SS. The setup and
hold margins are thin (4.2 ps at SS and 0.09 ps at FF). ``make bank-clock-report`` on the same routed netlist and parasitics::

   SS port registers 574: 495.0 to 548.5 ps, mean 517.2, worst 33.0 ps from the mean of every register, 0 outside 58.8 ps
   TT port registers 574: 359.5 to 407.9 ps, mean 381.3, worst 29.3 ps from the mean of every register, 0 outside 58.8 ps
   FF port registers 574: 283.4 to 330.8 ps, mean 304.9, worst 28.7 ps from the mean of every register, 0 outside 58.8 ps

The partition's insertion delay in the routed views is 366.5 ps at SS, against the 504.7 ps of
the global-route views that T11 was balanced on: the global-route estimate takes the platform's
clock wire resistance (51 ohm/um), about 2.7 times what extraction finds on M5 and M6.

B11: the later balancing step on the same placement
----------------------------------------------------

B11 ran the partition from synthesis with the flow of commit 22f7e56, whose balancing step has
the changes made for the top (SRAMs and partitions are not registers, a net that drives
registers and further clock nets is a branch, registers on such nets are delayed one at a time)
and now also splits nets into clock gates, which held B10's two slow pins. Synthesis gave the
same netlist, and the placement in the region below matches B10's cell for cell. The tree came
out as planned::

   clock_balance: 12 nets split over 40 um
   clock_balance: target 501.2 ps
   clock_balance: balanced: 5726 registers, arrival 495.1 to 539.6 ps, mean 510.1, 5% to 95% 498.2 to 525.9
   clock_balance: 140 delay cells

Global routing then failed with congestion (GRT-0116), both when placed on 7 threads and again
on 8, with the same figures each time::

   M4              347545        162573           46.78%             1 /  0 /  7
   M5              356970         50457           14.13%             0 /  1 /  7
   M6              259141         93680           36.15%             2 /  0 / 112
   Total          1734453        695344           40.09%             3 /  1 / 126

The eight overflowing cells lie between x = 194 and 208 um and y = 35 and 59 um, over the top
edge of the fourth SRAM, where B10 has the same cells and no overflow (B10 used more of M6 in
total, 99,009 tracks against 93,680). The nets through them are mostly signals, with a few
delay-line and leaf nets of the tree. We did not find why the new tree moves the router's
result there. One trial with the tree's nets allowed on M4 to M6 instead of M5 and M6 (the
rest of B11 unchanged) routed with no overflow but came out of the repair at global route with
setup at -67.3 ps, which is what ``flow/wsb_bank/grt.tcl`` warns of: from M4 down a clock net
has to go round the SRAMs. B10, whose global route is clean, is routed as
the partition of the final pair instead, with the flow of its own commit (53c59e6). The top's
run T11 uses B10's views, so the pair is consistent, but ``make`` from a later commit builds the
partition with the later balancing step and meets this overflow.

B10 rebuilt from an empty build folder
--------------------------------------

The pair was built again on a new machine of the same kind, from a fresh checkout with an
empty ``build/``, by ``make bank-views`` (8 threads) from commit 1725b9f, whose partition flow
is that of B10: ``flow/lib/clock_balance.tcl`` is again the version of commit 53c59e6 (the top
now has its own copy, ``flow/tenby_wsb/clock_balance.tcl``), and the synthesis script gives a
netlist equal to B10's. The run took 85 minutes from synthesis to views, 57 of them in detailed
routing (18.6 GB peak). It repeated B10 exactly: global route ended at setup +0.29 ps and hold
+10.0 ps, detailed routing went through the same counts (21,333, 4,715, 3,973, 199, 17, 12, 12
and 0 violations), the flavour ECO swapped the same 41 cells with the same figures as above
(setup +4.2 ps at SS, hold +0.1 ps at FF), and the views give the same mean register arrivals
(489.3, 363.1 and 291.6 ps at SS, TT and FF). Its whole sign-off run (commit 1725b9f,
``--record``, 4 jobs, 19 minutes) ended SIGNOFF PASS, 28 checks passed, with the figures of
B10's earlier run (setup +4.197 ps at SS, hold +0.09 ps at FF, 45,648 cells, 0 DRC
violations). B10 is therefore reproducible from the committed files, and its earlier
mixed-commit history no longer matters for the views that the top reads.

B10 built a second time, and its release run
--------------------------------------------

The machine was replaced again, and B10 was built a third time from an empty ``build/`` by
``make bank-views BANK_THREADS=8`` (commit 8b6aeb6, whose partition flow is that of commit
1725b9f), from 17:53 to 19:26 by the machine's clock, 93 minutes from synthesis to views. It
repeated B10 again: the same router counts (21,333 and 4,715 violations after the first two
passes, 0 at the end), the same views (mean register arrival 489.3, 363.1 and 291.6 ps at SS, TT
and FF). The release run of the sign-off command on it (``signoff run signoff/wsb_bank.toml
--release``, commit 8b6aeb6, 4 jobs beside the top's flow, 22 minutes) ended **SIGNOFF PASS**,
29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable), and its
``record`` check found all 25 main figures within 2% of B10's record::

   setup_slack_ns=0.004197 hold_slack_ns=9e-05 synth_cells=40401 die_area_um2=15911
   cell_area_um2=6128.7 wire_length_um=4.0798e+05 power_mw=13.968 timed_endpoints=24316

A first attempt gave ``--release`` and ``--record`` together, which the command refuses (SIGNOFF
ERROR: a release compares its figures with the record, so the record is written in a run of
its own).
