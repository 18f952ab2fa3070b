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
second run had passed LVS and every other check but DRC and mutants, which were still running,
when this record was written, so T9 has no verdict. The checks that finished::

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

What was not checked
--------------------

T7, T8 and T10 were stopped after the clock tree step, once their trees had been read. Flat
timing was run on T9 only. The own checks (SLVT share, channels, drop sum, power ratios and
the four-state check on netlists) and the scan shift of the top were not run on T9.
