Vector load-store unit: protocol models
=======================================

The ordering between scalar accesses and vector memory ops is checked with two
Murphi models before the ordering RTL is written. ``model/messages.m`` follows
the messages between the core, the block and the L2 and lets the units
interleave freely. ``model/pipeline.m`` follows the ordering pipeline cycle by
cycle, with one rule firing per clock edge and every register taking its next
value from the state before the edge. Both check that data arrives in program
order, that nothing arrives that a state does not expect, and that the block
never stops with work outstanding. ``make model`` runs both with rumur. It
installs nothing and runs outside CI.

What the models check
---------------------

Data is followed for one byte, byte 0 of line 1. Every op that reaches the
byte ends in line 1, so a check can meet an op whose first line is already
done, which is where an early in-flight clear would show. At most one write in
a run stores the value true and every other write stores false. A read that
returns the wrong write's value then differs from the program-order value in
the run where the right or the wrong write is the marked one, and the checker
explores both. The core issues its program in order and records, at issue, the
program-order value that each load must see.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Vector load data
     - When a line is ready (fill written, then its records), the tracked
       byte equals the program-order value at the load's issue
   * - Scalar load data
     - At a no-stall verdict, the youngest store buffer entry that holds the
       byte, or else the L2, equals the program-order value
   * - Unexpected messages
     - A fill or acknowledgement for a slot that does not wait for one, a
       response from before a reset reaching a slot, a completion or verdict
       that nothing waits for, an alloc to a full mirror entry, a free of an
       empty one, a command out of sequence, a sequence number reused while
       live, a tag reused while its response is owed
   * - Deadlock
     - Message model: whenever the block owes work, one of its own steps can
       fire. Cycle model: under the helping input (``l2_req_ready`` high, a
       response offered, the store buffer draining and freeing), a cycle
       with work outstanding changes the state
   * - Window
     - Every live sequence number lies within the window behind the core's
       next number

Rumur's own liveness check was tried first and was far too slow at these state
counts, which is why deadlock is checked as a one-step progress property.

Message model
-------------

The core sends vector loads, stores and packets on vector issue, starts scalar
accesses, sends checks and takes verdicts, allocates, drains and frees store
buffer entries. The block's extent stage writes the range table and advances
the next-extent pointer, the line generator takes every sequence number in
order, sends line reads through the mirror compare (with forwarding records)
and line writes behind older overlapping mirror entries, and takes fills and
acknowledgements. The L2 performs a request when it accepts it and answers in
any order. A reset may come once in a run, in any state, and leaves the L2's
owed responses behind.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value
   * - Sequence numbers
     - 3 bits, live numbers within 2 of the next (63 of 128 scaled down)
   * - Range table, mirror, line slots
     - 2 entries each
   * - Forwarding records
     - 1, with one 2-byte word per line, so a second hit line waits
   * - L2 responses owed
     - 2, returned in any order
   * - Command queue
     - 1
   * - Lines
     - 2
   * - Resets
     - 1 per run
   * - Ops
     - Loads of lines 1 or 0 to 1, stores of line 0, 1 or 0 to 1, packets
   * - Scalar accesses
     - Loads of byte 0 of line 1, stores of byte 0 or byte 1 of line 1

Table entries, mirror entries, slots, records and L2 responses are declared as
scalarsets, so states that differ only in which entry holds what are merged.
The store buffer and the mirror are one array here: alloc and free reach the
mirror in the same step as the store buffer, and their timing is left to the
cycle model.

Cycle model
-----------

Each edge takes one action of the core (new op, new access, the same access
again, alloc, drain, free, or ``rst_n`` low for a cycle), ``l2_req_ready`` and
whether the L2 offers the response it owes. The block follows the unit
contract: the first and second extent stage with the table write and the
pointer advance at the second, the handoff buffer, the request walker and
``walk_seq``, the check stages C0 to C3 with the age mask and the pointer test
taken in C1 and the line compare in C2, the range table with in-flight flags,
the west edge registers of the mirror, the older flags and the age matrix, the
forwarding record, the request register, the response register with the fill
and the record write after it, the ``inflight_clear`` register, the two reset
stages with ``port_open``, and the drain of L2 responses after reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value
   * - Sequence numbers
     - 3 bits, live numbers within 2 of the next
   * - Range table, mirror
     - 2 entries each, with a 2 x 2 age matrix
   * - Line slots, forwarding records
     - 1 each
   * - Ops
     - Loads of lines 0 to 1, stores of line 0 or lines 0 to 1, packets
   * - Scalar accesses
     - Loads and stores of byte 0 of line 1, one in the pipe at a time
   * - Resets
     - 1 per run

Results
-------

Both models were run with ``sh model/run.sh`` (rumur 2025.02.02 from Debian,
``--pack-state off``, C compiled with ``cc -O2 -mcx16``, 15 threads), on a
machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 29,777,080
     - 148,459,168
     - 201 s (134 s on an idle machine)
     - No error
   * - ``pipeline.m``
     - 5,429,768
     - 28,599,272
     - 112 s
     - No error

Each model keeps the plan's rules taken literally behind constants named
``LITERAL_*``. Setting one to true and running again gives the counterexample
listed under cases below, except ``LITERAL_OLDER_NEXT``, which the cycle model
is too small to reach (see below), and ``LITERAL_READ_AT_CHECK``, which passes
with 5,461,192 states. As a check of the checker, each of these changes made a
model fail within 20 seconds: no stall for a scalar store on an older vector
load, the oldest instead of the youngest store winning a byte, no pointer
test, no forwarding records, and an entry leaving flight before its responses
(found as a response naming a freed entry).

What the models leave out
-------------------------

Both models leave out element scheduling, the register file port, the store
byte mask pool, the request limit, negative strides, the extent arithmetic and
both ECOs. Overlap is judged on whole lines, as in the base revision.

The cycle model was cut to finish within five minutes. It has one line slot, so
only one line request is at the L2 at a time, and its walker waits for an empty
request register, one cycle more than the RTL. The four-entry command queue is
left out, since it only adds delay before the table write, which the pointer
test covers like the two extent stages. Byte merges in a record are left to
the message model. The core does one thing a cycle, so a check and an alloc
never share a cycle.

Two things were reasoned out rather than found at these sizes. With one slot
and the extra cycle in the walker, an op never starts its first compare in the
cycle that it enters the walker right after an op that waited, so the case
for the older-flag bypass below comes from the contract's timing. With the
live window at 2, the handoff buffer and the walker never both hold an op
while a third waits, so deeper pipe occupancy is covered only through a full
table.

Decisions
---------

These are the points where the plan was silent and a choice had to be made.
The contract and the RTL follow them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Question
     - Decision
   * - Which ops the line generator sees
     - Every op and packet passes the walker in program order, including ops
       with no active element, so ``walk_seq`` steps through every sequence
       number. Packets and empty ops complete there, not at the extent stage.
       The walker then never falls more than the live window behind the core,
       and an equality compare of the 7-bit ``vseq`` is never ambiguous
   * - When the older flag is set
     - In the cycle after ``walk_seq`` equals the entry's ``vseq``, and at
       allocation when they are already equal. It stays set, and ``vseq`` is
       not used again
   * - Whether the compare uses the op at the line generator
     - Yes. The mirror compare is made for the op at ``walk_seq`` as the
       request leaves the walker, not at the L2 port, and an entry whose
       ``vseq`` equals ``walk_seq`` counts as older in that cycle's compare,
       before its flag is set. A request held in the request register keeps
       the records taken at its compare
   * - How sequence distances are compared
     - The distance of x is (P - x) mod 128, with P the next-extent pointer.
       An entry is older than the access when its distance is greater than
       that of ``sc_chk_vseq``. The access stalls when (``sc_chk_vseq`` - P)
       mod 128 lies between 1 and 63
   * - Where the age mask and the pointer test are taken
     - Both in C1, from the same cycle's table and pointer. C2 only compares
       the line with the entries' extents and ANDs in the in-flight flags.
       Taking the pointer test in C2 with a C1 mask misses an op written
       between the two (case P1)
   * - What the live window bounds
     - The distance from the core's oldest op or packet not yet complete to
       its next sequence number must stay at or below 63. A bound on the count
       alone lets a number be reused while its op is live (case M3)
   * - Vector stores behind a stalled scalar load
     - The core sends a vector store only after every older scalar access has
       its no-stall verdict. Younger loads and packets may pass a scalar load
       that is still being checked. Without this, a younger store's write can
       reach the L2 before the load reads (case M2)
   * - Order of store buffer frees
     - The scalar side frees entries that share a byte in allocation order.
       Otherwise an older store left in the mirror wins over a younger one
       that the L2 already holds (case M4)
   * - When a scalar load may read
     - Any time from the cycle of its check. The flag of the last conflicting
       op clears at least three cycles after its last response is taken, so a
       check that sees it gone was presented after the L2 had performed the
       write. The model found no counterexample for a read in the check cycle
   * - A check in flight across a reset
     - The verdict is gated by ``port_open``, and the second reset stage
       clears C0 to C3, so a check taken before the reset gets no verdict.
       The scalar pipe drops its access in the same reset
   * - Alloc and free at the west edge
     - Both are registered at the pins and applied one edge later, in port
       order. The store buffer counts an entry free from the cycle it sends
       the free, so an alloc of the same index may follow in the next cycle
   * - Which mirror entries a line write waits on
     - Valid entries that count as older (flag or bypass) and overlap the
       write's bytes
   * - Range table entry after the flag clears
     - The entry is free again once its flag has cleared, and for a store
       once its completion has been taken
   * - Requests after reset
     - No request enters the request register before ``l2_idle`` has been
       seen, and every response until then is dropped, because a stale
       response and a new request to the same slot cannot be told apart

Cases for the testbench
-----------------------

Each case is the failing run of a model with the rule taken literally, turned
into port stimulus. X is a byte of line L, O is the L2's value of X at the
start, and A, B and C are other values. Sequence numbers are relative to a
starting number s.

**M1, older flag missed across a packet.** (``LITERAL_REACH``; also with an op
of ``vl`` 0 in place of the packet.)

#. Scalar store of A to X with ``vseq`` s: check, no stall, then
   ``sc_sb_alloc`` of entry i with ``vseq`` s. The entry is not freed.
#. Packet with sequence number s.
#. Vector load of line L with sequence number s + 1.
#. The L2 returns O for the load's line.
#. Expected: the load writes A for X. Free entry i only after the load's
   ``vi_done``.

**M2, younger vector store past a stalled scalar load.** (``LITERAL_DISPATCH``)

#. Vector store of A to X, sequence number s. Hold its acknowledgement.
#. Scalar load of X with ``vseq`` s + 1: the verdict is a stall, and the
   load is presented again every few cycles.
#. The core model holds a vector store of B to X (sequence number s + 1)
   until the load has a no-stall verdict.
#. Release the acknowledgement of s.
#. Expected: a check presented two or more cycles before the acknowledgement
   is taken stalls. The load is presented until a verdict is no stall, reads
   A, and only then does store s + 1 go out. A bench assertion checks that
   the core model never sends a vector store while an older scalar access
   waits for its verdict.

**M3, sequence number reused while live.** (``LITERAL_WINDOW``)

#. Vector load of line L, sequence number s. Hold its fill.
#. Packets s + 1 to s + 63, each sent after the previous one completes, so
   never more than two are outstanding.
#. Scalar store to line L with ``vseq`` s + 64: stall until the fill of s.
#. The core model must not send s + 64 while s is live. A bench assertion
   checks the distance from the oldest live number to the next at or below
   63. Release the fill, then continue past the wrap.

**M4, store buffer frees out of order.** (``LITERAL_FREE``)

#. Scalar store of A to X into entry i, then of B to X into entry j.
#. Both reach the L2, which now holds B at X.
#. Free i, then run a vector load of line L while j is still in the mirror.
#. Expected: the load writes B for X. A bench assertion checks that the core
   model frees entries that share a byte in allocation order.

**M5, stale response after reset.** (``LITERAL_NO_DRAIN``)

#. Vector load of two lines, L and L + 1. The L2 accepts both reads and holds
   both responses.
#. ``rst_n`` low for one cycle.
#. From the first cycle that ``vi_cmd_ready`` is high, a vector load of
   another line, which takes slot 0 again.
#. The L2 returns the stale response with tag {0, 0} before ``l2_idle``
   rises, then the new one.
#. Expected: no ``l2_req_valid`` before ``l2_idle`` has been high, the stale
   response is taken and dropped, and the new load returns the L2's data.

**P1, pointer test and age mask from different cycles.** (``LITERAL_SPLIT``)

#. Vector store of A to X, sequence number s, on ``vi_cmd`` in cycle a.
#. Scalar load of X with ``vseq`` s + 1 presented in cycle a + k.
#. Repeat for every k from 1 to 8, so that the store's table write falls in
   each stage of the check once, and with the table full so that the write
   is held until an entry frees.
#. Expected: every verdict is a stall until the store's last
   acknowledgement has been taken.

**P2, older flag bypass.** (Reasoned from the contract's timing, beyond the
cycle model's size.)

#. Scalar store of C to line M with ``vseq`` s - 1 into entry j.
#. Vector store to line M with sequence number s - 1. It waits in the walker
   on entry j.
#. Scalar store of A to X (line L) with ``vseq`` s into entry i, not freed.
#. Vector load of line L with sequence number s. It waits in the line
   generator's buffer.
#. Entry j reaches the L2 and is freed. The store's line leaves, and the load
   enters the walker and compares in the next cycle.
#. Expected: the load writes A for X.

**P3, a scalar load that reads in its check cycle.** (No counterexample; the
case pins the bound.)

#. Vector store of A to X, sequence number s. Return its acknowledgement in
   cycle r.
#. Scalar load of X with ``vseq`` s + 1 presented in each cycle from r - 4 to
   r + 4.
#. Expected: a check presented in r - 2 or earlier stalls, and a check that
   does not stall reads A, with the bench's reference taking the scalar
   load's data in the cycle of its check.
