Vector load-store unit: unit contract
====================================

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
ports ANDs it in and uses the gated value for its own transfer logic.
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
never relies on it.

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
