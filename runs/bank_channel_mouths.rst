B6 and B7: the channel mouths at global route
=============================================

Global route of the partition stopped converging after the child was rewritten (B4). To see
where on the committed RTL, we routed the clock-tree database of B5 once in a scratch session
that allowed congestion. It left 162 overflows in 127 global-route cells::

   Layer    Resource   Demand   Usage (%)   Total Overflow
   M2         327465   184508      56.34%       32
   M3         443298   195626      44.13%       10
   M4         347545   160428      46.16%       68
   M5         356970    44263      12.40%       12
   M6         259141    95437      36.83%       40

Nearly all of it lay in three places: the top of the east pin channel (x 180 to 190 um, y 36
to 42 um, 31 horizontal and 14 vertical), and the band just north of the inner macro of each
pair (x 70 to 80 um and 170 to 180 um, y 42 to 60 um). The inner macro is the one that faces
the middle of the strip. The nets named most often in those cells were the SRAM read data
(``u_store.g_macro[*].u_sram.rdata``), then ``u_position.local_next``, ``lane_byte`` and
``position_value``. Both children load every read-data bit (window words and record-size
table), and the placer had put them and the 512-bit rotate stages of both children between and
above the inner macros, so the escapes from each channel turned towards the middle through a
band that was about 50% full of child logic.

Two more things added to it. The pin placer had put 55 spine-side pins on the south edge under
the pairs, 15 of them under the channels. Their nets climbed over the macros on M5, or up the
channel, and came out among the escapes.

Fix (B6)
--------

* Spine-side pins are kept off the south edge under each pair, 1 um beyond the macros.
* The channel keep-out runs 15 rows (4.05 um) past the macro tops, where the escapes turn.
* A soft blockage holds the band north of the channel and the inner macro, to 5 um past the
  macro, at 30% cell density. The placed band there came out at 10 to 15%.

B6 then routed with no overflow after 14 extra iterations, and placement timing improved as the
spine inputs no longer crossed the macros. Timing at global route did not hold, however. Repair
found 966 hold misses, and hold buffers on setup-critical paths of ``u_position`` left setup
66 ps short::

   Setup: WNS -66.1 ps, TNS -1150.9 ps, failing endpoints 66
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   final |  0 | 178 | 0 | +2.2% | -46.036 | -283.898 | g_child[1].u_child.u_position.local_sum[4]

The hold misses come from the clock tree, whose branches grew between the tree's own estimate
and global route. At FF the clock of ``g_child[1].u_child.lane_take[31]`` arrived at 293 ps with
placement parasitics and at 458 ps with global-route parasitics, while its launching flop moved
only from 230 to 254 ps. Much of it sat on one 156 um clock net (``clknet_1_0_0_clk``, 30.9 fF
estimated, 48.8 fF routed) driven by a buffer inside the west pin channel. The soft keep-out
steers only the global placer, and the tree and timing repair had legalized about 370 cells into
the two channels, among them 61 clock buffers, 8 clock gates and 200 hold buffers.

B7: no rows in the channels
---------------------------

B7 removed the rows and tap cells inside both channels after tap insertion (154 rows and 308
taps each), so that nothing could be placed there. It made timing worse. Global route needed 29
iterations, the wire length grew from 483,615 to 511,960 um, and long detours appeared on
control nets. The worst path at global route ran from ``rows_done[5]`` to ``credits[1]`` of
child 1 through a ``BUFx2`` that drove 55 fF with a 359 ps slew. We reverted B7. The reverted
scripts, run again from the floorplan, gave B6's placement, tree and global-route reports figure
for figure, so the committed flow stands at B6.

Results
-------

=============================  ==============  ==============  ==============
Figure                         B5 (scratch)    B6              B7
=============================  ==============  ==============  ==============
Placed setup WNS (ps)          -0.5            +43.7           +19.2
Tree setup WNS (ps)            +2.2            +2.2            -0.8
Global-route overflow          162             0               0
Extra iterations               10, congested   14              29
Wire length (um)               486,453         483,615         511,960
Setup WNS at global route      n/a             -66.1           -229.2
Setup TNS at global route      n/a             -1,151          -34,759
Hold left by repair (FF, ps)   n/a             -46.0           -50.2
Utilization, last stage        55.8% (tree)    57.2%           57.5%
=============================  ==============  ==============  ==============

Setup at global route is from the stage report at SS with global-route parasitics, and the hold
figure is what the flow's hold repair left at FF. The tree figures are the tree stage's report
with placement parasitics. Detailed routing was not started, because neither run came
within 30 ps of setup at global route. Not yet run: detailed routing, parasitic extraction,
power, drop, DRC and LVS.

The next run has to make the tree's estimate agree with the routed clock before it is balanced
and hold-repaired, since both runs lost the timing to clock branches that lengthened at global
route. Clock buffers also still need to stay out of the channels by some means that does not
move the congestion to the channel mouths, as B7 did.
