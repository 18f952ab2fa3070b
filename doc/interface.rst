Interface of tenby-wsb
======================

The cluster ``tenby_wsb`` takes compressed weight tiles from the global buffer, keeps each
one in the segment store of one of its eight partitions (``wsb_bank``), and expands it into
16-byte dense rows that are written into the register file of one PE row. Each partition has
two children, and each child drives its own PE row port, so the cluster has sixteen PE row
ports. This document gives what is seen at the ports and registers of both levels, and the
plan explains how the design meets it.

Throughout, ``LANES`` is the parameter of ``wsb_pkg`` (8 in the design as built). Child
``c`` of the cluster (0 to 15) is child ``c % 2`` of partition ``c / 2``. A cycle is a
``core_clk`` cycle unless it is called a fabric cycle (``ahb_hclk``).

Clocks and modes
----------------

===========  ===========  =====================================================
Clock        Period       Use
===========  ===========  =====================================================
core_clk     1176 ps      every port except the AHB port (850 MHz)
ahb_hclk     4.0 ns       AHB port and registers (250 MHz), asynchronous to core_clk
both         10 ns        scan shift
===========  ===========  =====================================================

The design has two modes. In ``func`` the inputs ``test_mode`` and ``scan_en`` are held low.
In ``shift`` both are held high and both clocks run at 10 ns. No port is on a divided or
generated clock.

In ``func``, ``ahb_hclk`` may stop between AHB transfers. The core keeps the ``CTRL`` that it
last received, and reads are current again 16 fabric cycles after the clock restarts.

Both resets are active low and act synchronously, because no flop in the design has an
asynchronous reset. The source of
``core_rst_n`` may assert it at any time and releases it in any cycle, and it must stay low for
at least 16 cycles with ``core_clk`` running. ``ahb_hresetn`` is asserted and released
synchronously to ``ahb_hclk`` as AHB requires, and it must stay low for at least two fabric
cycles. What each reset does is given under `Resets`_.

Top-level ports
---------------

=================  =====  =====  ==========  ==============================================
Port               Dir    Width  Clock       Use
=================  =====  =====  ==========  ==============================================
core_clk           in     1                  core clock
core_rst_n         in     1                  core reset, active low
ahb_hclk           in     1                  fabric clock
ahb_hresetn        in     1                  fabric reset, active low
gbuf_tile_valid    in     1      core_clk    tile beat offered
gbuf_tile_data     in     256    core_clk    tile beat, byte k at bits [8k+7:8k]
gbuf_tile_last     in     1      core_clk    final beat of a tile
gbuf_tile_ready    out    1      core_clk    tile beat taken when valid and ready are high
gbuf_desc_valid    in     1      core_clk    descriptor offered
gbuf_desc_data     in     64     core_clk    descriptor (see `Descriptor`_)
gbuf_desc_ready    out    1      core_clk    descriptor taken when valid and ready are high
pe_row_valid       out    16     core_clk    child c writes a row (bit c)
pe_row_last        out    16     core_clk    the row is the final row of its tile
pe_row_fp8         out    16     core_clk    the tile holds FP8 bytes (0 for INT8)
pe_row_addr        out    160    core_clk    child c at [c*10 +: 10], register-file row
pe_row_data        out    2048   core_clk    child c at [c*128 +: 128], row byte i at [8i+7:8i]
pe_row_credit      in     16     core_clk    one-cycle pulse returns one credit to child c
ahb_hsel           in     1      ahb_hclk    AHB-Lite slave select
ahb_haddr          in     12     ahb_hclk    byte address
ahb_htrans         in     2      ahb_hclk    transfer type
ahb_hwrite         in     1      ahb_hclk    write when high
ahb_hsize          in     3      ahb_hclk    transfer size, only 2 (32 bits) is served
ahb_hwdata         in     32     ahb_hclk    write data
ahb_hready         in     1      ahb_hclk    previous transfer complete
ahb_hreadyout      out    1      ahb_hclk    this slave's ready
ahb_hresp          out    1      ahb_hclk    1 for ERROR
ahb_hrdata         out    32     ahb_hclk    read data
ahb_irq            out    1      ahb_hclk    error or idle interrupt, active high
test_mode          in     1                  low in func, high in shift
scan_en            in     1                  low in func, high in shift
scan_in            in     19                 scan chain inputs
scan_out           out    19                 scan chain outputs
=================  =====  =====  ==========  ==============================================

Scan chain ``2p+c`` (0 to 15) is chain ``c`` of partition ``p``. Chains 16 and 17 hold the
top's ``core_clk`` flops and chain 18 its ``ahb_hclk`` flops. In the RTL, ``scan_out[18:16]``
are tied low and every partition ties its own ``scan_out`` low, because the chains are
stitched by the flow.

Global buffer streams
---------------------

Both streams follow the usual valid/ready rules. A transfer happens in a cycle where valid and
ready are both high. Once the source raises valid it keeps valid high and the data (with
``gbuf_tile_last``) unchanged until the transfer. Valid never waits for ready. Ready may
be high without valid, and a cycle with valid and ready both high is always a transfer.

The streams are paired in order. The n-th descriptor taken belongs to the n-th tile, and a
tile is every beat up to and including the next beat with ``gbuf_tile_last``. The global
buffer may hold back tile n until descriptor n is taken, and the cluster may take up to two
beats of tile n before it. The global buffer must offer tile n without waiting for a later
descriptor to be taken, and it must offer descriptors without waiting for tile beats to be taken.

A descriptor goes into an 8-entry queue. With the two-entry ingress buffer in front of it, the
cluster takes up to 10 descriptors while the head waits. The tile of the descriptor at the head
of the queue is taken at the pace given under `Dispatch`_. Both ready outputs are low while
``CTRL.ENABLE`` is 0 in the core, and during a core reset as described under `Resets`_.

Descriptor
----------

=========  ======================================================  ==========
Bits       Field                                                   Legal
=========  ======================================================  ==========
[0]        format: 0 bitmap, 1 run-length                          any
[1]        element type: 1 FP8, 0 INT8                             any
[10:2]     rows in the tile                                        1 to 256
[18:11]    compressed length in 32-byte beats                      1 to 128
[28:19]    first register-file row (``pe_row_addr`` of row 0)      any
[44:29]    child mask, bit c allows child c                        not zero
[52:45]    tag, returned in ``ERROR_INFO``                         any
[63:53]    reserved                                                zero
=========  ======================================================  ==========

Row i of a tile is written at ``pe_row_addr`` = (first + i) mod 1024, with ``pe_row_fp8``
equal to bit 1 of its descriptor. A descriptor with any field outside its legal range is
illegal. What happens to it is given under `Errors`_.

Tile formats
------------

A tile's compressed bytes are its beats in order, byte 0 of the first beat first. A tile holds
rows x 16 output bytes, and output byte j goes to byte ``j % 16`` of row ``j / 16``. Each byte
is an FP8 or INT8 value and the cluster does not look inside it. A byte of 0x00 is a zero in
both types, and FP8 negative zero (0x80) is an ordinary nonzero byte.

Bitmap format
~~~~~~~~~~~~~

Every row is a record made of a 16-bit mask and then the nonzero bytes of the row. The mask
comes first as two bytes, low byte first, and bit i is set when byte i of the row is nonzero.
Exactly popcount(mask) value bytes follow, in lane order (lane 0 first). Output byte i of the
row is the next value byte if mask bit i is set, else 0x00. Records are packed back to back and
cross beat boundaries freely. A record takes 2 to 18 bytes, and a half-density row (8 nonzero
bytes) takes 10.

Example. A 3-row FP8 tile for first row 0x040, any child, tag 0x2A has the descriptor
``0x00055fffe200080e``. Its rows are:

* row 0 holds 0x11 in lane 0, 0x22 in lane 5 and 0x33 in lane 15, so the record is
  ``21 80 11 22 33``,
* row 1 is all zero, so the record is ``00 00``,
* row 2 holds 0x80 in lane 1, so the record is ``02 00 80``.

The ten bytes fit one beat, and the other 22 bytes are padding. As written on
``gbuf_tile_data`` (byte 31 on the left) with ``gbuf_tile_last`` high::

  0000000000000000000000000000000000000000000080000200003322118021

The child writes three rows. ``pe_row_data`` is shown with byte 15 on the left.

=====  ================  ================================  ===========
Row    ``pe_row_addr``   ``pe_row_data``                   ``pe_row_last``
=====  ================  ================================  ===========
0      0x040             33000000000000000000220000000011  0
1      0x041             00000000000000000000000000000000  0
2      0x042             00000000000000000000000000008000  1
=====  ================  ================================  ===========

Note that padding is only padding once the rows are complete. Had the descriptor said 20
rows, the 22 zero bytes after row 2 would be read as eleven all-zero records (rows 3 to 13),
the bytes would run out before row 14, and the tile would be an underrun with rows 0 to 13
written and none of them marked last.

Run-length format
~~~~~~~~~~~~~~~~~

The tile is a list of byte pairs, a zero count n (0 to 255) and then a value v. Each pair
expands to n bytes of 0x00 followed by v, and the output bytes fill the rows in order. A pair
may span rows, and v may itself be 0x00. A child expands up to ``LANES`` pairs into
``LANES`` output bytes per cycle, so with ``LANES`` = 8 a row takes at least two cycles.

Example. A 2-row INT8 tile for first row 0x100, children 0 and 1 only, tag 0x2B has the
descriptor ``0x0005600068000809``. Its pairs are (3, 0x7F), (0, 0x01), (12, 0x05) and
(13, 0x00), which give 4, 1, 13 and 14 bytes, 32 in all. The pair (12, 0x05) covers bytes 5 to
17, so it spans rows 0 and 1. The beat is::

  000000000000000000000000000000000000000000000000000d050c01007f03

=====  ================  ================================  ===========
Row    ``pe_row_addr``   ``pe_row_data``                   ``pe_row_last``
=====  ================  ================================  ===========
0      0x100             0000000000000000000000017f000000  0
1      0x101             00000000000000000000000000000500  1
=====  ================  ================================  ===========

Had the last pair been (14, 0x00), it would need 15 bytes where 14 remain. The 14 zero bytes
that fit would still be written, row 1 with ``pe_row_last``, and the tile would be an overrun.

End of a tile
~~~~~~~~~~~~~

Parsing stops in both formats as soon as the tile's rows x 16 output bytes are complete. The
rest of that beat is padding and may hold any value. A tile whose bytes run out early or go on
for more beats is a content error (see `Errors`_).

Dispatch
--------

The dispatcher keeps three kinds of credit, all loaded at a core reset:

* granules for each partition, 64 at reset,
* segment slots for each child, 4 at reset,
* granules held by each child, 0 at reset.

The descriptor at the head of the queue needs G = ceil(beats / 4) granules. Child c is a
candidate when all of these hold:

* bit c of the descriptor's child mask is set,
* child c has a slot credit,
* its partition has at least G granule credits,
* the granules that child c holds plus G are at most 32.

Among the candidates the dispatcher picks the child holding the fewest segments, that is the
one with the most slot credits. Ties go to the first tied candidate at or after a rotating
pointer, counting upwards from the pointer through child 15 and back to child 0. The pointer
starts at 0 after a core reset and moves to the chosen child plus 1. With no candidate, the
head descriptor waits, and the descriptors behind it wait too, because the queue is never
bypassed. An illegal descriptor never waits for a candidate.

For example, with the pointer at 5, a tile allowed on children 4 to 7, child 4 holding one
segment and children 5 to 7 holding none, the dispatcher picks child 5 and moves the pointer
to 6. The next such tile, if nothing has drained, goes to child 6.

The dispatcher then sends a header beat and the tile's data beats down the spine to the
chosen partition, and it takes the beats from ``gbuf_tile_data`` as it sends them. The header
needs no store cycle. Data beats to one partition are paced by how many children of that
partition hold segments other than the one being sent:

==================================  ==================================
Children already holding segments   Data beats to the partition
==================================  ==================================
both                                at most one in any 4 cycles
one                                 at most one in any 2 cycles
none                                one in every cycle
==================================  ==================================

The pacing counts at the spine. The ingress buffer holds two beats, so over any window of 8
cycles or more the port takes at most two beats more than the table gives. A 128-beat tile is
therefore taken in about 512 cycles when both children are busy.

PE row port
-----------

Each child has its own row port. In a cycle with ``pe_row_valid`` high, the child writes
``pe_row_data`` into register-file row ``pe_row_addr``. ``pe_row_last`` marks the final row of a
tile, and ``pe_row_fp8`` repeats the tile's element type. Every row output comes straight from
a register. The other outputs have no meaning while ``pe_row_valid`` is low.

A child holds 8 credits after a core reset and spends one for each row it writes. Each one-cycle
pulse on ``pe_row_credit`` returns one credit, and the PE row may return it in the cycle after
the row at the earliest. A credit pulse in cycle t can be spent by a row in cycle t+1 at the
earliest. So, counting from the end of the last core reset, the rows a child has written up to
and including cycle t, less the credit pulses it has received before cycle t, never exceed 8.
A pulse that would give a child more than 8 credits is a fault of the PE row, and the child's
count stays at 8.

A child expands its tiles one at a time, in the order the dispatcher sent them, and writes the
rows of a tile in order. It writes at most one row every 16 / ``LANES`` cycles, which is one
row every two cycles with ``LANES`` = 8. The specification's goal for the workload is at least
0.9 of that rate per child, taken as ``child_rows_per_kcycle`` x 16 / (1000 x ``LANES``),
while every child expands half-density bitmap tiles and writes arrive. With ``LANES`` = 8 a
child can keep its full rate while the PE row returns each credit within 10 cycles of its row.
With ``LANES`` = 16 the read loop keeps a child below its full rate, and credits returned
within 3 cycles of their rows do not slow it further. Fully dense bitmap tiles, and run-length
tiles of half density or more, run slower, at the rates given in the plan.

A child starts a tile only after its last beat is in the store. From then on, with credits in
hand, the first row that a store word completes is written at the port at most 8 cycles after
that word's store read is granted. The PE array's schedule depends on this bound, and an
assertion in the child checks it.

Partition interface
-------------------

The partition ``wsb_bank`` is hardened once and placed eight times. Its PE row and test ports
connect straight to the top's ports with no logic between. The rest of its ports face the
spine.

==============  =====  =====  ==========================================================
Port            Dir    Width  Use
==============  =====  =====  ==========================================================
core_clk        in     1      core clock, ungated
core_rst_n      in     1      core reset from the spine, synchronous to core_clk, active low
spine_wake      in     1      high in the cycle before every cycle with spine_valid high
spine_valid     in     1      a beat for this partition
spine_hdr       in     1      the beat is a header
spine_last      in     1      last data beat of the tile
spine_abort     in     1      with spine_last, the tile had a framing error
spine_data      in     256    header fields or tile bytes
ret_gran        out    2      bit c pulses once for each granule child c releases
ret_slot        out    2      bit c pulses when child c finishes a segment (slot free again)
ret_done        out    2      bit c pulses when child c finishes a segment with no error
ret_err         out    2      bit c pulses when child c finds a content error
ret_err_over    out    2      with ret_err, bit c is 1 for overrun, 0 for underrun
ret_err_tag     out    16     with ret_err, child c's tag at [c*8 +: 8]
pe_row_valid    out    2      child c at bit c
pe_row_last     out    2      child c at bit c
pe_row_fp8      out    2      child c at bit c
pe_row_addr     out    20     child c at [c*10 +: 10]
pe_row_data     out    256    child c at [c*128 +: 128]
pe_row_credit   in     2      child c at bit c
test_mode       in     1      low in func
scan_en         in     1      low in func
scan_in         in     2      two chains
scan_out        out    2      two chains, tied low in the RTL
==============  =====  =====  ==========================================================

Every input is registered on entry and every output comes from a register. The plan gives
the partition's port budgets. Partition p stands in column p % 4 (0 is the west end).
Partitions 0 to 3 form the north row and 4 to 7 the south row.

Spine beats
~~~~~~~~~~~

A tile reaches a partition as one header beat (``spine_hdr`` high) and then its data beats,
with ``spine_last`` on the final one. Header fields in ``spine_data`` are below, and every
other bit is zero.

=========  ================================================
Bits       Field
=========  ================================================
[0]        child within the partition
[1]        format: 0 bitmap, 1 run-length
[2]        FP8
[11:3]     rows, 1 to 256
[19:12]    beats, 1 to 128
[29:20]    first register-file row
[37:30]    tag
=========  ================================================

For the bitmap example above sent to child 1, the header is ``0x0a8400101d`` in bits
[39:0]. A header is followed by exactly ``beats`` data beats, unless a beat with both
``spine_last`` and ``spine_abort`` ends the tile early. Data beat k of a tile is stored in
granule k / 4 of its segment, at word k % 4. Beats to one partition are paced as under
`Dispatch`_, and the header and data beats of one tile are never interleaved with another
tile's.

Both partitions of a column see the same ``spine_data``, ``spine_hdr``, ``spine_last`` and
``spine_abort``. Only ``spine_valid`` and ``spine_wake`` are their own.

Return path
~~~~~~~~~~~

``ret_gran``, ``ret_slot``, ``ret_done`` and ``ret_err`` are one-cycle pulses, one for each
event, and ``ret_err_over`` and ``ret_err_tag`` are read only with ``ret_err``. A child releases at most one granule a
cycle, and it releases every granule of a segment once the segment's last word has been read
(or, for an aborted segment, without reading it, once the child has read the segment directly
ahead of it and is expanding that one). ``ret_done`` or ``ret_err`` comes in the same cycle as the segment's
``ret_slot``, and an aborted segment has neither. The order of a segment's
``ret_gran`` pulses against its ``ret_slot`` is free, because the dispatcher counts granules
and slots apart.

Segment store and allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store has one port and does one access a cycle. A spine data beat always takes it. The
two children's reads share the remaining cycles round-robin. The SRAM enables are low in every
cycle without an access. On the first beat of each granule the partition allocates one
granule, and in the same cycle each child may release one. A granule released in a cycle can
be allocated in that same cycle. Because the dispatcher holds the partition's granule credits,
an allocation always finds a free granule.

Registers
---------

The register port is an AHB-Lite slave on ``ahb_hclk`` with zero wait states. A transfer is
started in a cycle where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and its
data phase is the next cycle. IDLE and BUSY transfers get an OKAY response and have no effect.
``ahb_haddr[1:0]`` are ignored.

Only 32-bit transfers (``ahb_hsize`` = 2) are served. Any other size gets the two-cycle ERROR
response (``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high) and has no effect.
Unmapped offsets read 0 and ignore writes with an OKAY response. ``ahb_hrdata`` is 0 except
in the data phase of a served read. A read that directly follows a write to ``CTRL``
returns the written value.

======  ==============  ===================  ==============  ====================================
Offset  Register        Access               Reset           Fields
======  ==============  ===================  ==============  ====================================
0x000   CTRL            RW                   0x0000_0001     [0] ENABLE, [1] IRQ_EN, [2] IDLE_IRQ_EN
0x004   STATUS          RO                   0x0000_0001     [0] CORE_RESET, [1] IDLE, [2] ERROR
0x008   ERROR_INFO      RO, W1C on [31]      0x0000_0000     [2:0] KIND, [15:8] TAG, [31] VALID
0x00C   TILES_ACCEPTED  RO                   0x0000_0000     descriptors taken from the stream
0x010   TILES_DONE      RO                   0x0000_0000     tiles whose rows were all written without error
0x014   ERROR_COUNT     RO                   0x0000_0000     errors of every kind
0x018   ID              RO                   0x5753_0802     {16'h5753, LANES[7:0], 8'h02}
======  ==============  ===================  ==============  ====================================

Bits not listed read 0, and writes to read-only registers are ignored with an OKAY response.
``ID[7:0]`` is the revision: 0x01 in releases 1.0 and 1.0.1, 0x02 from release 1.1, which adds
``CTRL.IDLE_IRQ_EN`` (see `Interrupt`_). Every other register behaves as in revision 0x01.

``CTRL.ENABLE`` = 0 holds both ready outputs low, so no descriptor or tile beat is taken.
Tiles whose beats are all in the cluster are still expanded, and a tile in the middle of its
beats waits. ``CTRL.IRQ_EN`` and ``CTRL.IDLE_IRQ_EN`` enable the two terms of ``ahb_irq``
(see `Interrupt`_).

``STATUS.CORE_RESET`` is 1 while the core is held in reset. ``STATUS.IDLE`` is 1 when the
ingress and descriptor queue are empty, no tile is being taken or discarded, and every
partition has given back all of its granules and slots. Outstanding PE credits do not clear
IDLE. ``STATUS.ERROR`` equals ``ERROR_INFO.VALID``.

``ERROR_INFO`` holds the first error recorded since the last clear or reset, with its kind and
the tag of its descriptor. Writing 1 to bit 31 clears it, and other written bits are ignored.
The counters count up by one for each event (several in one cycle add up) and wrap at 2^32.
``TILES_ACCEPTED`` counts every descriptor taken, legal or not.

Interrupt
~~~~~~~~~

``ahb_irq`` is a register on ``ahb_hclk``. In each fabric cycle n it takes

    ``(CTRL.IRQ_EN and ERROR_INFO.VALID) or (CTRL.IDLE_IRQ_EN and STATUS.IDLE)``

and shows it in cycle n + 1. The two ``CTRL`` bits are the stored values of cycle n, and the two
status fields are the values that a read whose address phase is in cycle n would return (so a
clear of ``ERROR_INFO`` in its data phase in cycle n already counts). The driver clears the bit
to take the interrupt down.

The idle term is a level of the fabric's copy of IDLE, so it says only that the copy reads
IDLE. A driver that waits for a batch of tiles to drain sets ``IDLE_IRQ_EN`` once
``TILES_ACCEPTED`` shows that the cluster has taken the batch, and its handler reads the
counters before it takes the batch as done. Set any earlier, the bit can raise ``ahb_irq`` before
the work starts: a write of 0x5 (``ENABLE`` and ``IDLE_IRQ_EN``) with descriptors waiting at the
port raises it two cycles later, before the new ``ENABLE`` reaches the core. A copy is taken
about every 4 fabric cycles at the nominal clocks, so a busy spell shorter than that can pass
between two copies and never clear IDLE. A core reset also ends with IDLE read as 1 (see the
table), while the counters restart at 0.

====================================================  ======================================================================
Case                                                  ``ahb_irq`` (idle term; the error term is as in revision 0x01)
====================================================  ======================================================================
reset value                                           ``IDLE_IRQ_EN`` = 0, ``ahb_irq`` = 0
``CTRL`` write in its data phase in cycle n           the bit is stored at the end of cycle n, and ``ahb_irq`` follows from
                                                      cycle n + 2; a write that clears it takes ``ahb_irq`` down in n + 2
                                                      unless the error term holds it
``STATUS.IDLE`` changes in cycle n, bit set           ``ahb_irq`` follows in cycle n + 1, rising or falling
``CTRL`` written in the cycle where IDLE changes      each term uses the old value of its bit and the new IDLE: with the bit
                                                      newly set, ``ahb_irq`` rises in n + 2 if IDLE is then still 1
core alone in reset                                   ``IDLE_IRQ_EN`` is kept; while ``STATUS.CORE_RESET`` reads 1, IDLE reads
                                                      0, so ``ahb_irq`` is 0 from one cycle after ``CORE_RESET`` reads 1 (up
                                                      to 7 fabric cycles after ``core_rst_n`` falls; until then no new copy
                                                      is taken and it follows the last copy before the reset)
first cycles after the core's reset ends              IDLE reads 1 from the first cycle in which ``CORE_RESET`` reads 0, since
                                                      the core is then empty, so ``ahb_irq`` is 1 from the next cycle with the
                                                      bit set, and follows the core's IDLE once its first copy arrives
fabric alone in reset                                 ``ahb_irq`` 0 while ``ahb_hresetn`` is low; the bit is cleared to 0
first cycle after the fabric's reset ends             ``ahb_irq`` 0, and it stays 0 until the bit (or ``IRQ_EN``) is written;
                                                      ``STATUS`` reads 0x1, and so IDLE 0, for up to 3 cycles after the release,
                                                      and then the copies' reset values (IDLE 1) until the first copy after
                                                      the release arrives, so with the bit written in the first cycle
                                                      ``ahb_irq`` can be 1 for a few cycles while tiles are in flight
``ahb_irq`` in ``shift``                              not defined: the flop holding ``IDLE_IRQ_EN`` is in scan chain 18
====================================================  ======================================================================

``STATUS.IDLE`` is the fabric's copy, up to 12 fabric cycles behind the core (see `Core copies
and lag`_), so ``ahb_irq`` rises at most 13 fabric cycles after the core's own IDLE rises and
falls at most 13 fabric cycles after it falls. The core's IDLE is not seen at a port. It falls a
core cycle or two after a descriptor is taken, and it rises once the last granule and slot of
the last tile are back, which for an aborted tile can be some 40 core cycles after its last
beat.

Core copies and lag
~~~~~~~~~~~~~~~~~~~

The core keeps the status, the counters and the error record, and the fabric holds copies of
them that a request and acknowledge handshake refreshes all the time. A read returns a value
that the core held no more than 12 fabric cycles before the read's data phase. ``CTRL`` is sent
to the core by a handshake of its own and takes effect there within 8 fabric cycles of the
write's data phase. When ``CTRL`` is written again before that, the last value written is the
one that stays. ``STATUS.CORE_RESET`` comes from a synchronizer of its own.

Errors
------

====  ==========  ====================================================  ======================================
Kind  Name        Case                                                  Rows written
====  ==========  ====================================================  ======================================
1     DESCRIPTOR  a descriptor field is outside its legal range         none
2     SHORT       ``gbuf_tile_last`` on beat k, before beat ``beats``   none
3     LONG        beat number ``beats`` has no ``gbuf_tile_last``       none
4     UNDERRUN    the tile's bytes end before its rows are complete     every complete row, none marked last
5     OVERRUN     a run-length pair would go past the last row, or the  every row, the final one marked last
                  tile has beats after the one where parsing stopped
====  ==========  ====================================================  ======================================

Kinds 1 to 3 are framing errors found by the dispatcher. An illegal descriptor is dropped, and
its tile's beats are taken from the stream and discarded, up to and including the beat with
``gbuf_tile_last``. For a short tile, beat k goes down the spine with ``spine_last`` and
``spine_abort``, and the dispatcher gives back at once the granule credits never used,
ceil(beats / 4) - ceil(k / 4). For a long tile, beat number ``beats`` goes down with
``spine_last`` and ``spine_abort``, and later beats are discarded up to and including the one
with ``gbuf_tile_last``. The child releases an aborted segment's granules without reading them
(see `Return path`_), and gives back its slot once it has finished the segment ahead of it and
released the granules. The partition reports nothing for it.

Kinds 4 and 5 are content errors, found by the child as it parses the tile and reported on
``ret_err``. In an underrun the partial row is not written. In an overrun by a run-length pair,
the bytes that fit are written. In both cases the child reads and releases every granule of
the segment and gives back its slot.

Every error, of any kind, is recorded in the same way. ``ERROR_COUNT`` goes up by one, and if
``ERROR_INFO.VALID`` is 0 the kind and the descriptor's tag are recorded and VALID is set.
``TILES_DONE`` does not count the tile. No error leaves a granule, a slot or a PE credit lost,
and the PE credits spent are exactly those of the rows written.

Resets
------

=====================  =======================================================  ===============================================
Item                   Core reset alone                                         Fabric reset alone
=====================  =======================================================  ===============================================
queue, dispatcher      cleared, credits reloaded, pointer to child 0            unchanged, tiles keep flowing
spine, partitions      cleared, every stored tile and row in flight is lost     unchanged
PE credits             every child back to 8                                    unchanged
ready outputs          low (see below)                                          follow the core's CTRL, now at its defaults
CTRL                   fabric value kept, sent again after the reset            0x1, and the core's copy takes 0x1
counters, ERROR_INFO   cleared                                                  cleared, in the fabric and in the core
STATUS                 CORE_RESET = 1, other fields read 0                      0x1 for up to 3 fabric cycles, then reset values
                                                                                (0x2) until the first copy, at most 12 cycles
                                                                                after the release, then the core's
AHB outputs            served normally                                          ``ahb_hreadyout`` 1, others 0
=====================  =======================================================  ===============================================

Core reset
~~~~~~~~~~

The top takes ``core_rst_n`` through a synchronizer and sends it down the spine, so each
partition sees its reset a few cycles after the port. Both ready outputs are low from the
third ``core_clk`` edge after ``core_rst_n`` falls, and every ``pe_row_valid`` is low from
the tenth. A transfer or row in those first cycles is lost with the rest. Credit pulses are
ignored while a child is in reset. The ready outputs stay low after ``core_rst_n`` rises
until the release has reached every partition and a control handshake has delivered the fabric's current ``CTRL`` to the core (or, while the fabric is itself in
reset, the defaults). With ``ENABLE`` = 1 and ``ahb_hclk`` running, they rise within 64 cycles
of ``core_rst_n`` rising. With ``ENABLE`` = 0 they stay low, and no tile is taken with a
default control.

``STATUS.CORE_RESET`` reads 1 from 6 fabric cycles after ``core_rst_n`` falls until the core
has left reset. No copy of the core's state is taken while the core is in reset, so until
``CORE_RESET`` reads 1 the fabric shows the last copy from before the reset. While it reads 1 the
copies are set to their reset values, so IDLE reads 1 from the first cycle in which it reads 0. While it is 1, AHB transfers complete in the fabric registers alone. Writes to
``CTRL`` are kept, writes to ``ERROR_INFO`` have no effect, and ``STATUS.IDLE``,
``STATUS.ERROR``, ``ERROR_INFO`` and the counters read 0.

The neighbours must take part in a core reset, because everything in flight is lost:

* The global buffer abandons any tile it has partly sent and any descriptor it still offers.
  After the reset it starts with a new descriptor and the first beat of that descriptor's
  tile. Every tile taken before or during the reset is lost, and it may be sent again as a
  new tile.
* Each PE row frees the register-file entries of every row written before or during the
  reset, discards the rows it sees while ``core_rst_n`` is low, and returns no credit for any
  of them. It does so by the time ``core_rst_n`` rises, which is before the ready outputs rise
  and so before any row of a new tile.

Fabric reset
~~~~~~~~~~~~

While ``ahb_hresetn`` is low the AHB outputs hold their reset state (``ahb_hreadyout`` 1,
``ahb_hresp``, ``ahb_hrdata`` and ``ahb_irq`` 0), and transfers are ignored. After the
release, ``STATUS`` reads its reset value 0x1 until the synchronizer of the core's reset state
has caught up, which takes at most 3 fabric cycles. The copies then show their reset values
(IDLE 1, no error, counters 0) until the first copy taken after the release arrives, within 12
fabric cycles of the release. The core takes the synchronized fabric reset
within 4 cycles of ``ahb_hresetn`` falling, and it then sets its copy of ``CTRL`` to 0x1 and
clears its counters and error record. The queue, dispatcher, spine and partitions carry on,
so a fabric reset loses no tile. Events in the core within a few cycles of either edge of the
synchronized reset may or may not be counted.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===========================================================
Access                                          Outcome
==============================================  ===========================================================
descriptor or beat offered as core_rst_n rises  waits with valid high, and is taken once ready rises
AHB transfer as core_rst_n rises                served by the fabric registers, ``CORE_RESET`` reads 1
credit pulse as core_rst_n rises                a fault of the PE row (no row is outstanding), count stays 8
spine beat as a partition's core_rst_n rises    taken, because a partition accepts a beat in its first cycle
AHB transfer as ahb_hresetn rises               served normally with zero wait states, a write takes effect
descriptor or beat as ahb_hresetn rises         taken as usual if the core's ``ENABLE`` is 1
==============================================  ===========================================================

The first AHB transfer after a fabric reset is the one whose address phase is in the first
``ahb_hclk`` cycle with ``ahb_hresetn`` high. A write to ``CTRL`` there reaches the core like
any other.

Requests that meet
------------------

=====================================================  ===============================================================
Case                                                   Outcome
=====================================================  ===============================================================
spine write and child reads in one cycle               the write takes the store, and the reads wait
two children's reads in one cycle                      round-robin, the order is free as seen at the ports
two releases and an allocation in one cycle            all three happen, and a granule just released may be allocated
descriptor taken and an error in one cycle             both counted, ``TILES_ACCEPTED`` and ``ERROR_COUNT`` each by one
several errors recorded in one cycle                   ``ERROR_COUNT`` counts all, ``ERROR_INFO`` holds one of them (free)
ERROR_INFO clear and a new error                       an error the core records after it applies the clear is kept,
                                                       one recorded before is cleared with the rest
reads after an ERROR_INFO clear                        0 until an error recorded after the clear, never the old record
AHB access during a core reset                         as under `Core reset`_
CTRL.ENABLE cleared in the middle of a tile            the ready outputs fall, and the tile resumes when ENABLE is 1
TILES_DONE events from several partitions              all counted in the same cycle
counter read while it counts                           any value the core held in the 12 fabric cycles before
credit pulse and row write for one child in one cycle  the count changes by +1 and -1, the row uses a credit in hand
=====================================================  ===============================================================

Because the clear reaches the core up to 8 fabric cycles after the write, an error in that
window may be counted in ``ERROR_COUNT`` and yet not appear in ``ERROR_INFO``.
