B9: the partition repaired on global-route parasitics
=====================================================

B9 runs the partition again from its placement with the flow of commit a77c48f. It follows
three findings of B8.

Port budgets at global route
----------------------------

The SDC picks the register whose clock arrives at the mean as the reference of every port
budget, and it does so when it is read. The flow reads the SDC written after the tree, whose
register was picked on placement parasitics, so the flow's repair at global route aimed the
input budgets at the wrong edge. ``flow/lib/grt_repair.tcl`` now reads the SDC again on
global-route parasitics after the flow's own repair and repairs setup and hold once more. The
first trial, on the stock clock tree, showed how much the stale reference hid::

   grt_repair: before
   worst slack max -121.38
   worst slack min -41.51
   grt_repair: after
   worst slack max 0.17
   worst slack min 10.05

On the tree that B9 kept (below) the stale reference hid less (setup -2.4 ps, hold -1.8 ps), and
the second repair ended at +0.4 ps and +10.0 ps. The top does the same in ``flow/tenby_wsb/grt.tcl``.

Clock leaves
------------

B8 missed the 60 ps clock-slew limit at TT on 43 pins after routing. With global-route
parasitics the same flow gave 84 pins over the limit, worst 172 ps, on leaf nets whose sinks
lie in a row along an SRAM pair (up to 127 um across). We expected those nets on M5 and M6,
where ``flow/wsb_bank/grt.tcl`` puts the clock, but their guides are on M2 and M3::

   clknet_4_4__leaf__38111_  guides 109  M1 7  M2 59  M3 34  M4 8  M5 1
   clknet_leaf_19_clk        guides  82  M1 5  M2 5   M3 5   M4 5  M5 46  M6 16

A global route of the tree database alone, with the clocks defined, gave the same picture
(768 of 1,070 clock nets mostly on M2 and M3). The global router keeps only the clock nets that
drive buffers and clock gates to the clock layers, and routes each leaf net into registers on
the signal layers, where it winds round the SRAM pin channels. The comment in
``flow/wsb_bank/grt.tcl`` said every clock net went to M5 and M6, and now says which do (a
comment change only, so the stages of B9 stand).

Leaves of at most 10 sinks within 30 um (``CTS_ARGS``), against the stock 20 sinks and 50 um,
lowered the count at global route from 84 to 49 pins, though the tree builder still made some
leaves over 100 um long (``clknet_leaf_40_clk_regs``, 11 pins over 106 um) and the worst pin
rose to 225 ps. B9 keeps the smaller leaves. Splitting each long leaf into two drivers at the
same level, each placed by its half of the sinks, is the next step and is not written yet.

=================================  ==============  ==============
Figure (global route, TT)          stock leaves    B9 leaves
=================================  ==============  ==============
Clock buffers                      859             889
Hold buffers at the tree stage     2,899           2,974
Clock pins over 60 ps              84              49
Worst clock-pin slew (ps)          172.1           225.4
Overflow                           0               0
Setup after second repair (ps)     +0.17           +0.36
Hold after second repair (ps)      +10.05          +10.02
=================================  ==============  ==============

Data slew
---------

The 13 data-slew misses of B8 (331 ps against 320 at SS) sat behind buffers that the repair at
global route had sized to the limit, and detailed routing added a few per cent. ``SLEW_MARGIN``
is now 10 at both levels, so global route repairs to 288 ps.

Detailed routing and ECO
------------------------

Detailed routing converged in eight iterations (20,991, 4,564, 4,139, 216, 50, 6, 6 and 0
violations), in 2 h 38 min on 8 threads. This machine took about three times as long as the one
that ran B8. Routed, setup came out 33 ps worse than at global route, where B8 had gained 87 ps.
The flavour ECO then swapped 90 cells on the failing paths to SLVT and cleared the slew misses::

   ECO input  slow setup WNS   -33.1 ps TNS     -96.8 ps, hold WNS    26.7 ps
   ECO input  fast setup WNS   200.0 ps TNS       0.0 ps, hold WNS    -0.8 ps
   ECO input slew misses: 12
   ECO output slow setup WNS     3.1 ps TNS       0.0 ps, hold WNS    26.7 ps
   ECO output fast setup WNS   200.0 ps TNS       0.0 ps, hold WNS     0.1 ps
   ECO output slew misses: 0
   ECO: 90 cells swapped to SLVT

These are the flow's own figures, from the SDC with the test ports left free and one extraction
for both corners.

Sign-off
--------

The whole sign-off run of B9 (with ``--record``) passed 25 checks, among them setup and hold at
every corner and mode (+3.1 ps and +0.1 ps), data slew, DRC on the command's sample of 36 of the
die's 175 windows, the traced LVS, drop (VDD 0.20%, VSS 0.20%), power (13.64 mW at TT),
gate-level simulation, coverage and mutants (26 of 30 and 16 of 20). It failed on:

* the pending row for data slew, since nothing fails there any more (the row is removed)
* clock slew at TT on 48 pins, worst 206.0 ps at ``g_child[1].u_child.head[3]``
* port skew, with 131 of 576 port registers outside the window at SS (worst ``beat_data[140]``
  78.7 ps before the mean, against 58.8 ps) and 8 at TT (59.2 ps), where B8 had one register
  out at SS

With the rows brought up to date, a run of ``clocks`` and ``electrical`` alone (``--only``, its
own ``--out``) gave electrical PASS and clocks OPEN, so the partition's one open check is clocks.

=================================  ==============  ==============
Figure (sign-off)                  B8              B9
=================================  ==============  ==============
Setup WNS (ps, SS)                 +11.6           +3.1
Hold WNS (ps)                      +0.9            +0.1
Data-slew pins over 320 ps (SS)    13              0
Clock pins over 60 ps (TT)         43              48
Worst clock-pin slew (ps, TT)      162.5           206.0
Port registers out of window (SS)  1               131
Port registers out of window (TT)  0               8
SLVT swaps in the ECO              32              90
Power (mW, TT)                     13.67           13.64
=================================  ==============  ==============

``make scan-check`` on B9's sign-off netlist (Icarus) shifted both chains clean, 2,927 bits
compared on each, and its SLVT share is 0.73% of 45,750 cells.

The smaller leaves did not lower the routed clock slew, and the port registers now spread
wider. We have not yet found which change (the leaf size at the tree stage or the second repair at
global route) moved the port registers. The top has not been run on B9's views.
