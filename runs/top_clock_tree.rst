T3: the stock clock tree at the top
===================================

A trial of the stock tree builder on T2 put the 65 clock gates and the eight partitions on its
macro tree (75 sinks) and the 643 ungated flops on a register tree, so the gated and free branches
ended far apart: 347 ps of skew and 600 to 930 ps of insertion delay. Hold then failed on 774 scan
inputs, 1,062 data inputs and 131 partition inputs (worst -229 ps), and hold repair stopped with
RSZ-0060 (its buffer limit) after 4,693 hold buffers. The run was made in a scratch folder, and its
log is not kept. The fix is the plan's own clock structure: a trunk east along the spine
band with a tap at each column, the gated branches balanced against the free ones, and chains
ordered within a clock-gate branch as in the partition. Not yet run.
