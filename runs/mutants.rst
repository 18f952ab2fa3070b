Mutant survivors of the partition and the top
=============================================

The sign-off command draws 30 mutants over all modules of a level and 20 more in its control
logic, and the bench must catch 26 and 14 of them. The partition's draws, from its last whole
sign-off run, stood at 26 of 30 and 16 of 20, so the draw over all modules was exactly at the
bar. The top's draws, from ``signoff run signoff/tenby_wsb.toml --only mutants`` on the same
bench, stood at 27 of 30 and 18 of 20. Both levels' draws are of the RTL frozen at commit
530d97a and were kept as they were. Only the bench changed.

Two of the partition's survivors sat in a child's handling of overruns. The errors case has
two overruns by extra beats, a bitmap tile with one extra beat and a run-length tile with
three, and neither showed these faults. The errors run now adds four overruns of its own after
the case's tiles, on child 0 and child 1 of partition 0. They are made of dense
run-length rows, which take exactly one beat each, so parsing stops on the last byte of a
beat. Two tiles carry one extra beat, the smallest overrun, and two carry three, after which
the child has to stop reading and release the rest of its segment unread. Both mutants now
fail the errors run:

.. code-block:: text

   mutant 96:  ERROR: errors tile 38: STATUS reads 00000000, the cluster never went idle
   mutant 106: ERROR: errors tile 37 kind 5: register 008 reads 00000000, expected 8000a105

We worked every other survivor through the RTL. None of them changes a row, a register value
or an error record under inputs that the specification allows. Those marked equivalent change
no port at all, or only an output that the specification leaves undefined. Those marked timing
only move a store read, or the cycle in which a status bit changes, by a cycle or two. The
specification leaves that timing free, so no check that every correct design passes can catch
them. Each of them was also run through the eleven runs of the new bench. Every run passed,
and only mutant 5 moved the cycle in which any run ended (ahb, credits and random).

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 10 50

   * - Mutant
     - Draw
     - Mutation
     - Outcome
     - Test that kills it, or reason
   * - 4
     - all
     - Reset value of bit 1 of each child's ``ret_err_tag`` set to 1 (``wsb_bank.sv`` line 241)
     - equivalent
     - ``ret_err_tag`` is defined only with ``ret_err``, and it loads in the same cycle as
       every ``ret_err`` pulse, so its reset value never goes out with a pulse. The top's
       return stages also take the tag only with an error.
   * - 5
     - all
     - The store's ``favor`` stuck at 0, so child 0 wins every tie (``bank_store.sv`` line 32)
     - timing only
     - The specification leaves the order of two reads in one cycle free at the ports. A child
       drops its request for a cycle after each grant, and while both children read, spine
       writes take at most one cycle in four, so child 1 is still granted within four cycles.
       The ahb, credits and random runs end in other cycles and still pass.
   * - 21
     - all
     - The link entry is written whenever ``alloc_link`` is high, with or without a request
       (``bank_alloc.sv`` line 75)
     - equivalent
     - The extra writes go only to the link entry of the intake's current granule. Inside a
       tile, the next real allocation overwrites that entry before the segment reaches its
       child. After the tile it is the segment's last granule, whose link a child never follows
       (both the read and the walk finish on it), and the next header clears ``alloc_link``.
   * - 23
     - all
     - The chunk test stuck at 1 in ``pair_take`` of child 1 (``bank_child.sv`` line 491)
     - timing only
     - The lane stage still places each value by its own lane, so the rows are unchanged. Only
       the run-length head reaches the row's last pair on the first chunk instead of the
       second, which can start a store read one cycle earlier. The window's room check still
       guards the words in use.
   * - 91
     - control
     - ``!align_done`` dropped from ``underrun`` of child 1 (``bank_child.sv`` line 538)
     - equivalent
     - Once the final row is out, the underrun condition needs every word of the segment in the
       window. The last word lands only after the read sequencer has moved on, and the segment
       pops in that same cycle. A late underrun flag is then cleared by the next segment load
       before any pop can report it.
   * - 95
     - control
     - Reset value of ``done_rle`` set to 1 (``bank_rle_position.sv`` line 52)
     - equivalent
     - ``done_rle`` is read only together with ``done``, which resets to 0 and rises only in the
       cycle after a start, which loads ``done_rle``.
   * - 96
     - control
     - ``read_loaded && !read_walk`` inverted in ``stop_reads`` of child 0 (``bank_child.sv``
       line 168)
     - killed
     - ``+test=errors``: after the three-beat overrun on child 0 the child never starts its walk,
       and the cluster never goes idle.
   * - 106
     - control
     - Bit 2 of ``rle_head`` stuck at 1 in ``head_after`` of child 1 (``bank_child.sv`` line 549)
     - killed
     - ``+test=errors``: when the last pair is pair 15 of a word, the head lands four bytes into
       the next word, and the one-beat overrun on child 1 is reported as a clean tile.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 10 50

   * - Mutant
     - Draw
     - Mutation
     - Outcome
     - Test that kills it, or reason
   * - 11
     - all
     - ``~desc_valid`` stuck at 1 in the ingress ``empty`` (``wsb_ingress.sv`` line 64)
     - timing only
     - ``STATUS.IDLE`` can be 1 in the one cycle in which a descriptor waits in the ingress
       buffer while everything else is idle, since the queue takes it in the next cycle. The
       ports do not show when the partitions' last credits come home, and a read may return
       any value of the last 12 fabric cycles, so a read cannot tell the two designs apart.
   * - 19
     - all
     - Reset value of the spine's ``back_err`` set to 1 (``wsb_spine.sv`` line 150)
     - equivalent
     - Each return stage loads again in the first cycle after its column leaves reset, so the
       false pulses have left stage 0 a few cycles after the spine's reset is released. The
       dispatcher and the status counters stay in reset for 16 cycles after that release and
       never see them.
   * - 22
     - all
     - Bit 0 of ``rows_done + RLE_LIMIT`` inverted in ``rle_allow`` of child 0 of ``u_bank3``
       (``bank_child.sv`` line 736)
     - timing only
     - The run-length read limit becomes 3 rows ahead on even rows and 1 on odd ones. The room
       check still guards the window, so only the cycle of a store read moves. An earlier read
       can break the 8-cycle rule from a read grant to its first row, which the ports do not
       show. The child's assertion checks that rule, and the mutant flow leaves assertions out.
   * - 90
     - control
     - Bit 8 of ``rows_done`` stuck at 0 on its increment in child 0 of ``u_bank6``
       (``bank_child.sv`` line 639)
     - equivalent
     - ``rows_done`` reaches 256 only with the final row of a 256-row tile, which also sets
       ``align_done``. After that every use either needs ``align_done`` low (``go``,
       ``underrun``, ``rows_left``) or feeds a read decision that ``stop_reads`` already blocks
       on that segment, and the next segment load clears ``rows_done``.
   * - 107
     - control
     - The first three terms of ``scan_step`` stuck at 1 in child 1 of ``u_bank2``
       (``bank_child.sv`` line 695)
     - timing only
     - The scan pointer then also walks run-length words, idle cycles and the bytes after a
       bitmap tile's last record. It feeds only the bitmap read decision and is reloaded with
       every segment. It can pass the last record only once the word that holds it has landed,
       and in a legal tile that is the last word. In an overrun by extra beats it can hold back
       the read of an extra word, which the walk then releases, so only the cycle in which the
       segment finishes moves.

Scores
------

=========  =======  ==========  ==========
Level      Draw     Before      After
=========  =======  ==========  ==========
partition  all      26 of 30    26 of 30
partition  control  16 of 20    18 of 20
top        all      27 of 30    27 of 30
top        control  18 of 20    18 of 20
=========  =======  ==========  ==========

The figures after come from ``signoff run signoff/wsb_bank.toml --only
lock,design,bench,mutants`` and ``signoff run signoff/tenby_wsb.toml --only
lock,design,bench,coverage,mutants`` on the new bench, in which every run passed.

The partition's draw over all modules still stands exactly at the bar. Its four survivors are
two equivalent mutants, which the command could not prove within its time, and two that only
move a store read. The top's five survivors are not caught either, for the reasons in its
table. The reasons come from reading the RTL and were not proved by a tool.
