B2 and B5: choosing LANES, and the partition at 8 lanes
=======================================================

The plan estimates 22,000 cells per partition and takes ``LANES`` between 8 and 16 as the sizing
parameter. The first synthesis counts of the flow (LVT, slow corner, clock gates and scan twins in)
were:

=========================  ============  ============  =========
RTL                        LANES = 16    LANES = 8     Flops
=========================  ============  ============  =========
child with record table    48,605        44,296        6,340
child with exact count     48,493        40,405        5,726
=========================  ============  ============  =========

The two counts of the first row come from RTL about twenty minutes apart, and those of the second
row from one RTL. Neither width comes near 22,000, and 8 lanes comes nearer, so ``wsb_pkg`` sets ``LANES`` = 8. Most
of the size is in each child's two-word window and its rotate, the run-length position unit, the
record-size table and the stage registers, which do not scale with ``LANES``. The plan's size
section gives the breakdown. At 8 lanes a row takes two cycles at the crossbar, and the bench's
workload gives 499 rows per child per 1000 cycles, 0.998 on the goal's scale.

B2 placed the 8-lane partition of the first column in 261.4 x 65.3 um at 52.9%. Its 35 failing
endpoints ran from ``rows_done`` to ``head_select`` in the child's record loop. The child was then
rewritten (an exact count of the rows ahead of a word, and whole-record views), and B5 placed it in
249.7 x 63.2 um::

   Outline: 249.696 x 63.180 um, core 15776 um2
   Cells: 39744 (flops 5726, scan flops 5726, clock gates 108), taps 2529, macros 4
   Area: cells 5513 um2, macros 2809 um2, utilization 52.8%
   Setup: WNS -0.5 ps, TNS -0.5 ps, failing endpoints 1
   Hold: WNS 9.5 ps, failing endpoints 0

============================  ============  ============
Figure                        B2            B5
============================  ============  ============
Placed cells (without taps)   43,625        39,744
Utilization                   52.9%         52.8%
Setup WNS (ps)                -17.3         -0.5
Setup TNS (ps)                -391          -0.5
============================  ============  ============

B5 is within the 59 ps (5% of the period) set for placement. The one failing endpoint is left to
the repair after the clock tree.
