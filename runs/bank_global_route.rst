B3 and B4: the tree and global route of the partition
=====================================================

B3 took the partition through the clock tree and global route. A first tree left 3,730 endpoints
failing hold and 67 ps unrepaired, most of them scan inputs behind long hold-buffer chains,
because the location-ordered chains ran between flops of different clock-gate branches. The
chains are now stitched within each clock-gate branch and the tree is built with balanced levels:

==============================  ============  ============
Figure                          first tree    B3
==============================  ============  ============
Hold-failing endpoints          3,730         1,403
Hold after repair (ps)          -67           met
Hold chains ending on SI        2,604         489
Utilization after the tree      57.6%         55.9%
==============================  ============  ============

Global route of B3 reached zero overflow (M2 at 58% usage), with setup at -25.6 ps over 97
endpoints from global-route parasitics. The worst path ran from the run-length position unit
(``u_position.total``) into ``window_position``.

B4 repeated the run on the rewritten child. The tree met setup (+2.2 ps) and hold, with a mean
register clock arrival of about 449 ps at SS and 189 ps of flop skew. Global route did not converge
after more than 100 extra iterations, so it was stopped. A run that allowed congestion left 212
overflows at the mouths of the two SRAM pin channels and just north of the macros, on the nets of
``u_position``, ``position_value`` and ``lane_byte``. The next run will cap the cell density over the
channel mouths or widen the 10 um channels. Not yet run: detailed routing, parasitic extraction,
power and drop.
