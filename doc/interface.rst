Vector load-store unit: interface specification
===============================================

The block sits between vector issue (north), the vector register file
(south), the L2 link (east) and the scalar pipe (west) of one RV64 core. All
ports are synchronous to ``clk`` and sampled on its rising edge. A transfer
on a valid/ready pair happens at the edge where both are high. In this
document, "cycle n" is the clock period that ends with edge n, and an input
"in cycle n" is sampled at edge n.

Physical addresses are 40 bits. A line is 64 aligned bytes, so a line address
is the upper 34 bits of a byte address. Sequence numbers are 7 bits and wrap.

Revisions
---------

The block has three revisions with the same ports and the same latencies.
``vlsu`` is the base and ships in the first stepping. ``vlsu_eco1`` adds ECO
one, which judges overlap at the two ends of a vector op's extent on 16-byte
chunks instead of whole lines. ``vlsu_eco2`` is the ECO revision and ships in
the second stepping. It holds ECO one and ECO two, which adds configuration
bit 8 to make scalar stores wait for older vector loads. ``vlsu_eco1`` does
not ship. A rule in this document that names no revision holds in all three.
The low-power revision ``vlsu_lp`` behaves exactly as ``vlsu_eco2`` at its
ports, and ``vlsu_lp_eco3`` adds configuration bit 9, which turns off the
forwarding of scalar store bytes into vector loads. A rule for ``vlsu_eco2``
holds for both of them. A rule that names no revision holds in all five,
and ``vlsu_lp_eco3`` differs from ``vlsu_lp`` only in when the L2 reads of
vector loads go out while bit 9 is 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock, 800 MHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, 0 in function
   * - ``scan_in``
     - 16
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - Scan chain outputs
   * - ``vi_cmd_valid``, ``vi_cmd_ready``
     - 1, 1
     - in, out
     - Command handshake from vector issue
   * - ``vi_cmd_kind``
     - 2
     - in
     - 0 load, 1 store, 2 configuration packet (3 is never sent)
   * - ``vi_cmd_strided``
     - 1
     - in
     - 0 unit stride, 1 strided
   * - ``vi_cmd_seq``
     - 7
     - in
     - Sequence number of the op or packet
   * - ``vi_cmd_base``
     - 40
     - in
     - Base byte address; a packet carries its payload in bits 31:0
   * - ``vi_cmd_stride``
     - 40
     - in
     - Byte stride, two's complement, used when ``vi_cmd_strided`` is 1
   * - ``vi_cmd_vl``
     - 10
     - in
     - Vector length in elements, 0 to 512
   * - ``vi_cmd_vstart``
     - 9
     - in
     - First element to access
   * - ``vi_cmd_eew``
     - 2
     - in
     - Element width: 0 is 8 bits, 1 is 16, 2 is 32, 3 is 64
   * - ``vi_cmd_nf``
     - 3
     - in
     - Fields per segment minus one (0 for an op without segments)
   * - ``vi_cmd_vreg``
     - 5
     - in
     - First vector register of the destination or source
   * - ``vi_cmd_emul``
     - 2
     - in
     - Registers per field group as a power of two: 0 is 1, 1 is 2, 2 is 4, 3 is 8
   * - ``vi_done_valid``, ``vi_done_seq``
     - 1, 7
     - out
     - One pulse for every op and packet when it completes
   * - ``sc_ready``
     - 1
     - out
     - The scalar ordering port accepts checks and mirror updates
   * - ``sc_chk_valid``
     - 1
     - in
     - A scalar access to check
   * - ``sc_chk_addr``
     - 40
     - in
     - Byte address of the access, naturally aligned
   * - ``sc_chk_size``
     - 2
     - in
     - Access size: 0 is 1 byte, 1 is 2, 2 is 4, 3 is 8
   * - ``sc_chk_store``
     - 1
     - in
     - 1 for a store, 0 for a load
   * - ``sc_chk_vseq``
     - 7
     - in
     - Sequence number that the next vector op or packet after the access will get
   * - ``sc_vrd_valid``, ``sc_vrd_stall``
     - 1, 1
     - out
     - Verdict, three cycles after the check
   * - ``sc_sb_alloc_valid``
     - 1
     - in
     - A store enters scalar store buffer entry ``sc_sb_alloc_idx``
   * - ``sc_sb_alloc_idx``
     - 3
     - in
     - Store buffer entry
   * - ``sc_sb_alloc_addr``
     - 40
     - in
     - Byte address of the doubleword that holds the store (bits 2:0 are ignored)
   * - ``sc_sb_alloc_data``
     - 64
     - in
     - Store data, placed in its bytes of the doubleword
   * - ``sc_sb_alloc_be``
     - 8
     - in
     - Byte enables within the doubleword
   * - ``sc_sb_alloc_vseq``
     - 7
     - in
     - ``vseq`` of the store
   * - ``sc_sb_free_valid``, ``sc_sb_free_idx``
     - 1, 3
     - in
     - Store buffer entry freed
   * - ``rf_wr_valid``, ``rf_wr_ready``
     - 1, 1
     - out, in
     - Register file write handshake
   * - ``rf_wr_vreg``, ``rf_wr_half``
     - 5, 1
     - out
     - Register and half (0 is bytes 31:0, 1 is bytes 63:32)
   * - ``rf_wr_data``, ``rf_wr_be``
     - 256, 32
     - out
     - Write data and byte enables
   * - ``rf_rd_valid``, ``rf_rd_ready``
     - 1, 1
     - out, in
     - Register file read request handshake
   * - ``rf_rd_vreg``, ``rf_rd_half``
     - 5, 1
     - out
     - Register and half to read
   * - ``rf_rsp_valid``
     - 1
     - in
     - Read response, in request order, never refused
   * - ``rf_rsp_data``, ``rf_rsp_be``
     - 256, 32
     - in
     - Read data, and the bytes of active unmasked elements
   * - ``l2_req_valid``, ``l2_req_ready``
     - 1, 1
     - out, in
     - L2 request handshake
   * - ``l2_req_write``
     - 1
     - out
     - 1 for a line write, 0 for a line read
   * - ``l2_req_addr``
     - 34
     - out
     - Line address
   * - ``l2_req_tag``
     - 8
     - out
     - ``{write, slot}``, returned with the response
   * - ``l2_req_data``, ``l2_req_be``
     - 512, 64
     - out
     - Write data and byte enables (zero on reads)
   * - ``l2_rsp_valid``, ``l2_rsp_ready``
     - 1, 1
     - in, out
     - L2 response handshake
   * - ``l2_rsp_tag``, ``l2_rsp_write``
     - 8, 1
     - in
     - Tag of the request, and 1 for a write acknowledgement
   * - ``l2_rsp_data``
     - 512
     - in
     - Line data of a read
   * - ``l2_idle``
     - 1
     - in
     - The L2 owes this port no response

Byte k of a 512-bit line or of ``l2_req_data`` is bits 8k+7:8k and lies at
line offset k. Byte k of ``rf_wr_data`` and ``rf_rsp_data`` is byte 32h+k of
the register, where h is the half.

Vector ops
----------

An op accesses elements ``vstart`` to ``vl - 1`` and fields 0 to ``nf``. Let
``size`` be the element size in bytes (1 << ``eew``) and ``fields`` be
``nf + 1``. Field f of element i lies at

* ``base + (i * fields + f) * size`` for a unit-stride op, and
* ``base + i * stride + f * size`` for a strided op,

with the address taken modulo 2^40. Vector issue sends only addresses aligned
to ``size``.

In the register file, field f uses a register group that starts at register
``vreg + f * EMUL``, where EMUL is ``1 << vi_cmd_emul``, the op's effective
LMUL for its data. A fractional EMUL is sent as 1. Element i of a field lies
at byte ``i * size`` of its group, which is register ``i * size / 64`` of the
group at byte ``i * size mod 64``. Vector issue keeps ``vl * size`` at or
below ``EMUL * 64`` bytes, ``fields * EMUL`` at or below 8, and the groups
within registers 0 to 31.

EMUL can't be derived from ``vl``, because ``vl`` may lie well below VLMAX.
For example, ``vlseg2e32.v v8`` with ``vl`` of 8 puts field 1 in v9 at
LMUL 1 (``vi_cmd_emul`` 0) and in v10 at LMUL 2 (``vi_cmd_emul`` 1).

An op with ``vl`` of 0, or with ``vstart`` at or above ``vl``, touches no
memory and no register and completes with ``vi_done``.

Masks are applied outside the block. A load writes every active element, and
vector issue merges under v0 itself. A store writes exactly the bytes of its
active elements that ``rf_rsp_be`` marks. A line that the op touches is
written even if none of its bytes are marked, with an empty ``l2_req_be``.

Configuration packets
---------------------

A packet (``vi_cmd_kind`` 2) carries a 32-bit payload in ``vi_cmd_base[31:0]``
and its own sequence number. Its other command fields, and
``vi_cmd_base[39:32]``, are ignored. It touches no memory and completes with
``vi_done``. Every packet writes every field.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 6:0
     - L2 request limit
     - 0
     - Most line requests outstanding on the L2 link at once; 0 means 128
   * - 7
     - reserved
     - 0
     - Ignored
   * - 8
     - ``store_waits_for_loads``
     - 0
     - In ``vlsu_eco2``, 1 makes a scalar store wait for every older vector
       load in flight. Ignored in ``vlsu`` and ``vlsu_eco1``
   * - 9
     - ``forwarding_off``
     - 0
     - In ``vlsu_lp_eco3``, 1 makes a vector load that reads a line holding
       an older store still in the mirror wait until no such store is left,
       and then read the line from the L2. Ignored in the other revisions
   * - 31:10
     - reserved
     - 0
     - Ignored

The limit changes once every line request of every older op has been
accepted by the L2. Line requests of younger ops obey the new limit. A packet
never throttles an older op. Bit 9 changes at the same time as the limit, so
it applies to every line request of the ops after the packet and to none of
those before it.

Bit 8 follows program order alone. The value in force for a scalar access is
bit 8 of the youngest packet older than the access, or 0 if no packet has
been taken since reset. It does not depend on when the packet is taken or
how far it has got through the block. A packet therefore never changes the
verdict of an older access. Of two packets with consecutive sequence
numbers, the first governs only the accesses between them in program order,
and the second the accesses after it up to the next packet. The rule and its
cases are given under Scalar ordering port.

Command port
------------

A command is taken at every edge where ``vi_cmd_valid`` and ``vi_cmd_ready``
are both high. ``vi_cmd_ready`` is driven from a register and never depends on
``vi_cmd_valid`` in the same cycle. The queue holds four commands, and the
extent stage one more.

Vector issue gives sequence numbers in program order, one after the other,
each one more than the last modulo 128, to ops and packets alike. It never
sends a number 64 or more ahead of the oldest op or packet that it has sent
and not yet seen complete, which keeps every live number within half of the
7-bit space. A count of at most 63 outstanding is not enough on its own,
because ops complete out of order.

Vector issue also never sends an op or packet whose sequence number is 64 or
more ahead of the ``vseq`` of a scalar access that has not yet had a verdict
that is not a stall. Without this rule, an access that stalls on an older
vector store can find, once the store is done, that younger loads and
packets have moved P 65 or more past its ``vseq``. The block then takes it
for an access ahead of the range table and stalls it on every try. If the
next op in program order is a vector store, which waits for that verdict,
nothing moves P again and the core deadlocks. The rule holds for every
revision, and the base needs it as much as the ECO revision.

Completion
----------

``vi_done_valid`` is high for one cycle for every op and packet, with its
sequence number in ``vi_done_seq``. There is no ready. The order of
completions between ops is free. An op completes:

* a load, once its last register write has been accepted on ``rf_wr``,
* a store, once every line write of the op has been acknowledged by the L2,
* an op with no active element, once the line generator reaches it,
* a packet, once the line generator reaches it and every line request of the
  ops before it has been accepted by the L2.

Register file port
------------------

Load data leaves on ``rf_wr`` in element order within an op, the fields of
one element in field order, and ops in program order. A unit-stride op without segments writes whole halves, 32
bytes a cycle, with ``rf_wr_be`` set on the bytes of active elements. Any
other load writes one field of one element a cycle, with ``rf_wr_be`` set on
that element's bytes only. No write has an empty ``rf_wr_be``. The outputs
hold while ``rf_wr_valid`` is high and ``rf_wr_ready`` is low.

Store data is read by ``rf_rd`` requests in program order. A request names
a half that holds active elements of the op. A unit-stride store without
segments reads each such half once in order, and any other store reads a
half once for each element field that it takes from it, in element order
and then field order. ``rf_rd_valid``, ``rf_rd_vreg`` and ``rf_rd_half``
hold while ``rf_rd_valid`` is high and ``rf_rd_ready`` is low.

Register reads and writes of different ops take effect in program order. A
store's first ``rf_rd`` request leaves only after every older load's last
``rf_wr`` has been accepted, and a load writes only after every older
store's reads have been answered. Vector issue therefore needs no register
interlock between the ops that it sends here. A store that follows a load
waits for the load's data, about one L2 round trip, even when their
registers differ. The register file
answers each accepted request with one ``rf_rsp_valid`` cycle, in request
order, at least one cycle after the request and at any later time. The block
never has more requests outstanding than it can hold responses for, so
``rf_rsp_valid`` is always taken.

L2 link
-------

Each request is one line. Reads return ``l2_rsp_data`` with ``l2_rsp_write``
0. Writes carry the line and ``l2_req_be``, and are answered by an
acknowledgement with ``l2_rsp_write`` 1. A byte of ``l2_req_data`` whose
enable is 0 has no defined value, and the L2 must ignore it. The response carries the request's
tag. Responses may come in any order, but the L2 performs requests to one
line in the order it accepted them.

Line requests leave in program order of their ops, and within an op in
element order, so a younger op always sees an older op's writes. A
unit-stride op requests each line from its first to its last active byte
once, in element order, so an op that runs past 2^40 - 1 requests line
2^34 - 1 before line 0. Any other op requests a line at every element field
whose line differs from that of the field before it, in element order and
then field order, so a line that the op leaves and comes back to is
requested again. For a store, each such write enables only the marked bytes
of the fields of its own visit to the line.

A request leaves only while fewer requests than the L2 request limit are
accepted and not yet answered, so their number never exceeds the limit. A
response taken at the edge of a request still counts at that edge. A packet
that lowers the limit does not wait for answers, so the requests already
accepted can exceed the new limit until enough of them are answered.

Tags are ``{write, slot}`` with a 7-bit line slot. A tag is not reused until
its response has been taken. The outputs hold while ``l2_req_valid`` is high
and ``l2_req_ready`` is low, and ``l2_rsp_ready`` is driven from a register.

Scalar ordering port
--------------------

A check is taken in every cycle where ``sc_chk_valid`` and ``sc_ready`` are
both high. Its verdict appears three cycles later: a check in cycle n gets
``sc_vrd_valid`` high in cycle n + 3, with ``sc_vrd_stall`` 1 if the access
must wait. The scalar pipe presents a stalled access again later, as a new
check. ``sc_vrd_stall`` is 0 whenever ``sc_vrd_valid`` is 0. One check can be
taken every cycle.

The verdict is a stall if any of these holds:

* an op or packet older than the access had not reached the range table by
  cycle n + 1 (``sc_chk_vseq`` is ahead of P, the next sequence number that
  the table expects, as P stands in cycle n + 1),
* an older vector store that overlaps the access is in flight,
* the access is a store, and an older vector load that overlaps it is in
  flight,
* in ``vlsu_eco2`` only, the access is a store, bit 8 is in force for it,
  and any older vector load is in flight, whether or not it overlaps.

An op or packet reaches the range table, and P moves past it, as it leaves
the extent stage, and at most two ops and packets wait between that stage
and the line generator. While the generator waits, at most two more ops and
packets pass the extent stage and P then stops, so every scalar access
younger than the op or packet at P stalls by the first rule. The generator
waits, for example, while a store waits for an older load's data, a line
write for a mirror entry, or a register write is refused.

The block samples P once for each check, in cycle n + 1. That one value
serves the first test, decides which ops in the table are older than the
access, and in ``vlsu_eco2`` selects the value of bit 8 read for the access.
An op counts for the other three tests only if it is in flight in cycle
n + 1 and still in flight at the compare in cycle n + 2. So an older op or
packet that reaches the table in cycle n + 2 stalls the check through the
first test, although the compare would see it, and an op that leaves flight
in cycle n + 1 or n + 2 does not count.

An op is older than the access when its sequence number comes before
``sc_chk_vseq``. The block tells an access ahead of P from one behind it
only while ``sc_chk_vseq`` lies from P - 64 to P + 63, and two rules of the
core keep it there. The scalar pipe presents a check only while at most 63
older ops and packets are incomplete. Every op and packet from P on is
incomplete, so ``sc_chk_vseq`` lies at most 63 ahead of P. An access further
ahead waits in the scalar pipe, because the block would take it for one
behind the range table. Vector
issue never sends an op or packet 64 or more ahead of the ``vseq`` of a
scalar access that has not yet had a verdict that is not a stall (see
Command port), so P is at most ``vseq`` + 64 for every check that the scalar
pipe can still present. A check presented again after its access has passed
must meet the same bound. A check further behind would be taken for one
ahead of P and stall on every try.

The extent of an op runs from its first to its last byte, masks and
``vstart`` ignored. With ``field_bytes`` equal to ``fields * size``:

* a unit-stride op, or a strided op with a stride of 0 or more, has its first
  byte at ``base`` and its last at
  ``base + (vl - 1) * stride + field_bytes - 1``, where the stride of a
  unit-stride op is ``field_bytes``, so that its last byte is
  ``base + vl * field_bytes - 1``,
* a strided op with a negative stride has its first byte at
  ``base + (vl - 1) * stride``, which is field 0 of element ``vl - 1``, and
  its last at ``base + field_bytes - 1``, the last byte of element 0's last
  field.

These sums are taken in full, without a modulo. An extent whose first byte
lies below 0 or whose last byte lies at or above 2^40 wraps, and it covers
the whole 40-bit space. In ``vlsu`` the access overlaps an op when its line
lies between the first and the last line of the op's extent. ``vlsu_eco1``
and ``vlsu_eco2`` judge the two end lines on 16-byte chunks, as given under
Overlap at 16 bytes below.

A vector op is in flight from the cycle it enters the range table until the
line generator has walked all of its element fields, its last line request
has been accepted by the L2, and its last fill (load) or acknowledgement
(store) has been taken. The line generator walks a strided or segment op one
element field a cycle, and learns that a request was the op's last only when
the walk ends, so an op whose fields all lie in one line (stride 0, say)
can stay in flight for about ``(vl - vstart) * fields`` cycles after that
line's request. A store's walk goes on after its line writes leave, so the
same holds for stores. The internal latencies are not part
of this specification.

An older op conflicts with a check when the list above counts it against the
check. That is an older vector store that overlaps the access, an older
vector load that overlaps a store, and in ``vlsu_eco2`` any older vector
load when the access is a store with bit 8 in force. Overlap is that of the
revision under test. A testbench can rely on these bounds for a check in
cycle n, in every revision:

* it stalls if an older op that conflicts with it takes its last L2
  response in cycle n + 2 or later,
* it stalls if an older op or packet has not been taken on the command port
  by cycle n,
* it does not stall if every older op and packet has completed by cycle n - 1,
* it does not stall if every older op and packet was taken on the command
  port by cycle n - 8, at most three ops and packets of any age were taken
  and not completed in every cycle from n - 8 to n + 1, and every older op
  that conflicts with it took its last L2 response by cycle n - 6 and, unless
  it is a unit-stride op without segments, had its last line request
  accepted by cycle n - 8 - ``(vl - vstart) * fields``.

An op or packet counts from the cycle in which it is taken through the cycle
of its ``vi_done`` pulse, and has completed by cycle n - 1 when that pulse
comes by cycle n - 1.

A scalar load never waits for an older vector load in the range table, and
a vector op never waits for an older scalar load in the block. The core
sends a vector store on the command port only after every older scalar
access has had a verdict that is not a stall, and every older scalar load
has received its data. It sends the store at the earliest in the cycle of
the last such verdict. Without the condition on data, a scalar load that
misses its cache could return the line written by the younger vector store,
because the block keeps no record of scalar loads. Younger vector loads and packets may go ahead of a
scalar load that is still being checked or is still waiting for its data.

Overlap at 16 bytes
~~~~~~~~~~~~~~~~~~~

``vlsu_eco1`` and ``vlsu_eco2`` cut each line into four 16-byte chunks,
numbered by bits 5:4 of a byte address. A naturally aligned scalar access
lies in one chunk. Let the access lie in line L and chunk c, and let the
extent's first byte lie in line ``first_line`` and chunk ``first_chunk`` and
its last byte in ``last_line`` and ``last_chunk``. An extent that wraps covers
the whole space and has ``first_chunk`` 0 and ``last_chunk`` 3. An extent
that does not wrap keeps the chunks of its own first and last byte, also when
its lines run from 0 to 2^34 - 1.
The access overlaps the op when all of these hold:

* ``first_line`` <= L <= ``last_line``,
* L is not ``first_line`` with c below ``first_chunk``,
* L is not ``last_line`` with c above ``last_chunk``.

Lines strictly between the end lines overlap in every chunk, as in ``vlsu``.
In an extent of one line the access overlaps when c lies from
``first_chunk`` to ``last_chunk``. Both overlap rules of the verdict list use
this overlap. Ages, the flight of an op, the test against the range table's
next sequence number, the verdict cycle and the mirror are as in ``vlsu``.

In the cases below the op is older than the access and in flight at the
check, and nothing else stalls the access. A vector load is paired with a
scalar store and a vector store with a scalar load, and every scalar access
is 8 bytes. The verdict follows the extent, not the bytes that the op
touches. The negative-stride load at 0x2008, for example, reads
only 0x1F88 to 0x1F8F of line 0x7E, yet chunk 3 of that line overlaps.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 10 14

   * - Op
     - Extent
     - Scalar access
     - ``vlsu``
     - ``vlsu_eco1``, ``vlsu_eco2``
   * - ``vle32.v``, base 0x1010, ``vl`` 4
     - 0x1010 to 0x101F, line 0x40, chunks 1 to 1
     - Store to 0x1000 (chunk 0)
     - Stall
     - Free
   * - Same
     - Same
     - Store to 0x1020 (chunk 2)
     - Stall
     - Free
   * - Same
     - Same
     - Store to 0x1018 (chunk 1)
     - Stall
     - Stall
   * - ``vse64.v``, base 0x3030, ``vl`` 8
     - 0x3030 to 0x306F, line 0xC0 chunk 3 to line 0xC1 chunk 2
     - Load from 0x3020 (line 0xC0, chunk 2)
     - Stall
     - Free
   * - Same
     - Same
     - Load from 0x3038 (line 0xC0, chunk 3)
     - Stall
     - Stall
   * - Same
     - Same
     - Load from 0x3070 (line 0xC1, chunk 3)
     - Stall
     - Free
   * - ``vlseg3e16.v``, base 0x4006, ``vl`` 10 (``field_bytes`` 6)
     - 0x4006 to 0x4041, line 0x100 chunk 0 to line 0x101 chunk 0
     - Store to 0x4048 (line 0x101, chunk 0)
     - Stall
     - Stall
   * - Same
     - Same
     - Store to 0x4050 (line 0x101, chunk 1)
     - Stall
     - Free
   * - ``vlsseg4e32.v``, base 0x600C, stride 0x40, ``vl`` 2
       (``field_bytes`` 16)
     - 0x600C to 0x605B, line 0x180 chunk 0 to line 0x181 chunk 1
     - Store to 0x6058 (line 0x181, chunk 1, field 3 of element 1)
     - Stall
     - Stall
   * - Same
     - Same
     - Store to 0x6060 (line 0x181, chunk 2)
     - Stall
     - Free
   * - ``vlse64.v``, base 0x2008, stride -64, ``vl`` 3
     - 0x1F88 to 0x200F, line 0x7E chunk 0 to line 0x80 chunk 0
     - Store to 0x2010 (line 0x80, chunk 1)
     - Stall
     - Free
   * - Same
     - Same
     - Store to 0x1FC0 (line 0x7F, between the ends)
     - Stall
     - Stall
   * - Same
     - Same
     - Store to 0x1FB8 (line 0x7E, chunk 3)
     - Stall
     - Stall
   * - ``vlsseg2e64.v``, base 0x7038, stride -0x100, ``vl`` 2
       (``field_bytes`` 16)
     - 0x6F38 to 0x7047, line 0x1BC chunk 3 to line 0x1C1 chunk 0
     - Store to 0x6F20 (line 0x1BC, chunk 2)
     - Stall
     - Free
   * - Same
     - Same
     - Store to 0x7040 (line 0x1C1, chunk 0, field 1 of element 0)
     - Stall
     - Stall
   * - Same
     - Same
     - Store to 0x7050 (line 0x1C1, chunk 1)
     - Stall
     - Free
   * - ``vlse64.v``, base 0x1010, stride 2^38, ``vl`` 5
     - Wraps, so the whole space, chunks 0 to 3 at the ends
     - Store to 0x1000 (line 0x40, chunk 0)
     - Stall
     - Stall
   * - ``vlse64.v``, base 0x20, stride 0x7FFFFFFFE0, ``vl`` 3
     - 0x20 to 0xFFFFFFFFE7 without a wrap, lines 0 to 2^34 - 1, chunks 2
       and 2 at the ends
     - Store to 0x10 (line 0, chunk 1)
     - Stall
     - Free
   * - Same
     - Same
     - Store to 0xFFFFFFFFF0 (line 2^34 - 1, chunk 3)
     - Stall
     - Free

Stores behind vector loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``vlsu_eco2`` a scalar store for which bit 8 is in force stalls while any
older vector load is in flight, whether or not the two overlap. The value in
force is defined under Configuration packets and depends on program order
alone. A load counts exactly as for the overlap rules. It must be older than
the access, in flight in cycle n + 1 and still in flight at the compare in
cycle n + 2, and the bounds above hold with such a load as a conflicting op.
Bit 8 never stalls a scalar load. ``vlsu`` and ``vlsu_eco1`` ignore
the bit, and with bit 8 at 0 in every packet ``vlsu_eco2`` gives the verdicts
of ``vlsu_eco1``.

A testbench can keep the value in force by sequence number as it sends the
commands. Each row below is a case of its own, and each case starts with
bit 8 at 0 in force for its first op, after a reset or behind a packet with
bit 8 at 0. With bit 8 at 1 in force at the start, a store older than every
packet of its row would stall in ``vlsu_eco2`` as well. The cases use a
``vle64.v`` at 0x8000 with ``vl`` of 8 as the load, still in flight at the
check. The scalar stores go to 0x9000, which never overlaps it, unless a row
says otherwise. Packets are written with their sequence number and bit 8,
and their other fields do not matter here.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Program order
     - Check
     - ``vlsu_eco2``
     - ``vlsu``, ``vlsu_eco1``
   * - Packet 10 (1), load 11
     - Store, ``vseq`` 12
     - Stall
     - Free
   * - Packet 10 (0), load 11
     - Store, ``vseq`` 12
     - Free
     - Free
   * - Packet 10 (0), load 11
     - Store to 0x8010, ``vseq`` 12, which overlaps the load
     - Stall
     - Stall
   * - Packet 10 (1), load 11
     - Scalar load from 0x9000, ``vseq`` 12
     - Free
     - Free
   * - Load 20, packet 21 (1)
     - Store, ``vseq`` 21, presented after packet 21 has completed
     - Free
     - Free
   * - Load 20, packet 21 (1)
     - Store, ``vseq`` 22, presented after packet 21 has completed
     - Stall
     - Free
   * - Load 29, packet 30 (1), packet 31 (0)
     - Store, ``vseq`` 31, presented after both packets have completed
     - Stall
     - Free
   * - Load 29, packet 30 (1), packet 31 (0)
     - Store, ``vseq`` 30, presented again after both packets have
       completed
     - Free
     - Free
   * - Load 29, packet 30 (1), packet 31 (0)
     - Store, ``vseq`` 32, presented after both packets have completed
     - Free
     - Free
   * - Packet 40 (1), then a reset, then load 0
     - Store, ``vseq`` 1
     - Free
     - Free
   * - Load 50, packet 51 (1), taken on the command port in any cycle
       before, during or after the check
     - Store, ``vseq`` 51
     - Free
     - Free
   * - Load 50, packet 51 (1), not yet taken on the command port
     - Store, ``vseq`` 52
     - Stall
     - Stall

In the last case the store stalls in every revision because an older packet
has not reached the range table. Presented again after packet 51 has
completed, it stalls only in ``vlsu_eco2``, and only while load 50 is in
flight.

Store buffer mirror
-------------------

The mirror copies the scalar store buffer's eight entries. An entry is
written in every cycle where ``sc_sb_alloc_valid`` and ``sc_ready`` are both
high, and emptied where ``sc_sb_free_valid`` and ``sc_ready`` are both high.
The scalar side allocates an entry only when it is free, frees it only once
its store is visible to any later L2 read, and sends every store to the
mirror before, or in the same cycle as, it sends a younger vector op or
packet on the command port. It frees entries that write a common byte in the
order it allocated them. An allocation and a free of the same entry never
come in the same cycle.

A vector load that reads a line which holds bytes of an older store still in
the mirror returns that store's bytes. Where several such stores write one
byte, the youngest wins. A vector store whose line write would overlap an
older store still in the mirror holds that write until the entry is freed.
A store is older than a vector op when its ``vseq`` is at or before the op's
sequence number. No window of sequence numbers applies to the mirror. A store
that the core sent to the mirror before it sent the op on the command port
stays older than that op however many ops have passed since, because the
block marks the entry older once its line generator reaches the store's
``vseq`` and keeps that mark until the entry is freed.

In ``vlsu_lp_eco3`` with bit 9 at 1 for the op, a vector load takes no bytes
from the mirror. A line request of the load waits while any older store
still in the mirror lies in its line, whether or not the store's bytes are
among those that the load reads, and then reads the line from the L2, which
by then holds those stores. The data returned is the same as with bit 9 at
0. If the last such entry is freed in cycle f, the line's request
(``l2_req_valid``) comes in cycle f + 3, provided that ``l2_req_ready`` is
high and the L2 request limit has room. Otherwise it comes in the first later
cycle that they allow. Only older entries in the line count, so a store that is
younger than the load, or one in another line, never holds it. Line requests
leave in program order, so the younger ops' requests wait behind it. Take ``sd``
to 0x1008 in the mirror with ``vseq`` 20, a packet 20 that sets bit 9, and
``vle64.v`` 21 of 0x1000 to 0x103F. No L2 request for line 0x40 leaves while
the store is in the mirror. Once the entry is freed in cycle 500, the read of
line 0x40 comes in cycle 503 or later, and the load returns the stored
doubleword.

Reset
-----

``rst_n`` is registered and passed through a second register inside the
block, so it acts two edges late. All block state is cleared by the reset,
and the block comes out of it empty, with the L2 request limit at 128,
in ``vlsu_eco2``, bit 8 at 0 for every sequence number, and in
``vlsu_lp_eco3`` bit 9 at 0, so that no packet from before the reset is in
force after it. It then expects sequence number 0 next, and vector issue restarts its numbering at 0.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect at the ports
   * - ``rst_n`` low in cycle k
     - From cycle k + 1, ``vi_cmd_ready``, ``sc_ready``, ``sc_vrd_valid``,
       ``vi_done_valid``, ``rf_wr_valid``, ``rf_rd_valid``, ``l2_req_valid``
       and ``l2_rsp_ready`` are low. A transfer at edge k is lost.
   * - ``rst_n`` high in cycle m, after low
     - These outputs stay low in cycle m + 1 and may rise from cycle m + 2.
       The first transfer on any port can happen at edge m + 2.
   * - ``sc_vrd_valid`` after reset
     - Checks taken before the reset get no verdict.
   * - ``l2_req_valid`` after reset
     - No request leaves before ``l2_idle`` has been high in some cycle after
       the reset. Until then every L2 response is taken and dropped.
   * - ``sc_ready`` after reset
     - ``sc_ready`` also stays low until ``l2_idle`` has been seen. If j is
       the first cycle from m + 2 on with ``l2_idle`` high, ``sc_ready``
       rises in cycle j + 3.

The scalar pipe, its store buffer and the vector unit, with its register
file, share this reset and drop whatever they had outstanding with the
block, so no ``rf_rsp_valid`` answers a request from before the reset. The
L2 does not share it, and may answer requests made before the reset
afterwards. Those responses
are taken and dropped, so they never fill a slot reused after the reset.

The range table is empty after the reset, but a vector line write that the
L2 accepted before it may not have been performed yet. A scalar store to that
line would pass it and then be overwritten, and a scalar load could read the
old data. Holding ``sc_ready`` low until ``l2_idle`` has been seen keeps every
scalar access behind those writes.

Where requests meet
-------------------

Overlap in this table is that of the revision, on lines in ``vlsu`` and on
16-byte chunks at the ends of an extent in ``vlsu_eco1`` and ``vlsu_eco2``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Vector store, then overlapping scalar load or store
     - The scalar access stalls until the store's last acknowledgement
   * - Vector load, then overlapping scalar store
     - The scalar store stalls until the load's last fill
   * - Vector load, then scalar store that does not overlap it, with bit 8
       in force (``vlsu_eco2`` only)
     - The scalar store stalls until no older vector load is in flight
   * - Vector load, then scalar load; scalar load, then vector load
     - Free, once the vector load is in the range table
   * - Scalar load, then vector store of its bytes
     - The core sends the store only after the load has its data, so the load
       returns the old value
   * - Vector line write accepted by the L2 before a reset, then scalar
       access of its line
     - ``sc_ready`` stays low until ``l2_idle`` has been seen, so the access
       comes after the write
   * - Scalar store in the mirror, then vector load of its line
     - The load returns the store's bytes. In ``vlsu_lp_eco3`` with bit 9
       at 1 for the load, its line request waits until the entry is freed,
       and the load reads the bytes from the L2
   * - Scalar store in the mirror, then vector store of its bytes
     - The vector line write waits until the entry is freed
   * - Vector op, then vector op on the same bytes
     - Line requests leave in program order, so the younger op sees the
       older one's data
   * - One store op writing the same byte twice (stride 0, or overlapping
       segments)
     - The later element in element order wins
   * - Op or packet not yet in the range table, then scalar access with a
       later ``vseq``
     - The scalar access stalls
   * - Packet between ops
     - The limit applies to the ops after it, never to the ops before it.
       In ``vlsu_eco2``, bit 8 applies to the scalar accesses after it,
       never to those before it. In ``vlsu_lp_eco3``, bit 9 applies to the
       vector loads after it, never to those before it
   * - Check and allocation of the same store in one cycle
     - Independent; the mirror does not take part in checks
   * - Mirror free and vector load of the same line in one cycle
     - Either outcome: the load returns the store's bytes or the L2's copy,
       which holds them
   * - L2 response before ``l2_idle`` after reset
     - Taken and dropped
