E1: the idle interrupt as a functional ECO on T19
=================================================

Release 1.1 adds ``CTRL.IDLE_IRQ_EN`` and the second term of ``ahb_irq`` (``doc/interface.rst``,
Interrupt) and moves ``ID[7:0]`` to 0x02. The RTL of release 1.0.1 stays as it is. The change is
``eco/idle_irq/rtl.patch`` and the bench's is ``eco/idle_irq/tb.patch``; make applies both to a
copy under ``build/eco_idle_irq/src`` and synthesizes the copy with the top's own script and
settings. E1 is the layout that the ECO stage made from the released top's final database (T19
after its flavour ECO), on partition B10's views, at 12 threads, on 2026-12-23.

The patch
---------

``flow/lib/eco_patch.py`` reads both synthesized netlists and compares every register's next
state, every macro input and every output port inside ``u_regs`` (the instance that the patch
touches). The comparison is exact: each cone becomes a BDD over registers, ports and macro
outputs, with the cells' functions from Liberty. A structural comparison was tried first and
was no use, because flat synthesis of the changed RTL maps the rest of the die differently:

==========================================  ==========================  ======================
Comparison                                  Endpoints found changed     Why
==========================================  ==========================  ======================
cone structure, whole die                   4,573                       clock gates are
                                                                        numbered, and 152 of
                                                                        3,752 registers keep
                                                                        the other name of a
                                                                        merged pair
cone structure, clock gates as gates        3,238                       merged names
cone structure, ``u_regs`` only             280                         ABC maps the read mux
                                                                        differently
random simulation, 16,384 vectors           3                           misses the read mux,
                                                                        whose address decode is
                                                                        true once in 2^17
BDD, ``u_regs`` only                        6                           exact
==========================================  ==========================  ======================

The six are the data inputs of ``ahb_irq`` and ``ahb_hrdata[2:0]`` and the clock and data input
of the new flop. Their cones are copied in from the new netlist, except where a net of the
same function already exists in the database, driven by the cell of the same name as in the
released netlist (19 nets are taken so). The script then removes the gates left without a
load, and writes the edits as a Tcl script (``build/eco_idle_irq/edits.tcl``):

=========================================  =====
Item                                       Count
=========================================  =====
gates copied from the new netlist          43
new scan flop (``SDFHx1``)                 1
input buffer for ``ahb_hwdata[2]``         1
hold delay cell (``HB2xp67``), see below   1
gates removed (old cones)                  16
nets whose pins changed                    97
=========================================  =====

Run on two copies of the released netlist, the script finds no endpoint changed. Given a
database without the register port (the partition's), it stops with "cannot run: no register
u_regs.u_core_state_sync.q$_SDFF_PN0_".

Placement, scan and hold
------------------------

``flow/lib/eco_functional.tcl`` applies the edits after ``global_route -start_incremental``,
starts each new cell at the mean place of the placed cells and ports that it shares a net with,
lifts the fill, and legalizes with every other cell locked. No start cell moved. The new flop
takes the clock net and scan enable of its nearest ``ahb_hclk`` register
(``u_regs.copy_tiles_done[28]``, 1.08 um away, on ``clknet_4_6_0_ahb_hclk_regs``) and enters
chain 18 just ahead of it, so chain 18 has 169 flops.

Hold at the changed registers was read on placement estimates against the flavour ECO's aim (6 ps
at FF, 20 ps more for registers fed from an input port). The path from ``ahb_hwdata[2]`` to the
new flop had 15.9 ps against 26; one ``HB2xp67`` ahead of the flop gave 37.7 ps. The others had
34.6 to 45.3 ps.

The first sign-off run of E1 failed ``electrical:port_buffers`` on ``ahb_hwdata[2]``, which the
released logic left unread and which therefore had no input buffer; the patch now gives it one,
placed at the port as the flow places the others.

Routing
-------

The routing ECO did not converge as an incremental route. The attempts, each on the edited
database after ``global_route -end_incremental`` (which routed the 97 nets and left the other
guides as they were):

======  ==================================================  ==================================================
Try     Router setting                                      Outcome
======  ==================================================  ==================================================
1       stock ``detailed_route``, fill in place             151 violations in the first tenth of pass 0, then
                                                            stops: ``[ERROR DRT-1231] Pin
                                                            u_spine.column_data\[470\]$_DFFE_PP_/SE does not
                                                            have access point``, 560 um from any change
2       unchanged nets held as special wiring, as in        161 violations at a tenth and the same DRT-1231;
        ``flow/lib/eco_route.tcl``                          with that pin's net (``net11779``, 61 pins)
                                                            unwired, 321 violations at a tenth; stopped
3       first pass routes only unwired nets (ripup mode     same DRT-1231; after it, 812 violations at the end
        3), repair passes only at markers (mode 0)          of pass 0 and 534 at four tenths of pass 1, about
                                                            10 minutes a pass; stopped
4       as 3, fill lifted while routing                     151 violations at a tenth, same DRT-1231
probe   pass 0 in mode 3 on T19's own ``route.odb``, and    98 violations at a tenth and the same DRT-1231 on
        on ORFS's ``5_2_route.odb`` with its access         both, with no change at all
        points, nothing edited
5       every wire removed, guides kept, stock              6,651, 771, 363, 10 and 0 violations after its
        ``detailed_route``                                  five passes, 27 minutes; 0 antenna violations
======  ==================================================  ==================================================

The probe shows the cause: the router cannot start from its own finished wiring on this die. Read
back, the routing that it drew for T19 (clean at the end of its own run, and at sign-off) shows
violations in its first pass and a pin without an access point, whatever the ripup mode, with
or without fill, access points or the flavour ECO. That is a fault of OpenROAD's detailed router
on a well-formed input, and after the three attempts it stands as a ``tool:`` row in
``signoff/pending``. Try 5, the closing notes' fallback, routes the whole die again from the
guides, so its wiring differs from T19's on 10,257 nets, against the 97 that the patch touches:
the goal ``nets_rerouted`` (at most 97) fails, with its figure, on that row. Every other frozen
item (ports, pins, pin order, outline, placement, clock tree) holds.
