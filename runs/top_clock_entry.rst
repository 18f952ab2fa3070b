T7 to T10: the top's clock from the north edge
==============================================

Runs T7 to T10 place the top on the views of partition run B9 (the last routed partition) and
change only its clock. In T5 the clock entered on the west edge, the trunk took 18 BUFx16f
stages to the farthest tap, and the partition clock pins saw about 713 ps at SS. The partition
adds about 450 ps inside, so its registers were clocked about 1,180 ps after the clock port,
more than the whole period, and the top's own registers (1,027 ps) sat about 150 ps ahead of
them. Flat timing missed setup by 48.9 ps on tile-data inputs, and hold repair put 4,025 delay
cells into the top.

Changes
-------

* ``core_clk`` enters on the north edge at the mouth of the middle channel, straight above the
  point where the trunk splits (``flow/tenby_wsb/pins.tcl``).
* Trunk buffers stand at most 90 um apart instead of 60 um, which takes the trunk to the
  farthest tap from 18 stages to 6.
* The partition flow writes the mean clock arrival of its registers beside each view
  (``wsb_bank_SS.insertion``, 451.1 ps for B9 at SS), and after the tree builder the top's flow
  delays each early gate branch and leaf of its own until it reaches the mean arrival of the
  partition pins plus that figure (``flow/lib/clock_balance.tcl``, the same step as in the
  partition).
* From T8 on, the west band's registers, most of them in ``u_ingress``, form a group of their
  own on column 0's tap. In T9 their delay line walks from the tap to the band.

The tree at SS
--------------

============================================  ==========  ========  ========
Figure (SS, placement parasitics)             T5          T7        T9
============================================  ==========  ========  ========
partition clock pins (ps)                     about 713   326       327
top registers, 5% to 95% (ps)                 see note    774-798   774-805
target: pins plus partition mean (ps)         n/a         777       778
delay cells added by the balancing step       0           505       583
hold cells after the tree                     4,025       4,060     4,135
============================================  ==========  ========  ========

T5's figures are from its flat timing on routed parasitics (one ingress register at 1,027 ps),
the others from the tree step's own log.

Two earlier tries of T7 failed on faults of the balancing step. The first delayed column 0's
whole tree five times over, through a net that drives registers and tree buffers at once, and
was stopped. Such a net now counts as a branch. The second stopped in hold repair with the buffer
limit reached (RSZ-0060) and hold at -355 ps on ``u_bank5/pe_row_credit[0]``. The step had taken
the partitions for registers, since a hardened block's master counts as sequential, and had put
six delay cells ahead of each partition clock pin. It now counts neither partitions nor SRAMs.

Hold at FF
----------

The tree is balanced at SS, and at SS every register of the cluster now sits within about
30 ps of one time. The hold cells did not go down. In T7 the ingress registers, clocked from
column 0's tree 130 um away, were about 70 ps later than the input delay's reference register
at FF, because most of their clock was wire, whose delay hardly falls from SS to FF, while the
delay cells that balanced them at SS fall by almost half. T8 gave the west band its own run of
trunk buffers, which was wire again (77 ps late at FF). T9 lets the west band's delay line walk
there instead. T10 tried seven stages with the gates at the end of the line and leaves of 10
sinks in 30 um. It left 5% of the registers up to 90 ps past the target, which the balancing
step cannot take back, and its hold repair started from -126 ps against T9's -96 ps, so the
settings went back to T9's.

Reading T9's worst input paths at FF shows that most of the hold cells do not come from skew.
An input's minimum delay counts from the reference register's clock, and OpenSTA credits no
common path between that register's clock and the capturing register's, so the 5% derate on both
full clock paths (about 430 ps each at FF) costs about 45 ps on every input, on top of the
10 ps uncertainty::

                 0.0  430.7 ^ input external delay
   ...
                10.0  518.1   clock uncertainty
                 0.0  518.1   clock reconvergence pessimism

Inside the top, registers behind different clock gates share only the path to their gate
driver, and the scan links and skid-buffer paths between them are short. The fix that the
figures point to is less insertion delay below the points where branches part, which needs the
partition's own insertion delay (about 450 to 510 ps) to come down, since the top's registers
follow it. That was not tried in these runs.

T9 routed
---------

T9 went on to detailed routing on 7 threads (6,855, 547, 287, 8 and 0 violations, 1 h 56 min
beside the partition's detailed routing) and to its final database. Global route ended with
no overflow, and its stage report gave setup +11.0 ps and hold +6.7 ps at SS. On the routed
netlist with sign-off's parasitics the partition pins see 321 to 358 ps at SS (194 to 222 ps at
FF), and the top's gate groups 759 to 829 ps at SS, columns 2 and 3 about 40 ps later than the
rest.

Its whole sign-off run, made from a checkout of commit 906644d with ``--record``, was killed for
memory after its drop check, with DRC, LVS, mutants and the level checks still to run. The
second run ended SIGNOFF FAIL after about two hours (DRC alone took 1 h 56 min of check time and
passed, as did LVS and mutants), on slack, clocks and electrical below, and on ``levels``, since
the partition run B9 did not pass. It wrote its figures to ``runs/signoff.csv`` (setup
+33.8 ps, hold -43.4 ps). The checks that missed::

   FAIL  slack        22 of 31 items passed
         fail hold/func/FF: -0.043389 ns, u_spine.stage_valid[0][10]$_SDFFCE_PN0P_/QN to u_spine.stage_valid[1][2]$_SDFFCE_PN0P_/D; 9 of 9700 endpoints miss
         fail output_hold/func/FF: -0.003236 ns, u_bank5/scan_out[1] to scan_out[11]; 3 of 2312 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 35 pins over; worst clone_1__22380_/SE 0.5658 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 137.54 ps (at most 60), u_spine.stage_rst_n[3]$_DFF_P_/CLK; 1 of 3755 pins over

Setup is met at every corner and mode, where T5 missed by 1.6 ps and T6 by 30.4 ps at global
route, and the port registers pass the skew window. The data-slew pins are the SE inputs of
clock gates that timing repair cloned after placement. They hang on ``scan_en``, which case
analysis hides from the resizer, so the repair at global route now lifts the constants on
``scan_en`` and ``test_mode`` while it repairs their nets (not yet run). The hold misses are on
spine paths that routing moved after the flow's repair, which the routing ECO stage is meant to
mend.

Flat timing of T9 on B9 (``make flat-timing``, sign-off's netlists and parasitics of both
levels) meets setup in func at SS (+3.1 ps, against -48.9 ps for T5 on B8) and passes shift at
SS. In func it misses hold by 18.5, 32.7 and 42.9 ps at SS, TT and FF on the same spine path,
and by 14.0 ps at FF from ``pe_row_credit[13]`` to ``u_bank6/credit_return[1]``, one of B9's
late free-running registers. The hold misses from the partition scan inputs of T5 are gone.

T11: trunk buffers held in place
--------------------------------

T9's hold misses after routing come from clock skew between the spine's columns, not from the
routing of the data. On its sign-off parasitics at FF, column 0's stage registers are clocked at
426 ps and column 1's at 540 ps. Two things make up the 114 ps. The east half of the trunk is
58 ps slower than the west half to its tap (the same buffers and lengths, but about 5 fF more
on each run, which we take for coupling on M4), and column 1's gate driver stands 86 um from its
delay line::

   clock_delay_2_3        682.88    82.62  net clock_delay_2_3_net  sinks 3
   max_length11788        683.26    82.62  net net11787             sinks 1
   clock_gate_driver_2    597.24    82.89  net clock_gates_1        sinks 1

The trunk script placed every trunk buffer, delay cell and group driver where it belonged, but
left them PLACED, and the legalizer moved them out of the crowded spine band; the tree step then
buffered the long net it left. T11 puts each of these cells on the nearest free site of its row
and makes it FIRM, so the legalizer moves the logic instead (0 of 55 moved on T9's placement). The
balancing step also puts a repeater half way on a clock net of one sink longer than 40 um: the
first T11 tree had one pin at 178 ps of clock slew at TT, a lone free register of column 2 126 um
from its group's driver, the same register that gave T9's 137.5 ps pin.

T11 is placed and routed on the views that B10's global route gives (``BANK_VIEW_STAGE=grt``, a
partition insertion delay of 504.7 ps at SS), since B10's detailed routing runs at the same time,
and is signed off on B10's routed views. Its tree::

   clock_balance: partition pins at 330.9 ps, partition insertion 504.7 ps
   clock_balance: 8 nets split over 40 um
   clock_balance: 5 repeaters on long nets of one sink
   clock_balance: target 835.6 ps
   clock_balance: balanced: 3587 registers, arrival 725.3 to 880.0 ps, mean 844.5, 5% to 95% 826.2 to 863.2

=============================================  ================  ================
Figure                                         T9                T11
=============================================  ================  ================
hold buffers at the tree stage                 4,135             2,109
hold buffers at global route                   about 1,870       147
cells at global route                          25,875            22,417
setup / hold at global route, stage report     +11.0 / +6.7      +2.1 / +32.2
clock pins over 60 ps at TT, global route      1 (137.5 ps)      0
overflow at global route                       0                 0
=============================================  ================  ================

Holding the trunk in place took half the hold buffers away at the tree stage and nearly all of
those at global route, which supports the reading above that most of them served skew between
the columns, not short data paths.

T11 routed
----------

T11's detailed routing on 7 threads took 1 h 46 min beside B10's (6,979, 572, 416, 4 and 0
violations, 13.5 GB). The flavour ECO, which the top now runs after its final stage as the
partition does, reads the routed database with one extraction at the slow and fast corners, on
the views of B10's global route::

   ECO input  slow setup WNS    21.1 ps TNS       0.0 ps, hold WNS    23.1 ps
   ECO input  fast setup WNS   292.5 ps TNS       0.0 ps, hold WNS    -3.2 ps
   ECO input slew misses: 10

The spine's hold misses of T9 are gone: hold is +23.1 ps at SS, where T9 missed by 18.1 ps, and
the one miss at FF is the 3.2 ps on a partition scan output that T9 also had. Six slew misses
went away by flavour, and seven remain on nets whose drivers are SLVT already (``place11319``, a
BUFx5 into five loads, and two BUFx2), which need a buffer and so a routing change. Our first
version of the hold swaps made OpenSTA abort (Path::prevArc) on reading any property of a path
that starts at a partition's timing model; the ECO now finds failing endpoints by pin slack and
walks each back through its worst input. It then made no swap for the scan output, and we did
not trace why (the ECO swaps only cells with at least 50 ps of setup slack, which the output
buffer of a 588 ps scan budget may not have). T11's final database was written with B9's GDS
merged in, since B10's was not yet built.

A partial sign-off run of T11 (``--only slack,clocks,electrical``, from a checkout of commit
077c1c2, with B10's global-route views in place of its routed ones) gives::

   FAIL  slack        28 of 31 items passed, 185 s
         fail hold/func/FF: -0.00325 ns (at least 0), u_bank2/ret_err_tag[9] to u_spine.back_tag[1][89]$_DFFE_PP_/D; 6 of 9700 endpoints miss, by 0.009074 ns in all
         fail hold/shift/FF: -0.00325 ns (at least 0), u_bank2/ret_err_tag[9] to u_spine.back_tag[1][89]$_DFFE_PP_/D; 6 of 9698 endpoints miss, by 0.009074 ns in all
   FAIL  clocks       16 of 17 items passed, 386 s
   OPEN  electrical   7 of 13 items passed, 184 s
         fail slew/func/SS: 7 pins over; worst _21993_/A 0.3478 ns (at most 0.32), _21994_/A1 0.3477 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=0.021141 hold_slack_ns=-0.00325

The clocks check fails only because T9's pending row for a slow clock pin now covers nothing:
no clock pin is over 60 ps and the port registers are inside the window. There is no output
hold miss. The hold misses are 3.25 ps at FF on six inputs from partition return ports into the
spine, which depend on the partition's timing, so they have to be read again on B10's routed
views. Those paths have too little setup slack for a slower flavour, so they need hold buffers,
and the slew pins need buffers too; both wait on a routing ECO that converges.

T12 and T13: the top on B10's routed views
------------------------------------------

T12 and T13 run the top from synthesis on B10's routed views, with three changes made from
T11's misses, each at its cause (commit 6efb390):

* the slew pins of T11 sat on three nets of 125 to 134 um from placement buffers in the spine,
  which detailed routing laid on M2 (``place11319``, a BUFx5 into five loads, and two BUFx2);
  global route had them under the 288 ps that a 10% margin aims at, and routed they read up to
  347.8 ps, 21% over it. Slew is now repaired at global route to 25% under the limit;
* T11's six hold misses at FF are partition return inputs into the spine with no cell between
  the partition pin and the register. The capture clock runs through about 360 ps of the top's
  tree after its branch point with the partition pin, against 4 ps of wire on the launch side,
  so any error in the estimate of the top's tree goes straight into their hold: the same path
  read +24.5 ps on placement estimates, at least +10 ps at global route and -3.25 ps in
  sign-off. The 144 registers that a partition output drives through buffers at most
  (``u_spine.back_tag`` and ``back_over``) are now repaired for hold at global route with 30 ps
  of hold uncertainty instead of 10;
* the flavour ECO, now also used on B10, tries each hold swap and keeps it only if setup keeps
  10 ps, and finds SRAM and partition inputs and registers (see the partition's record).

T12 ran on 12 threads (``TOP_THREADS`` is now 12; T11 took 1 h 49 min to route on 7). Its global
route had no overflow, setup +16.2 ps and hold +21.2 ps at SS in the stage report (T11: +2.1 and
+32.2 ps), with 151 and 22 slew buffers and 354 and 301 hold buffers in the two repairs, and
its first detailed routing pass took 21 minutes (6,234 violations; T11 39 minutes, 6,979).

It was stopped there. Its tree was balanced against a partition insertion delay of 366.5 ps at
SS, where the routed partition has 489.3 ps: ``flow/lib/views.tcl`` ran ``extract_parasitics``
and wrote the views, but that command keeps its result in the database and gives the timer
nothing, so the routed views of B10, and those of B9 before them (which T9 was signed off on),
were timed with no wire parasitics at all. Read back from a SPEF in the same session, the mean
register arrival goes from 366.5 to 489.3 ps and the worst setup slack from 97.8 ps to the
+4.2 ps that sign-off finds. The views and the routed stage reports (``flow/lib/report.tcl``)
now write the extraction and read it back (commit 2de9eaa), and B10's views were written again
(mean register arrival 489.3, 363.1 and 291.6 ps at SS, TT and FF). T12's figures above are
those of a tree balanced on the wrong target and are kept only as the record of the change of
margins.

T13 is T12 on B10's corrected views, from synthesis (commit 2de9eaa, 12 threads; the partition's
views and GDS as signed off in B10's run). Synthesis gave the same netlist as T11's; floorplan
and placement ran again, since their keys hold the partition's Liberty. The tree::

   clock_balance: partition pins at 328.8 ps, partition insertion 489.3 ps
   clock_balance: target 818.1 ps
   clock_balance: balanced: 3587 registers, arrival 721.9 to 864.0 ps, mean 828.3, 5% to 95% 815.0 to 838.5
   clock_balance: 824 delay cells

with 1,872 hold buffers at the tree stage. Global route had no overflow; its two repairs added
148 and 21 slew buffers and 197 and 254 hold buffers (the second with the 144 return registers
at 30 ps), and ended at setup +3.5 ps and hold +32.1 ps at SS in the stage report. Detailed
routing took 59 minutes on 12 threads (6,442, 633, 393, 22, 4, 4 and 0 violations, 15.0 GB peak).
The flavour ECO on the final database::

   ECO input  slow setup WNS    22.4 ps TNS       0.0 ps, hold WNS    19.6 ps
   ECO input  fast setup WNS   286.6 ps TNS       0.0 ps, hold WNS    -7.9 ps
   ECO input slew misses: 1
   ECO output slow setup WNS    22.4 ps TNS       0.0 ps, hold WNS    19.6 ps
   ECO output fast setup WNS   286.6 ps TNS       0.0 ps, hold WNS     1.7 ps
   ECO output slew misses: 0
   ECO: 4 cells swapped (1 to SLVT, 3 to RVT)

============================================  ================  ================
Figure                                        T11               T13
============================================  ================  ================
partition insertion balanced against (SS)     504.7 ps          489.3 ps
delay cells of the balancing step             926               824
hold buffers, tree stage and global route     2,109 and 147     1,872 and 451
cells after global route                      22,417            22,573
setup at global route (stage report, SS)      +2.1 ps           +3.5 ps
detailed routing                              1 h 49 min, 7 t.  59 min, 12 threads
after the flavour ECO: setup SS, hold FF      +21.1, -3.2 ps    +22.4, +1.7 ps
slew pins over after the flavour ECO          7 (10 before)     0 (1 before)
============================================  ================  ================

T11's figures come from its flavour ECO on B10's global-route views.

The whole sign-off run of T13 (commit 74ef1cd, 13 jobs, ``--record``, 60 minutes) ended SIGNOFF
FAIL on ``clocks`` alone, with 28 checks passed, ``levels`` (on B10's PASS), DRC, LVS, slack and
electrical among them::

   FAIL  clocks       14 of 16 items passed, 619 s
         fail slew/func/TT: 86.571 ps (at most 60), u_ingress.u_tile.out_data[143]$_DFFE_PP_/CLK; 1 of 3755 pins over
         fail slew/shift/TT: 86.571 ps (at most 60), u_ingress.u_tile.out_data[143]$_DFFE_PP_/CLK; 1 of 3755 pins over
   setup_slack_ns=0.022437 hold_slack_ns=0.001678 (FF; 0.009396 at TT, 0.019641 at SS)
   clock_arrival_core_clk_func_SS_ns=0.7702 clock_skew_ns=0.1216 port_skew_ns=0.0315
   ir_drop_pct=1.587 power_mw=121.4 (macro_power_mw=111.7) placed_cells=22573 drc_violations=0
   mutants_percent=90.0 control_mutants_percent=90.0

The slow clock pin is the far sink of ``clknet_leaf_19__12202_``: a BUFx12 at x = 54 um drives a
load inverter (``clkload178``), two registers 40 um to the west and this one 83 um to the east,
over 101 um of M2, 28 um of M3 and 28 um of M4. The balancing step splits a net over 40 um only
if all its sinks are registers or clock gates, and the tree builder's load inverter kept this one
whole. The fix is to let the step pass over load cells, which needs a new tree and so a new run;
the pin stands in ``signoff/pending``, and with that row the ``clocks`` check ends OPEN
(``--only clocks``, commit fb3b9fd) and a second whole run (commit 020d21f, ``--record``) ends
SIGNOFF OPEN, 28 checks passed and ``clocks`` open.

Flat timing of T13 on B10 (``make flat-timing`` on the two sign-off runs' netlists and
parasitics)::

   FLAT func SS setup_wns_ps 4.2 hold_wns_ps 17.2
   FLAT func TT setup_wns_ps 194.9 hold_wns_ps 3.9
   FLAT func FF setup_wns_ps 273.8 hold_wns_ps -8.3
   FLAT shift SS setup_wns_ps 7388.0 hold_wns_ps 10.2
   FLAT shift TT setup_wns_ps 7562.6 hold_wns_ps -4.3
   FLAT shift FF setup_wns_ps 7654.2 hold_wns_ps -19.7

Every miss is on a PE credit input (``pe_row_credit[4]`` and three more) into the partition's
free-running credit register (``u_bank2/credit_return[0]``), which the partition's tree clocks
through 18 delay buffers at 551.8 ps at FF, against 458.1 ps for the register of mean arrival
that the input budget counts from. Each level meets its own budgets; the flat miss needs the
credit registers clocked nearer the mean inside the partition, or a budget that allows for them.
T9 on B9 missed the same paths by 14.0 and 20.7 ps at FF, and its spine-path misses are gone.

The own checks on the pair (commit 74ef1cd): the four-state check finds no unknown control output
on the routed netlists (``xcheck_unknown 0``), all 19 scan chains of the cluster shift clean
(Verilator) and both partition chains too (Icarus), the SLVT share is 0.40% of 387,757 cells,
the six channels are 8.64 um, and the routed top's 2,305 PE-edge pins match the pin order table.

T14: leaves with load cells split, partition inputs repaired with 35 ps
-----------------------------------------------------------------------

T14 is T13 with two changes (commit 3f078cb; the flow of commit 1725b9f, which changes only the
routing ECO stage that the final stage does not read). The top's balancing step is its own copy
(``flow/tenby_wsb/clock_balance.tcl``), and it now splits a leaf whose sinks are registers and
the tree builder's load cells, which had kept T13's 101 um leaf whole. And the hold repair at
global route takes the partitions' inputs with 35 ps of uncertainty at the partition clock pins
(``flow/tenby_wsb/grt.tcl``). The second change comes from reading T13's flat misses again: the
partition's credit registers are clocked at the partition's own mean, not late, and the
difference between flat timing and the top lies in the partition view. Its hold arcs carry the
partition's clock latency (about 290 ps at FF) without the SDC's 5% of on-chip variation, so
flat timing reads each partition input's hold 16 to 19 ps worse than the top (T13,
``u_bank2/pe_row_credit[0]``: +7.5 ps at the top and -8.3 ps flat in func at FF).

A first T14 was cut off in detailed routing when its machine was shut down. T14 was then run on
a new machine from an empty ``build/``, by ``make top-eco`` (12 threads) on the rebuilt B10's
views, in about an hour from synthesis to the flavour ECO. (T13's times below are from the earlier,
slower machine.) The tree::

   clock_balance: partition pins at 328.8 ps, partition insertion 489.3 ps
   clock_balance: 15 nets split over 40 um
   clock_balance: target 818.1 ps
   clock_balance: balanced: 3587 registers, arrival 722.3 to 842.0 ps, mean 825.7, 5% to 95% 815.2 to 838.2
   clock_balance: 830 delay cells

Global route had no overflow; its two repairs added 169 and 26 slew buffers and 120 and 250 hold
buffers, and ended at setup +2.3 ps and hold +32.5 ps at SS in the stage report (22,482 cells,
77.4% used). Detailed routing took 21 minutes (6,621, 665, 388, 5, 4, 4 and 0 violations, 15.3 GB
peak). The flavour ECO::

   ECO input  slow setup WNS    21.4 ps TNS       0.0 ps, hold WNS    18.3 ps
   ECO input  fast setup WNS   293.9 ps TNS       0.0 ps, hold WNS    -2.7 ps
   ECO input slew misses: 1
   ECO output slow setup WNS    21.4 ps TNS       0.0 ps, hold WNS    18.3 ps
   ECO output fast setup WNS   293.9 ps TNS       0.0 ps, hold WNS     0.7 ps
   ECO output slew misses: 0
   ECO: 3 cells swapped (1 to SLVT, 2 to RVT)

The whole sign-off run of T14 (commit 1725b9f with T13's clock-pin row taken out of
``signoff/pending``, 10 jobs, ``--record``, 32 minutes) ended **SIGNOFF PASS**, 29 checks passed
(``levels`` on the rebuilt B10's PASS; frozen, antenna, rebuilt, faults and record not
applicable)::

   setup_slack_func_SS_ns=0.021396  hold_slack_func_FF_ns=0.000722  hold_slack_func_TT_ns=0.010378
   clock_arrival_core_clk_func_SS_ns=0.7773  clock_skew_ns=0.1398  port_skew_ns=0.0181
   clock_slew_ps=30.172  ir_drop_pct=1.537  power_mw=121.47 (macro_power_mw=111.75)
   placed_cells=22482  drc_violations=0  router_violations=0
   mutants_percent=90.0  control_mutants_percent=90.0

============================================  ================  ================
Figure                                        T13               T14
============================================  ================  ================
nets split by the balancing step              5                 15
register arrival at SS after balancing        721.9 to 864.0    722.3 to 842.0
delay cells of the balancing step             824               830
hold buffers, tree stage and global route     1,872 and 451     1,817 and 370
cells after global route                      22,573            22,482
detailed routing (12 threads)                 59 min            21 min
after the flavour ECO: setup SS, hold FF      +22.4, +1.7 ps    +21.4, +0.7 ps
worst clock pin slew at TT (sign-off)         86.6 ps           30.2 ps
port skew (sign-off)                          31.5 ps           18.1 ps
sign-off verdict                              FAIL on clocks    PASS
============================================  ================  ================

Flat timing of T14 on B10 (``make flat-timing`` on the two sign-off runs' netlists and
parasitics)::

   FLAT func SS setup_wns_ps 4.2 hold_wns_ps 18.3
   FLAT func TT setup_wns_ps 208.5 hold_wns_ps 7.7
   FLAT func FF setup_wns_ps 296.2 hold_wns_ps -3.8
   FLAT shift SS setup_wns_ps 7397.5 hold_wns_ps 29.6
   FLAT shift TT setup_wns_ps 7558.7 hold_wns_ps 17.3
   FLAT shift FF setup_wns_ps 7650.4 hold_wns_ps 6.8

The credit inputs no longer miss, in either mode. The one path that misses is a global-buffer
input, ``gbuf_tile_data[246]`` into ``u_ingress.u_tile.out_data[246]``, whose hold the top meets
by 0.6 ps: flat timing counts the input budgets from the register of mean arrival among all the
cluster's registers (``u_bank6/g_child[1].u_child.pe_row_data[31]``, 453.4 ps at FF), which is
clocked 4.9 ps before the top's own (``u_status.clear_done``, 458.3 ps). At FF, 10 of the top's
register inputs meet hold by less than 5 ps and 100 more by less than 10 ps.

The flavour ECO can now repair the registers fed from data inputs with more hold uncertainty
(``ECO_PORT_HOLD_UNCERTAINTY``, commit 9c83b0f, off by default). A trial at 20 ps on T14's final
database found 1,116 such registers and swapped 26 cells (25 to RVT), with hold at FF +4.0 ps at
the top and setup unchanged. With those swaps written into T14's sign-off netlist (23 of them;
the other three were already in it or were not found by name) and the same parasitics, flat
timing in func at FF read hold +0.1 ps. The trial's swap loop took 45 minutes on 2 threads, and
the setting is not in the top's flow yet, so T14 stands as signed off, with the miss in
``signoff/pending``.

The routing ECO stage (``make top-eco-route``, hold only, with 45 ps of uncertainty at the
partition clock pins and no slew repair) was tried on T14's routed database. It found 2 hold
misses at FF (-2.7 ps) and 5 partition inputs under the extra uncertainty, and added 7 BUFx2
cells. Incremental routing held the other 25,074 nets as special wiring, and one violation
stayed through its three iterations, after which OpenROAD stopped with a double free. The stage
has still not been seen to converge, and the final stage does not read it.

The own checks on the pair (on the sign-off netlists, commit 9c83b0f, whose changes touch none
of them): the four-state check finds no unknown control output on the RTL or on the routed
netlists (``xcheck_unknown 0``); both partition chains shift clean (Icarus) and all 19 chains of
the cluster (Verilator); the SLVT share is 0.41% of 387,666 cells; the six channels are 8.64 um,
the partition is 57.1% used at 3.95:1; the drop sum is 1.25 x (0.207 + 1.537) = 2.180%; and the
routed top's 2,305 PE-edge pins match the pin order table.

T15: the port hold margin in the top's flavour ECO
--------------------------------------------------

T15 is T14's flow with the port hold margin switched on in the top's flavour ECO
(``TOP_ECO_PORT_HOLD`` in ``flow/tenby_wsb/tenby_wsb.mk``, ``ECO_PORT_HOLD_UNCERTAINTY`` = 20 ps,
commit 8b6aeb6). It ran on a new machine from an empty ``build/``, by ``make top-eco``
(``TOP_THREADS=12``) on the views of B10 built the same evening, from 19:26 to 20:16 by the
machine's clock: 50 minutes from synthesis to the flavour ECO, 24 of them in detailed routing
(14.8 GB peak).

T15 did not repeat T14 before the ECO, although the top's flow up to the final stage, its RTL and
B10's views are unchanged and the sign-off command counts the same 13,998 synthesized cells.
The tree came out slightly different, and so did every stage after it. Where the two runs first part
was not traced, since T14's build folder went with its machine::

   clock_balance: 16 nets split over 40 um
   clock_balance: target 818.1 ps
   clock_balance: balanced: 3587 registers, arrival 722.4 to 845.0 ps, mean 827.4, 5% to 95% 815.0 to 839.4
   clock_balance: 817 delay cells

Global route had no overflow. Its two repairs added 161 and 23 slew buffers and 187 and 260
hold buffers, and ended at setup +5.9 ps and hold +32.4 ps at SS in the stage report (22,522
cells, 77.4% used). Detailed routing went through 6,702, 574, 390, 6 and 0 violations. The
final stage read setup -0.6 ps at SS on one endpoint, and the flavour ECO::

   ECO input  slow setup WNS    -0.6 ps TNS      -0.6 ps, hold WNS    15.7 ps
   ECO input  fast setup WNS   292.4 ps TNS       0.0 ps, hold WNS     2.9 ps
   ECO: hold uncertainty 20 ps at 1116 registers fed from data inputs
   ECO input, port hold margins fast setup WNS   292.4 ps TNS       0.0 ps, hold WNS    -3.9 ps
   ECO output, port hold margins fast setup WNS   292.4 ps TNS       0.0 ps, hold WNS     0.0 ps
   ECO output slow setup WNS    14.4 ps TNS       0.0 ps, hold WNS    15.7 ps
   ECO output fast setup WNS   292.4 ps TNS       0.0 ps, hold WNS     2.9 ps
   ECO: 25 cells swapped (10 to SLVT, 15 to RVT)

The whole sign-off run of T15 (commit 8b6aeb6, 10 jobs, ``--record``, 44 minutes beside the
own checks) ended **SIGNOFF PASS**, 29 checks passed (``levels`` on B10's release run; frozen,
antenna, rebuilt, faults and record not applicable)::

   setup_slack_func_SS_ns=0.014399  hold_slack_func_FF_ns=0.002898  hold_slack_func_TT_ns=0.008392
   clock_arrival_core_clk_func_SS_ns=0.7649  clock_skew_ns=0.1128  port_skew_ns=0.0272
   clock_slew_ps=36.566  ir_drop_pct=1.545  power_mw=121.42 (macro_power_mw=111.75)
   placed_cells=22522  drc_violations=0  router_violations=0
   mutants_percent=90.0  control_mutants_percent=90.0

The release run (``signoff run signoff/tenby_wsb.toml --release``, commit bdbd9e5, which adds
T15's record to commit 8b6aeb6, 8 jobs beside the own checks, 47 minutes) ended **SIGNOFF
PASS**, 30 checks passed (frozen, antenna, rebuilt and faults not applicable), ``record``
among them with all 27 main figures within 2% of T15's record.

Flat timing of T15 on B10 (``make flat-timing``, 2 threads, on the two sign-off runs'
netlists and parasitics)::

   FLAT func SS setup_wns_ps 4.2 hold_wns_ps 15.7
   FLAT func TT setup_wns_ps 193.9 hold_wns_ps 8.4
   FLAT func FF setup_wns_ps 284.4 hold_wns_ps 0.1
   FLAT shift SS setup_wns_ps 7393.3 hold_wns_ps 30.9
   FLAT shift TT setup_wns_ps 7557.6 hold_wns_ps 18.3
   FLAT shift FF setup_wns_ps 7649.9 hold_wns_ps 1.8

The global-buffer input that missed with T14 now passes. The worst hold path at FF is inside the
partitions, from ``u_intake.write_data[176]`` into SRAM 2 of each partition, at +0.1 ps, which is
B10's own hold margin (+0.09 ps in its sign-off run).

============================================  ================  ================
Figure                                        T14               T15
============================================  ================  ================
nets split by the balancing step              15                16
register arrival at SS after balancing        722.3 to 842.0    722.4 to 845.0
delay cells of the balancing step             830               817
hold buffers, tree stage and global route     1,817 and 370     1,808 and 447
cells after global route                      22,482            22,522
detailed routing (12 threads)                 21 min            24 min
flavour ECO swaps                             3                 25
after the flavour ECO: setup SS, hold FF      +21.4, +0.7 ps    +14.4, +2.9 ps
worst clock pin slew at TT (sign-off)         30.2 ps           36.6 ps
port skew (sign-off)                          18.1 ps           27.2 ps
flat timing, hold at FF in func               -3.8 ps           +0.1 ps
sign-off verdict                              PASS              PASS
============================================  ================  ================

What was not checked
--------------------

T7, T8 and T10 were stopped after the clock tree step, once their trees had been read, and
T12 in detailed routing. Flat timing was run on T9, T13, T14 and T15. The flavour ECO's port hold
margin was tried on T14 by hand, and its flat figure there comes from the sign-off netlist with the swaps
written in, not from a new extraction or sign-off run. The own checks (SLVT share, channels, drop sum, power ratios and
the four-state check on netlists) and the scan shift of the top were not run on T9.
The routing ECO stage was not run on T15. Where T15's flow first parted from T14's was not
traced, and the count of T15's register inputs that meet hold at FF by less than 10 ps was not
taken.

The own checks on T15 and B10 (on the sign-off netlists: B10's release run, T15's recorded run)
all passed: no unknown control output on the RTL or the netlists (``xcheck_unknown 0``); both
partition chains (Icarus) and all 19 chains of the cluster (Verilator) shift clean; SLVT 0.41%
of 387,706 cells; six channels of 8.64 um, the partition 57.1% used at 3.95:1; drop sum
1.25 x (0.207 + 1.545) = 2.190%; the routed top's 2,305 PE-edge pins match the pin order table;
power at TT 144.78 mW at full load, 6.09 mW idle (4.2%) and 87.40 mW at partial load (60.4%).
