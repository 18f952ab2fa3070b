B1: scan enable on the functional budget
========================================

The first placement of the partition with the full RTL (``LANES`` = 16) missed setup by 61 ps on
677 endpoints. Every one of the worst paths started at ``scan_en``, which the functional SDC gave
the same 700 ps input budget as the spine inputs, and ended on a scan flop's ``SE`` pin::

   700.0  700.0 v input external delay
     3.2  703.2 v scan_en (in)
    45.1  748.3 v input131/Y (BUFx12_ASAP7_75t_R)
   ...
     1.7 1142.1 v g_child[0].u_child.view[138]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
   -35.0 1141.0   clock uncertainty
   -60.2 1080.8   library setup time
                 -61.4   slack (VIOLATED)

A 5,650-load net cannot be buffered inside 400 ps, and after the clock tree the same budget left
the partition's root clock gate, whose ``SE`` pin is clocked ahead of the tree, 183 ps short with
nothing left to repair.

Fix: ``scan_en`` and ``test_mode`` are static in functional mode, so the functional SDC holds them at
0 by case analysis and the shift SDC holds them at 1. The flow times with ``flow/wsb_bank/flow.sdc``,
which leaves them free with no input delay, so that the shift paths still get hold repair. The
synthesis script also maps adders through a parallel-prefix map in place of the stock ripple
adders, which took the worst placed path from -163 ps to -61 ps on the RTL of that afternoon
(the RTL changed between those two runs as well, so the gain is not the adder map's alone).

==========================  ==========  ==========
Figure                      B1          B2
==========================  ==========  ==========
Setup WNS (ps)              -61.4       -17.3
Setup TNS (ps)              -6599       -391
Failing endpoints           677         35
==========================  ==========  ==========

Not checked in this run: hold with a built tree, and shift-mode timing.
