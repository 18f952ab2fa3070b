T5: the top to GDS
==================

T5 places and routes the top on the partition's views of run B8, which were written from the
routed partition with extracted parasitics (clock tree paths of 257 to 463 ps at SS and 150 to
278 ps at FF). The flow is that of T4 with global route, detailed route, fill and the GDS merge
added.

Scan ports across the partitions
--------------------------------

The first global route of the top stopped with 1,792 overflows, all on M3 and all on 16 nets.
Each was the wire from one of a partition's scan ports on the PE edge of the die to the spine
band behind the partition. The pin script had put those ports in line with the partition's
scan pins, so that the wires would cross the partition on M7::

   M3       1523833     96073     6.30%      0 /  1 / 1792
   M7        702282         0     0.00%      0 /  0 /  0

Global route took no M7 at all. It laid each of the 16 wires straight down the partition on M3,
where the partition's obstruction leaves no track, in a column of 112 global-route cells. The
ports now stand on the same die edge at the mouth of the nearest gap between partitions (the
west band or a channel), so the wires run down the gap to the spine band. Global route then
ended with no overflow::

   M3       1523833     91809     6.02%      0 /  0 /  0
   M7        702282        58     0.01%      0 /  0 /  0

We did not find out why global route leaves M7 unused over the partitions. The partition's
abstract blocks M1 to M6 only.

First sign-off run
------------------

The first routed top (on the partition views before its ECO) reached detailed routing with no
violations after a few iterations, and its whole sign-off run failed on, among others:

* Yosys could not read the final netlist, because each trunk and delay-line buffer of
  ``trunk.tcl`` drove a net of its own name. The 60 nets also had no parasitics in sign-off's
  extraction. ``flow/lib/rename_nets.tcl`` now renames such nets at the end of the final stage.
* VSS drop of 14.8% (limit 2%) at a hold buffer in the south PE strip at the east end. The M5
  straps stop at the partition's grid halo (1.08 um), so the rows of the strip nearer to the
  partition had rails that no strap reached. The rows now stop 1.62 um short of a partition.
* ``M9.W.5`` (M9 at most 2 um wide) at 42 places, since the M9 straps were 6 um wide. Each bump
  column now has two pairs of 1.6 um straps (VDD, VSS, VSS, VDD) inside the 16 um pad, and each
  bump feeds both straps of its net at three points.
* 130 crossings with no entry, now listed (two reset synchronizers, the toggle handshakes, and
  the held CTRL and status words that they qualify), and 32 AHB inputs that the word-wide
  register port does not read, now listed.
* gate-level simulation from all ones and from random starts, where the partitions' allocator
  assertion fired before the first reset reached it. The bench now waits 24 cycles.

T5 as signed off
----------------

With those fixes the top was placed and routed again from its floorplan, on the views of the
partition after its ECO. Global route ended with no overflow and setup at -6.5 ps (five
endpoints). Detailed routing took seven iterations (6,507, 716, 372, 7, 5, 5 and 0 violations)
and 25 minutes on 8 threads. The tree and hold repair left 68 trunk and delay-line buffers, 470
tree buffers and 4,025 hold buffers, twice the 2,108 of T4, most of them on tile-data inputs and
partition pins.

Flat timing of both levels (``make flat-timing``, sign-off's netlists and parasitics) shows how
the clock arrives across the hierarchy. On the worst setup path at SS a partition register
(``u_bank3/g_child[1].u_child.rotate[501]``) is clocked at 1,179 ps, 466 ps after the
partition's clock pin (about 713 ps), and the top's ``u_ingress.u_tile.out_data[186]`` at
1,027 ps.

The whole sign-off run of T5 (with ``--record``) ended SIGNOFF OPEN with 25 checks passing:
DRC on the command's sample of 364 windows, the traced LVS, routing, drop fed at the bumps
(VDD 1.31%, VSS 1.10%, limit 2%), power (117.5 mW at TT with the partitions' own runs),
crossings, gate-level simulation, coverage and mutants. Its misses are in ``signoff/pending``::

   fail setup/func/SS: -0.001586 ns, gbuf_tile_data[186] to u_ingress.u_tile.out_data[186]
   fail hold/func/FF: -0.016914 ns, gbuf_tile_data[197] to u_ingress.u_tile.spare_data[197]; 20 endpoints
   fail slew/func/SS: 31 pins over; worst _12245_/A 0.6104 ns (at most 0.32)
   fail slew/func/TT: 100.74 ps (at most 60), u_spine.stage_valid[0][3]/CLK; 3 of 3755 pins over

``_12245_/A`` hangs on ``test_mode``, which the flow's port buffering skipped because the flow
SDC holds it by case analysis, and ``scan_en`` is the same. Both need a port buffer inserted by
hand in the next run. The input misses need hold buffers that a flavour swap cannot give, and a
trial of ``vt_swap.tcl`` on the top stopped in OpenSTA (an abort in a path property), so the top
has no ECO stage yet.

======================  ==============  ==============
Figure                  T5 first run    T5 signed off
======================  ==============  ==============
Setup WNS (ps, SS)      -3.0            -1.6
Hold WNS (ps, FF)       -11.7           -16.9
Hold WNS in shift (ps)  -64.1 (SS)      -16.9 (FF)
Data-slew pins (SS)     75              31
VSS drop (%)            14.8            1.10
DRC                     M9.W.5 x 42     clean
Checks passed           20              25
======================  ==============  ==============

The first run's figures are from its second sign-off run (the first could not read the netlist),
on the views and constraints of that time; its shift miss was ``core_rst_n`` into the reset
synchronizer, which the shift constraints now hold constant.
Not yet run: a routing ECO at either level.

T6 at global route
------------------

T6 places and routes the top again on B9's views with the top flow of commit a77c48f, which
buffers ``scan_en`` and ``test_mode`` at their ports and repairs timing a second time at global
route on re-read port budgets. Global route ended with no overflow. The second repair met setup
by its own count (+0.2 ps on ``u_ingress.u_tile.out_data[134]``), but after legalization and the
incremental route the flow's log read::

   grt_repair: before
   worst slack max -40.38
   worst slack min -3.57
   grt_repair: after
   worst slack max -30.44
   worst slack min -1.12

The stage report (SS, global-route parasitics) gives setup -30.4 ps on 77 endpoints (TNS -498 ps)
and hold +10.9 ps, against -6.5 ps for T5. Every failing path is a global-buffer input into
``u_ingress``. On the worst one the port budget counts from a reference register clocked at
1,154 ps, while the capturing register is clocked at 1,034 ps, and the path carries six HB2
delay cells and one BUFx2 from hold repair::

                     1154.4 1154.4   clock network delay (propagated)
                      530.0 1684.4 v input external delay
     1    1.2   13.6   32.6 1720.2 v hold17361/Y (BUFx2_ASAP7_75t_R)
     1    2.0   43.1   67.0 1787.2 v hold12533/Y (HB2xp67_ASAP7_75t_R)
   ...
                     1033.8 2209.8   clock network delay (propagated)
                             -30.4   slack (VIOLATED)

So the ingress registers sit about 120 ps ahead of the register at the mean at SS, which takes
120 ps from every global-buffer input, and the delay cells take another 400 ps or so. We have
not yet read the FF hold paths that called for those cells. Clocking the ingress registers
nearer the mean is the fix we expect to try first. Detailed routing was
started and had not finished when this record was written, so T6 has no routed or signed-off
figures.
