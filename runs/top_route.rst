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
