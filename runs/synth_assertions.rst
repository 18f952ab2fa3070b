Assertion logic in synthesis
============================

A trial edit of the dispatcher's assertions once took 244 cells out of the synthesized top. At
that time the synthesis script removed formal cells only after ``synth -run fine:``, so we
suspected that logic serving only the assertions was surviving. We traced this at both levels
with the flow's own synthesis (same make settings, 4 threads) in a scratch work folder.

No assertion logic reaches either netlist. ORFS reads the RTL with ``read_slang`` and
``--ignore-assertions``, so no assertion enters the design. The canonicalize step's
``opt_clean -purge`` then removes the child's 8-cycle bookkeeping (``bound_cycle``,
``bound_start``, ``bound_grant``, ``bound_stalled``, ``bound_count``, ``bound_miss``), because
nothing else reads it. The canonical netlist has no ``$check`` cell and no ``bound_*`` name.
The allocator's and the dispatcher's assertions read only functional state. With every
assertion deleted from a copy of the RTL, the top's canonical netlist was unchanged, down to
its automatic names, and its synthesized netlist was the same apart from source attributes.

The partition's count does move when the assertion code is deleted (40,759 against 40,405), but
the cause is not assertion logic. We stopped the runs just before ``abc``, and every variant
handed it the same cells by type, with the same flops and clock gates::

      49690 cells
      11812   $_AND_
      14746   $_MUX_
       7466   $_NOT_
      11321   $_OR_
       4233   $_XOR_
        107   ICGx1_ASAP7_75t_L
          1   ICGx1_ASAP7_75t_R
          4   fakeram_256x64
       5726 submodules
       5726   DFFHQNx1_ASAP7_75t_L

Deleting the code renumbers the automatic names of the netlist, and ABC maps the same logic
differently when it arrives in another order. A dead counter added to the child, which the
canonicalize step also removes, moved the count by 31 cells in the same way. The trial edit
was not kept, so it could not be repeated. Deleting the dispatcher's assertions alone leaves
the top unchanged.

Fix: ``flow/lib/synth.tcl`` now removes formal and print cells right after ``hierarchy -check``,
before generic synthesis, and no longer after it. In the flow as it is, this gives byte-identical
netlists at both levels. To see what the change does when a reader keeps the assertions, we
ran our own canonicalize step without ``--ignore-assertions``. It gave 6 ``$check`` cells in the
partition and 40 in the top. With removal late, the top's netlist before ABC came out
different (12,808 generic cells against 12,832, with 80 more ``$_AND_`` and 80 fewer ``$_OR_``),
so the assertions had shaped the optimization of functional logic. With removal early, it
matched the flow's exactly. In the partition, both orders gave the flow's netlist before ABC.

=============================================  ========  =========  ====================
Run                                            wsb_bank  tenby_wsb  Cells before ABC
=============================================  ========  =========  ====================
flow before the fix                              40,405     14,006  reference
flow after the fix                               40,405     14,006  same (byte-identical
                                                                    netlists)
RTL without assertions, flow before the fix      40,759     14,006  same
assertions kept by the reader, removal late      40,269     14,063  same, top differs
assertions kept by the reader, removal early     40,513     14,044  same
=============================================  ========  =========  ====================

Flops and clock gates are 5,726 and 108 in the partition and 3,755 and 65 in the top in every
run. "Same" in the last column means the same cells by type as the flow's, so the final count
of such a run differs from the flow's only through ABC.

The assertions are still simulated. The partition's bench (``signoff run`` with ``--only bench``)
passed 14 of 14 items, and its Verilator build contains all seven assertions of the allocator,
the child and the dispatcher, in every instance. A small harness that releases a free granule
stops at the allocator's release assertion.

Not checked: the original trial edit (not kept), Icarus (not run), and the stages after
synthesis, which were not rerun because the netlists are identical. The script is part of the
partition's synthesis stage key, so the next ``make`` reruns the whole partition flow from
synthesis. The top reruns its synthesis only, since its later stages hash the netlist itself.
