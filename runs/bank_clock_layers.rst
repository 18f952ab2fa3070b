B8: the partition's clock on M5 and M6
======================================

B6 lost its timing at global route to clock nets that came out much longer than the tree had
estimated. We took the tree database of B6 and looked at the worst hold path at FF with
global-route parasitics. Its capturing flop was clocked through ``clknet_leaf_19_clk``, whose
BUFx12 took 146 ps to drive 32 fF into three clock gates no more than 40 um away::

   4   32.05   24.00  146.17  277.06 ^ clkbuf_leaf_19_clk/Y (BUFx12_ASAP7_75t_L)

The buffer stands just east of the east pair, and one of its gates stands 20 um deep in the pin
channel between the two macros of that pair. The tree is estimated on M5, but the stock setting
lets clock nets use M4 as well, and the SRAMs' obstructions reach M4. Global route took the net
up the channel on M5 to the macro tops, then along the crowded channel mouth on M4 and M5 in a
zigzag and back, some 180 um of wire for a 40 um span. The skew that this and similar nets added
after the tree was balanced gave the 966 hold misses of B6, and their hold buffers sat on
setup-critical paths of ``u_position``.

Fix
---

``flow/wsb_bank/grt.tcl`` restricts clock nets to M5 and M6 before global route
(``set_routing_layers -clock M5-M6``), so a clock net crosses the SRAMs on M6 as the tree's
estimate assumes. Nothing before global route changed, so B8 starts from B6's tree database.

Global route still ended with no overflow, after 29 extra iterations against B6's 14. Timing
repair then met setup, and hold repair cleared the remaining 465 hold misses (worst -61.6 ps, at
FF, mostly spine data inputs of ``u_intake``) with 1,601 hold buffers. The stage report::

   Stage: grt, parasitics from global routing
   Cells: 45809 (flops 5726, scan flops 5726, clock gates 108), taps 2529, macros 4
   Area: cells 6121 um2, macros 2809 um2, utilization 56.6%
   Setup: WNS -4.9 ps, TNS -11.1 ps, failing endpoints 5
   Hold: WNS 31.2 ps, failing endpoints 0

=============================  ==============  ==============
Figure (global route)          B6              B8
=============================  ==============  ==============
Extra iterations               14              29
Overflow                       0               0
Wire length (um)               483,615         484,432
Setup WNS (ps, SS)             -66.1           -4.9
Setup TNS (ps, SS)             -1,151          -11.1
Hold left by repair (FF, ps)   -46.0           +10.0
Hold buffers added             178             1,601
Cells after repair             46,973          45,809
=============================  ==============  ==============

Detailed routing
----------------

B8 was the first run to go on to detailed routing. It converged in nine iterations (20,689, 4,350, 3,906,
164, 25, 7, 6, 6 and 0 violations), the last ones on M3 spacing to the supply vias beside the M5
straps near x 97.5 um, and ended with none. Setup improved from -4.9 ps at global route to +81.8 ps in the flow's own
report with extracted parasitics.

The flow's report showed hold at -168 ps on 881 endpoints, all from input ports. Its SDC is the
one written after the tree, whose reference register for the port budgets had the mean clock
arrival then (``g_child[1].u_child.size_table[94]``, 522 ps). Routed, the same register is among
the earliest (255 ps), so every input seemed to arrive about 100 ps early. The sign-off command
reads the SDC on the routed layout and takes the register at the mean, and it found hold met at
every corner. The partition's clock tree runs from 297 to 497 ps at SS with extracted
parasitics. The free-running registers (``rst_n``, ``credit_return``, ``wake``) are the latest,
on delay buffers that the tree builder added against its own estimate of the gated branches.

The first whole sign-off run of the routed partition then failed on:

* setup at SS by 1.3 ps on one endpoint (``position_start_slot`` to ``group_sum[31]``)
* data slew over 320 ps on 45 pins at SS (worst 345.6 ps)
* clock slew over 60 ps at TT on 43 pins (worst 162.5 ps at ``u_intake.write_data[110]``),
  on leaf nets whose registers the tree builder grouped across two SRAM pairs
* port skew at SS on one register (``beat_header``, 68.5 ps from the mean against 58.8 ps)
* gate-level simulation from all ones, where a dispatcher assertion fired before the first reset
  reached it (the bench now turns assertions on 24 cycles into the first reset)
* ``test_mode``, which the partition does not read (now listed, since the partition resets
  synchronously from a scan flop)

ECO by cell flavour
-------------------

``flow/lib/vt_swap.tcl`` runs on the routed and filled database with parasitics extracted in a
session of its own (an extraction reorders the database's wires, and the first GDS written from
such a database lost one M2 segment). It swaps the driver of each slew miss, then each cell on
the setup-failing paths, for its SLVT twin, which has the same footprint and pin shapes. The
routing stands, and ORFS writes the final database, netlist and GDS of the variant ``eco``::

   ECO input  slow setup WNS    -1.3 ps TNS      -1.3 ps, hold WNS    29.7 ps
   ECO input slew misses: 45
   ECO output slow setup WNS    11.6 ps TNS       0.0 ps, hold WNS    29.7 ps
   ECO output slew misses: 13
   ECO: 32 cells swapped to SLVT

The 13 slew misses left hang on two buffers that are already SLVT (``place4199``, a BUFx5 with 12
loads, and ``place4356``). They need a larger buffer, which a flavour swap cannot give. The clock
slew and the port skew need changes to the tree, and stay open.
