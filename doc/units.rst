Vector load-store unit: unit contract
=====================================

This document fixes the signals between the units of ``vlsu``. Each unit is
one module in its own file under ``rtl/``. The port-level behaviour is in
the interface specification, and this contract only adds what the units
promise each other.

Conventions
-----------

Every unit runs on ``clk``. ``reset`` is the second stage of the reset
registers in the top, active high and synchronous. ``port_open`` is a
register in the top that is high exactly when neither reset stage is
asserted, and every unit that drives a handshake output at the block's
ports ANDs it in and uses the gated value for its own transfer logic. The
ordering unit and the mirror get a second copy of the register, placed at the
west edge, which also drives ``sc_ready``.
``scan_en`` goes to the ``test_enable`` pin of every clock gate.

A handshake inside the block is ``*_valid`` and ``*_ready``, with the
transfer at the edge where both are high. A valid never waits for its ready.

``vlsu_pkg`` holds the shared types and sizes.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``SEQ_BITS``
     - 7
     - Sequence number
   * - ``LINE_BITS``
     - 34
     - Line address
   * - ``SLOT_BITS``
     - 7
     - Line slot in a buffer
   * - ``vlsu_cmd_t``
     - 119 bits
     - ``{kind, strided, seq, base, stride, vl, vstart, eew, nf, vreg}``
       with the widths of the command port
   * - ``RANGE_ENTRIES``
     - 8 to 16
     - Parameter of ``vlsu``, passed down; ``ENTRY_BITS`` is its ceiling log2

Wrappers
--------

``vlsu_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``gated_clk``, and holds the kit's ICG cell. Registers with an enable sit
behind one, and a gated register has no enable mux of its own.

``vlsu_sram_128x64`` has ``clk``, ``read_enable``, ``read_address`` (7),
``read_data`` (64), ``write_enable``, ``write_address`` (7), ``write_data``
(64) and ``write_be`` (8). It holds one ``fakeregfile_128x64`` named
``u_macro``, ties both macro clocks to ``clk`` and expands the byte enables
into the bit mask. Read data appears in the cycle after the read. A read and
a write of the same row in one cycle return the old data, and the design
never relies on it. In the low-power revision the wrapper also has
``scan_en``, and each macro clock comes from a ``vlsu_clock_gate`` of its own
(``u_read_gate`` enabled by ``read_enable``, ``u_write_gate`` by
``write_enable``, both with ``scan_en`` on the test pin). Read data then holds
until the next read, as the macro's model already keeps it.

Command queue to extent
-----------------------

``vlsu_cmd_queue`` registers the command port into four entries and drives
``vi_cmd_ready`` from a register. It offers the oldest command as
``queue_valid`` and ``queue_cmd`` (``vlsu_cmd_t``) to the extent, which takes
it with ``queue_ready``.

Extent to ordering and line generator
-------------------------------------

``vlsu_extent`` computes each op's extent in two stages, writes the range
table and passes the op on.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``table_write_valid``
     - out
     - One cycle for each op with an active element
   * - ``table_write_ready``
     - in
     - The table has a free entry (from a register in ``vlsu_order``)
   * - ``table_write_index``
     - in
     - The entry that a write in this cycle takes
   * - ``table_write_seq``, ``table_write_store``
     - out
     - Sequence number, and 1 for a store
   * - ``table_write_first``, ``table_write_last``
     - out
     - First and last line of the extent (all of the space when it wraps)
   * - ``next_seq``
     - out
     - Next-extent pointer: the sequence number of the next op or packet to
       pass the extent stage. It advances by one for each op and packet, for
       an op in the same cycle as its table write
   * - ``op_valid``, ``op_ready``
     - out, in
     - Op handoff to the line generator, in program order
   * - ``op_cmd``
     - out
     - The command
   * - ``op_entry``
     - out
     - Its range table entry
   * - ``op_empty``
     - out
     - No active element, or a packet: no table entry, nothing to access

A table write is made only with ``table_write_ready`` high, and at most one
op waits between the table write and the handoff.

The ECO revisions add two outputs. Both are combinational from the extent's
second stage and its registers, and ``vlsu_order`` registers what it takes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Revisions
     - Meaning
   * - ``table_write_first_chunk``, ``table_write_last_chunk``
     - ``vlsu_eco1``, ``vlsu_eco2``
     - Bits 5:4 of the extent's first and last byte, 0 and 3 when it wraps;
       written into the entry with the lines
   * - ``store_wait_at``
     - ``vlsu_eco2``
     - Configuration bit 8 in force at each sequence number, indexed by its
       low six bits; entry (n + 1) mod 64 is written as the op or packet n
       leaves the stage, and all 64 and the current value reset to 0

Ordering unit
-------------

``vlsu_order`` holds the range table, registers the scalar check at the west
edge and drives the verdict. Besides the table write port and ``next_seq``
above, it has:

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``sc_chk_*``
     - in
     - The check port, taken when ``port_open`` is high
   * - ``sc_vrd_valid``, ``sc_vrd_stall``
     - out
     - The verdict, from the C3 register
   * - ``inflight_clear_valid``, ``inflight_clear_index``
     - in
     - The op in this entry is no longer in flight: its last line request
       has left and no fill or acknowledgement is outstanding
   * - ``store_done_valid``, ``store_done_seq``
     - out
     - A store op has completed, held until taken
   * - ``store_done_ready``
     - in
     - The completion merge takes it

An entry is free again once its in-flight flag has cleared and, for a store,
its completion has been taken.

In ``vlsu_eco1`` and ``vlsu_eco2`` the check also registers
``sc_chk_addr[5:4]`` at C0 and copies it beside each group at C1, and each
entry keeps its two end chunks. In ``vlsu_eco2`` a C1 register takes the
access's kind and the value of ``store_wait_at`` at its ``vseq``, and the C2
compare ORs a stall on any older load entry in flight into the verdict.

Mirror
------

``vlsu_mirror`` holds the store buffer mirror and the forwarding records. It
registers ``sc_sb_*`` at the west edge, qualified by ``port_open``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``walk_seq``
     - in
     - Sequence number of the op or packet at the line generator, or of the
       next one when it is idle. An entry's older flag is set in the cycle
       after ``walk_seq`` equals its ``vseq``, or at allocation when they are
       equal, and stays set
   * - ``compare_valid``
     - in
     - A line request of the op at ``walk_seq`` asks to leave; held with its
       data until ``compare_ready``
   * - ``compare_store``
     - in
     - 1 for a line write
   * - ``compare_line``
     - in
     - Line address
   * - ``compare_slot``
     - in
     - Load slot of a line read
   * - ``compare_first_byte``, ``compare_last_byte``
     - in
     - Bytes of the line that the op can touch
   * - ``compare_ready``
     - out
     - The request may leave. For a read, the forwarding records of its hits
       are taken in this cycle. For a write, no older entry overlaps its
       bytes. It may come any number of cycles after ``compare_valid``
   * - ``forwarding_off``
     - in
     - In ``vlsu_lp_eco3``, configuration bit 9 in force at the line
       generator. While it is 1 no merge starts, so a read that hits an
       older entry in its line waits until none is left and takes no record
   * - ``fill_valid``, ``fill_slot``
     - in
     - The fill of this load slot is written into the banks in this cycle
   * - ``forward_valid``
     - out
     - A record is written into the load banks in this cycle. No fill is
       written in a cycle where it is high
   * - ``forward_slot``, ``forward_word``, ``forward_data``, ``forward_be``
     - out
     - Row, bank, data and byte enables of that write
   * - ``record_valid``, ``record_slot``
     - out
     - One bit and one slot for each of the eight records. A load slot is
       not ready for the crossbar while a valid record names it

A record is written only after the fill of its slot, and is freed once
written.

The line generator raises ``compare_valid`` only when the request can leave
in any cycle where ``compare_ready`` comes, so a high ``compare_ready`` always
ends in a transfer. To sustain one line request a cycle, ``compare_ready`` may
be high in the first cycle of ``compare_valid``. An entry whose ``vseq``
equals ``walk_seq`` counts as older in that cycle's compare, before its older
flag is set. ``walk_seq`` is 0 after reset until the first op or packet
reaches the line generator.

``forward_valid`` never depends on ``fill_valid`` in the same cycle. The L2
interface holds a fill while ``forward_valid`` is high. ``record_valid`` is a
vector of eight bits and ``record_slot`` a packed array of eight slots, with
record r in element r of each.

Line generator, L2 interface and data path
------------------------------------------

The units below share these signals with the ordering side.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Meaning
   * - ``walk_seq``
     - line generator, mirror
     - As above
   * - ``compare_*``
     - line generator, mirror
     - As above
   * - ``fill_valid``, ``fill_slot``
     - L2 interface, mirror and load buffer
     - As above
   * - ``forward_*``
     - mirror, load buffer and L2 interface
     - As above
   * - ``inflight_clear_*``
     - L2 interface, ordering
     - The L2 interface keeps the owner entry of every slot and each
       entry's outstanding count and last-request flag
   * - ``store_done_*``
     - ordering, register file interface
     - Merged with load and packet completions onto ``vi_done``

The remaining contracts between ``vlsu_line_gen``, ``vlsu_l2_if``,
``vlsu_line_buf``, ``vlsu_load_align``, ``vlsu_store_align`` and
``vlsu_rf_if`` are described in the sections that follow.

Line generator
--------------

``vlsu_line_gen`` takes ops from the extent in program order and works on one
op at a time in its request walker. An op goes straight into the walker when
the walker is free, and otherwise waits in a one-entry buffer that already
holds the op's start and end addresses, so ``op_ready`` comes from a register
and a new op can start in the cycle after the last request of the previous
one.

For a load, the walker sends one line read a cycle through the mirror compare
and queues the op (up to 16) for the load walker. For a store, it starts the
store walker, which reads the registers, and sends each line write once the
store buffer reports the line complete. A store's register reads start only
when no older load has a register write left, so a store always reads what
older loads wrote. An op with no active element completes in the cycle the
walker reaches it. A packet waits until the L2 interface holds no request,
then sets the request limit and completes. ``walk_seq`` is the sequence
number of the op in the walker, or the one after the last op when the walker
is idle.

Unit-stride ops, with or without segments, are walked line by line from the
line of the first active byte to the line of the last. Strided ops are walked
one element field a cycle, and a line is requested at every field whose line
differs from the previous field's line. Elements below ``vstart`` of a
strided op are stepped over first, one a cycle, so that the walker never
multiplies by the stride.

The compare carries the bytes of the line that the op can touch. They are
exact for unit-stride ops and the whole line for strided ops, so a strided
store can wait on a mirror entry that shares its line without sharing bytes.

Slots
-----

Both buffers hand out slots as rings in line order, so the lines of one op
sit in consecutive slots (modulo 128), and the walkers find a line's slot by
counting lines.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Buffer
     - Taken
     - Ready for use
     - Released
   * - Load
     - by the request walker, when the read leaves, while fewer than 128
       slots are taken
     - filled, and no forwarding record names it
     - by the load walker, at the bank read of the last access in the line
   * - Store
     - by the store walker, one or two at the register read that first
       touches the line, if the slots at the pointer are free
     - complete, after the bank write of the last access in the line
     - by the L2 interface, when the write's acknowledgement is taken

A released load slot is taken again only after its fill has been read, and a
store slot only after its tag's response has been taken, so no tag is reused
early.

Access walkers
--------------

``vlsu_access_walk`` is instantiated twice in the line generator, once for
loads and once for stores. It steps through the register accesses of one op
in element order. A unit-stride op without segments is walked in halves of
32 register bytes, any other op one element field at a time. It keeps only
line offsets. A line change is found from the low six bits of the step and
two flags that say whether its upper bits are all zeros or all ones.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Meaning
   * - ``rotate``
     - Line byte of register byte 0 of the half, modulo 64. Register byte j
       of the access is line byte (j + rotate) mod 64
   * - ``low``, ``high``
     - First and last register byte of the access in the half
   * - ``vreg``, ``half``
     - Register and half of the access
   * - ``a_active``
     - The access has bytes in its first line. Only the first half of an
       op with ``vstart`` can start in the second
   * - ``spans_two``
     - The access has bytes in the next line (halves only)
   * - ``moves``
     - The next access starts in a later line
   * - ``first``, ``last``
     - First and last access of the op

Load path
---------

The load walker starts an op from its queue once the previous op's last
access has gone. An access goes ahead when its slots are ready and the access
register is free. The access register drives the load banks' read pins, and a
bank is read only if the access has bytes in it. Each bank reads the row of
the line that holds its word, so two adjacent lines cost one read cycle.

The bank outputs hold until the next read and form the first stage. The
load align then rotates by whole words into the word register in the load
channel, and by bytes into the write register of the register file
interface, with ``rf_wr_be`` set from ``low`` to ``high``. Every stage moves
only when the next one is free, and the banks are read only when the first
stage moves, so a stall at ``rf_wr_ready`` holds the whole path without loss.

Store path
----------

The store walker issues one register read a cycle. It takes the store slots
that the access first touches, and sends with the read a context of 26 bits
(first slot, rotation, ``low``, ``high``, the two-line flag and one
completion flag for each line). The register file interface keeps at most
four reads outstanding, one for each entry of its response buffer, which is
written at the pins.

The store align rotates the response by bytes into a register and by words
into the bank write register, which drives the store banks' write pins. A
byte is written when it lies between ``low`` and ``high`` and ``rf_rsp_be``
marks it. Banks at or below the word of the last byte of a two-line access
write the second line's row.

The store buffer gathers the byte mask of the open line. When an access
completes a line, the mask either marks the slot full or goes to the mask
pool, a FIFO of 16 masks in completion order, which is also the order in
which the lines leave. An access that completes a line waits while fewer than
two pool entries are free. Before a line write is presented to the mirror,
its eight words are read into the line read register in the store channel,
with ``l2_req_be`` all ones for a full line or the head of the pool.

L2 interface
------------

``vlsu_l2_if`` keeps these tables.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Table
     - Size
     - Use
   * - Owner
     - 256 x 4 bits
     - The range table entry of each tag ``{write, slot}``, written when
       the request enters the request register
   * - Pending
     - 8 bits per entry
     - Requests of the entry entered and not yet answered
   * - Last request
     - 1 bit per entry
     - Set when the request walker has finished the op
   * - Outstanding
     - 8 bits
     - All requests entered and not yet answered, held below the limit

An entry leaves flight when its last-request flag is set and its pending
count is zero, a response waiting in the response register already counting
as answered. ``inflight_clear`` then rises for one cycle, lowest entry first
when several are done. A request counts toward the limit from the cycle it
enters the request register, so requests accepted and not yet answered
never exceed the limit. A fill waits in the response register while
``forward_valid`` is high, and a second response waits in its skid buffer.
After reset ``l2_rsp_ready`` is high and every response is dropped until
``l2_idle`` has been seen, and only then may a request enter.

Register file interface
-----------------------

``vlsu_rf_if`` drives the write and read request ports from registers with
skid buffers, so ``rf_wr_ready`` and ``rf_rd_ready`` drive only those.
Completions reach ``vi_done`` through one register, one a cycle. Load
completions come first, because they arrive with the accepted last write and
must not wait, then empty ops and packets from the line generator, then
stores from the ordering unit. Load completions can fill every cycle only
with one-field loads of one element, so the others wait at most as long as
such a stream lasts.

Signals between the data path units
-----------------------------------

Every handshake below is ``*_valid`` and ``*_ready`` as in the conventions.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signals
     - From, to
     - Meaning
   * - ``request_*``
     - line generator, L2 interface
     - Line request with its slot, range table entry, and the store data
       and byte enables from the line read register
   * - ``request_credit``, ``request_idle``
     - L2 interface, line generator
     - A request may enter under the limit, and no request is held
   * - ``request_limit``
     - line generator, L2 interface
     - The limit set by the last packet
   * - ``forwarding_off``
     - line generator, mirror
     - In ``vlsu_lp_eco3``, bit 9 of the last packet, written with the limit
   * - ``op_end_*``
     - line generator, L2 interface
     - The request walker has finished the op in this entry
   * - ``load_read_*``, ``load_release_*``
     - line generator, load buffer
     - Bank reads of the access register, and the slots released with them
   * - ``access_*``
     - line generator, load align
     - The access in the access register, whose banks are read when it is
       taken
   * - ``write_*`` (load)
     - load align, register file interface
     - One register write with its byte enables, its sequence number and a
       flag for the op's last write
   * - ``read_*``, ``response_*``
     - line generator, register file interface, store align
     - A register read with its context, and the response with the same
       context
   * - ``store_alloc_*``, ``ack_*``
     - line generator and L2 interface, store buffer
     - Store slots taken, and freed by an acknowledgement
   * - ``write_*`` (store)
     - store align, store buffer
     - One bank write a cycle, with the completion flags of its lines
   * - ``store_complete_count``
     - store buffer, line generator
     - Lines completed in this cycle, zero to two
   * - ``store_read_*``, ``line_*``
     - line generator, store buffer
     - Read of a complete line into the line read register, and its use
   * - ``empty_done_*``
     - line generator, register file interface
     - Completion of an empty op or a packet

Latencies
---------

These figures follow from the registers of the RTL, with every ready high
and the mirror answering in the cycle of the compare.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - From
     - To
     - Cycles
   * - ``op_valid`` with the request walker free
     - first compare
     - 1
   * - compare transfer
     - ``l2_req_valid``
     - 1
   * - L2 response taken
     - fill written
     - 1
   * - L2 response taken
     - ``inflight_clear_valid``
     - 2
   * - L2 response taken
     - first ``rf_wr_valid`` of the line
     - 6
   * - last register write of a load accepted
     - ``vi_done_valid``
     - 2
   * - store op handed over, no load write pending
     - first ``rf_rd_valid``
     - 3
   * - register response
     - bank write
     - 3
   * - register response that completes a line
     - its ``l2_req_valid``
     - 7
