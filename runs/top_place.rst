T1 and T2: placing the top
==========================

T1 placed the top around a stand-in outline of the partition (210 x 52 um) to develop the
scripts. Its only failing endpoint (-132.8 ps) was the end of the top's scan chain 17, whose last
flop sat 800 um east of its port on the west edge. The top's chains are now ordered out and back,
so each ends near its port.

T2 used the partition views written from run B2's placement (270.4 x 68.0 um). The worst path
then ran from the return path's error stage into the first-error record, at -14 to -117 ps
between runs. A setup repair ahead of legalization took it to +31.5 ps::

   Outline: 1143.936 x 167.400 um, core 191495 um2
   Cells: 18704 (flops 3755, scan flops 3755, clock gates 65), taps 3841, macros 8
   Setup: WNS 31.5 ps, TNS 0.0 ps, failing endpoints 0
   Hold: WNS 10.5 ps, failing endpoints 0

The spine band was widened from 21 to 27 um. Global route reached zero overflow at both widths
but needed 42 extra passes each time, so the wider band is margin for the congestion under the
power straps that the requirements name, not a measured need.

Note that the partition's Liberty views of T2 carry the unbuffered clock net's delay as their
clock-tree path (5.3 ns at SS). Paths out of the partitions and hold into them are therefore not
judged at the top until the views are written from the partition's clock-tree database.
