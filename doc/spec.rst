Vector load-store unit: specification
=====================================

The vector load-store unit (``vlsu``) moves data between memory and the
vector register file of one in-order RV64 core with a 512-bit RVV 1.0 vector
unit. Vector issue hands it decoded unit-stride, strided and segment loads and
stores. The block cuts each op into 64-byte line requests on a 512-bit link to
the L2, holds the lines in a load and a store line buffer, and moves bytes
between lines and register halves through byte-granular align crossbars.

The vector memory pipe runs decoupled behind the scalar pipe, and a scalar
access can reach memory before an older vector access to the same bytes. The
block therefore also keeps the scalar and vector accesses of the hart in
program order where they overlap. It keeps a range table of the vector ops in
flight, which every scalar access is checked against, and a mirror of the
scalar store buffer, which every vector line request is checked against.

The block is built in the ASAP7 kit for 800 MHz (1.25 ns) at the slow corner
(SS, 0.63 V, 100 C). It is planned at about 50,000 standard cells and 16 SRAM
macros and is signed off flat as one level. There is one block per core and
eight per chip.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Command queue
     - ``vlsu_cmd_queue``
     - Holds four commands from vector issue
   * - Extent
     - ``vlsu_extent``
     - Computes each op's byte extent in two stages, writes it into the range
       table and keeps the next-extent pointer
   * - Line generator
     - ``vlsu_line_gen``
     - Walks the ops in program order, cuts them into line requests,
       allocates line slots, schedules element transfers and applies
       configuration packets
   * - Ordering
     - ``vlsu_order``
     - Holds the range table, runs the scalar check pipeline and drives the
       verdict
   * - Mirror
     - ``vlsu_mirror``
     - Holds the store buffer mirror, compares leaving line requests with it
       and keeps the forwarding records
   * - L2 interface
     - ``vlsu_l2_if``
     - Request register and skid buffer, tags, response routing and
       acknowledgement counts
   * - Line buffers
     - ``vlsu_line_buf`` (two instances)
     - Eight banks each, fill and forwarding writes, slot state and the store
       byte masks
   * - Load align
     - ``vlsu_load_align``
     - Two-stage crossbar from up to two lines to 32 register bytes
   * - Store align
     - ``vlsu_store_align``
     - Two-stage crossbar from 32 register bytes into a line, with byte
       enables
   * - Register file interface
     - ``vlsu_rf_if``
     - Write register and skid buffer, read requests, response register and
       load completion
   * - Wrappers
     - ``vlsu_sram_128x64``, ``vlsu_clock_gate``
     - The SRAM macro and the ICG cell

A load takes this path. It enters the command queue, and the extent unit
writes its byte extent into the range table. The line generator then takes the
op in program order, allocates a load line slot for each line the op touches
and sends one read request per line through the L2 interface. The L2 returns
each line with its slot's tag, and the fill is written into the load line
buffer, followed by any forwarding records for that slot. Once the line is
ready, the load crossbar picks the bytes of each register half and the
register file interface writes them to the register file. The op completes
after its last register write has been accepted.

A store follows the same path as far as the line generator, which allocates
store line slots and requests the op's register halves on the register file
read port. The store crossbar places the returned bytes at their line offsets
in the store line buffer, with byte enables. As soon as a line is complete its
write leaves for the L2, and the op completes once every line write has been
acknowledged.

Line slots and banks
~~~~~~~~~~~~~~~~~~~~

Each line buffer has 128 line slots, one per row of its eight banks. Word w of
the line in slot s (bytes 8w to 8w + 7) sits in bank w at row s. A request on
the L2 link is tagged with its slot as ``{store, slot}``, and a response
finds its buffer and row from the tag alone.

Any 32 consecutive bytes, even where they cross into the next line, cover at
most five consecutive words. Five consecutive word numbers fall in five
different banks, and each bank is read at its own row. One read cycle is
therefore always enough. For example, bytes 60 to 91 of a stream whose first
two lines sit in slots 3 and 4 are word 7 of slot 3 (bank 7, row 3) and words
0 to 3 of slot 4 (banks 0 to 3, row 4).

Crossbars
~~~~~~~~~

The load crossbar takes the bank words read in one cycle, from at most two
lines, and places the wanted 32 bytes at their positions in one register half.
The store crossbar does the reverse. It takes the 32 bytes of one register
half and places them at their line offsets, with an enable for each byte
written. Every output byte can come from any bank, which is why the crossbars
are placed in the channels between the bank columns. Each crossbar is split
over two register stages to fit the cycle. How the select logic is divided
between the stages is part of the unit contract.

Store byte masks
~~~~~~~~~~~~~~~~

A store slot collects its line over several cycles, and its line write needs
the byte enables of everything written. A slot whose line is written in full
needs only a full-line flag. A slot with a partial line takes one of 16 pooled
64-bit masks while it holds data, and that mask becomes the line write's
``l2_req_be``. A store that needs a mask when none is free waits for one,
which costs throughput only.

A mask for every slot would be 128 x 64 = 8,192 flops. As scan flops of
0.36 um2 that is about 2,990 um2, 40% of the 7,500 um2 cell estimate, before
its 128-to-1 read mux. The pool is 16 x 64 = 1,024 flops and 128 full-line
flags, about 420 um2, with a 16-to-1 mux.

Element scheduling and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line generator schedules the data transfers as well as the line requests.
A unit-stride op without segments moves 32 bytes a cycle, which is one
register half, and fills a 64-byte register every two cycles. Back-to-back
ops leave no bubble between them. Strided and segment ops move one element a
cycle (one field of a segment), written with byte enables. A ``vlse32`` with
``vl`` of 16, for example, takes 16 transfer cycles whatever its stride. A
store's register reads start when the line generator reaches the store, and
each line's write leaves as soon as the line is complete.

For unit-stride loads the range table sets the throughput. A load keeps its
entry from the extent write until its last fill, which is about the L2 round
trip plus five cycles of the block's own pipeline. The workload's L2 model
answers 16 cycles after it accepts a request, and a one-register load then
holds its entry for about 21 cycles. To start one such load every two cycles,
21 / 2 loads must be in flight at once. This gives the bound

``RANGE_ENTRIES`` >= (16 + 5) / 2 = 10.5, that is at least 11 entries.

With fewer entries the stream slows to about 21 / ``RANGE_ENTRIES`` cycles per
register (2.1 at 10 entries, 2.6 at 8). A misaligned one-register load holds
its entry one cycle longer for its second line, and 22 / 2 = 11 still fits. An
eight-register group holds its entry for about 37 cycles while it fills eight
registers, and needs only three entries. The planned 12 entries leave one
entry of margin over the one-register case.

The workload run measures the figure from the first to the last register
write of back-to-back unit-stride load streams, in one-register and
eight-register groups, aligned and misaligned. A register counts as written
when its last half is accepted. The run divides the cycles by the number of
registers written less one and reports
``FIGURE load_cycles_per_register N``. The specification's limit is 2.0
cycles per register.

Ordering
--------

The ordering rules between scalar and vector accesses of the hart are these.
An outcome marked free means that neither access waits for the other. A
scalar access overlaps a vector op when it lies in the op's extent, judged on
whole lines in ``vlsu`` and on 16-byte chunks at the two end lines in
``vlsu_eco1`` and ``vlsu_eco2`` (see ECO one under Revisions).

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Earlier in program order
     - Later in program order
     - Outcome
   * - Vector store
     - Overlapping scalar load or store
     - The scalar access stalls until every line write of the vector store has
       been acknowledged
   * - Vector load
     - Overlapping scalar store
     - The scalar store stalls until every line of the vector load has been
       filled
   * - Vector load
     - Any scalar store while bit 8 is in force (``vlsu_eco2`` only)
     - The scalar store stalls until no older vector load is in flight
   * - Scalar store still in the mirror
     - Vector load of the same line
     - The load takes the store's bytes through a forwarding record
   * - Scalar store still in the mirror
     - Vector store to overlapping bytes
     - The vector line write waits until the mirror entry is freed
   * - Any vector op
     - Any vector op
     - Line requests leave in program order, and the L2 link keeps that order
   * - Vector op or packet not yet in the range table
     - Scalar access with a later ``vseq``
     - The scalar access stalls
   * - Vector load
     - Scalar load
     - Free once the load is in the range table
   * - Scalar load
     - Vector load or store
     - Free

Range table
~~~~~~~~~~~

The range table holds ``RANGE_ENTRIES`` entries (8 to 16 allowed, 12 planned,
and never below the 11 derived above). An entry holds the op's sequence
number, its kind, the first and last line of its byte extent and an in-flight
flag, about 80 flops in all. In ``vlsu_eco1`` and ``vlsu_eco2`` it also holds
the 16-byte chunks of the extent's first and last byte (``first_chunk`` and
``last_chunk``), 4 flops more (see ECO one under Revisions). An op takes its
entry at the extent write and keeps it until its last fill (load) or last
acknowledgement (store).

The in-flight flag is set at the extent write. It is cleared only once the
op's last line request has left and no fill or acknowledgement is outstanding,
so an op whose lines have not all left always counts. An op with ``vl`` of
zero or with ``vstart`` at or above ``vl``, and every configuration packet,
takes its sequence number and completes without a table entry.

The extent covers every byte that the op can touch, with masks ignored. It is
computed from the full-width product of ``vl - 1`` and the stride (10 by 40
bits). A negative stride takes the extent from the last element, and an extent
that wraps past the 40-bit address space covers all of it. For example, a
stride of 2^38 with ``vl`` of 5 reaches 2^40 beyond the base. A product cut to
40 bits would give 0 and a one-element extent, while the full-width product
shows the wrap and the op covers the whole space.

Scalar check pipeline
~~~~~~~~~~~~~~~~~~~~~

Every scalar load and store is checked against the table in a fixed
three-cycle pipeline. A check presented in cycle n gets its verdict in cycle
n + 3, as the interface specification states.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Place
     - Work
   * - C0
     - West edge
     - The access is registered at the pins
   * - C1
     - Beside each entry group of the table
     - The age mask and the pointer test are formed in cycle n + 1 and
       registered with copies of the address next to the comparators they
       feed
   * - C2
     - Table to west edge
     - Every entry is compared with the access, the results are reduced to a
       verdict, and the verdict register at the west edge captures it
   * - C3
     - West edge
     - The verdict register drives ``sc_vrd_valid`` and ``sc_vrd_stall``

C1 exists because one address register at the west edge cannot reach every
comparator in the cycle of the compare, while the table's writes come from the
extent unit in the north. C2 carries the compare and the reduction in one
cycle and keeps at least 100 ps of slack in the base revision for the wider
compare of ECO one.

An entry counts against the access if it is valid, in flight and older than
the access, and if it overlaps it with a kind that the rules above stall on.
In the base revision the access overlaps an entry when the access's line lies
between the entry's first and last line, and C0 registers only bits 39:6 of
``sc_chk_addr``. ECO one also carries the access's 16-byte chunk
(``sc_chk_addr[5:4]``) from C0 through the C1 copies to the C2 compare, which
then leaves out the chunks of the two end lines that lie outside the extent
(see ECO one under Revisions).

Ages are compared as distances behind the next-extent pointer P, which is the
sequence number that the next op or packet through the extent stage will
take. The distance of a sequence number x is (P - x) mod 128, and an entry is
older than the access when its distance is greater than that of
``sc_chk_vseq``. With P at 3 after a wrap, for example, an entry with
sequence number 126 (distance 5) is older than an access with ``vseq`` 1
(distance 2), although 126 is the larger number. The core never sends a number
64 or more ahead of its oldest op or packet not yet complete. Every live
number then lies within half of the 7-bit space, and no comparison is
ambiguous. A bound on the count alone would not do this, because a slow op
can stay live while many younger ones complete.

The access also stalls when ``sc_chk_vseq`` is ahead of P, that is when
(``sc_chk_vseq`` - P) mod 128 lies between 1 and 63. An older op or packet
has then not reached the table yet. A stall is only a verdict, and the scalar
pipe presents the access again.

P is sampled once for each check, in cycle n + 1, as the C1 registers are
loaded. That one sample serves the pointer test, the age mask and, in
``vlsu_eco2``, the read of bit 8. The in-flight flags are taken twice, in the
age mask in cycle n + 1 and again at the compare in cycle n + 2, and an entry
counts only if it is in flight at both. An older op or packet that passes the
extent stage in cycle n + 1 or later is still ahead of P in that sample, so
it stalls the access through the pointer test, although it is in the table by
the time of the compare.

The pointer test tells an access ahead of P from one behind it only while
``sc_chk_vseq`` lies from P - 64 to P + 63, and the core keeps every check in
that window. The scalar pipe presents a check only while at most 63 older ops
and packets are incomplete, which bounds ``sc_chk_vseq`` from above. Vector
issue never sends an op or packet 64 or more ahead of the ``vseq`` of a scalar
access that has not yet had a verdict that is not a stall, so P is at most
``vseq`` + 64 for every check that the scalar pipe can still present. Without
this second rule, a check can fall further behind and never pass. Say a scalar
store with ``vseq`` v stalls on an older vector store, and while it waits,
younger loads and packets pass the extent stage. Once the vector store is
done, the bound on the oldest incomplete op no longer holds vector issue
back, and younger ops that complete quickly can take P to v + 65 or beyond
before the scalar store is presented again. The store is then taken for one
ahead of P and stalls on every try, and if the next op in program order is a
vector store, which waits for that verdict, the core deadlocks. The gap is in
the base as much as in the ECO revisions, and the rule holds for all three.

Store buffer mirror
~~~~~~~~~~~~~~~~~~~

The mirror holds a copy of each of the scalar store buffer's eight entries:
address, data, byte enables and ``vseq``. An 8 x 8 matrix records the
allocation order of the entries, and each entry has an older flag. The flag is
set when the line generator reaches the entry's ``vseq``, that is when the
first vector op after the store in program order is walked, and it stays set.
A mirror entry can therefore outlive any number of vector ops without a
sequence number compare.

Each load line request is compared with the mirror as it leaves for the L2.
Hits from older entries are merged per 64-bit word, with the youngest store
winning each byte, into one forwarding record per word (line slot, word, data
and byte enables). The request waits until as many records are free as words
it hits. One line can hit all eight words, and the block needs at least eight
records for that reason. When the fill returns, the line is written with the
L2 data, each record for that slot is then written into its bank with its byte
mask, and only then is the line ready. Because the records are copies, the
scalar side may free and reuse a mirror entry at any time. It must still free
entries that write a common byte in allocation order, or an older store left
in the mirror would win over a younger one that the L2 already holds.

A store line write is compared in the same way, and it waits while an older
mirror entry overlaps its bytes. Because the core frees an entry only once its
store is visible to any later L2 read, the vector store's write then lands
after the scalar store's.

Configuration register
~~~~~~~~~~~~~~~~~~~~~~

Configuration packets carry a 32-bit payload in band on the command port, and
every packet writes every field. The base revision has one field, the ECO
revision adds bit 8, and ``vlsu_lp_eco3`` adds bit 9.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Function
   * - 6:0
     - L2 request limit
     - Most line requests outstanding on the L2 link at once, with 0 meaning
       128
   * - 7
     - Reserved
     - No function
   * - 8
     - ``store_waits_for_loads``
     - In ``vlsu_eco2``, a scalar store for which the bit is 1 stalls while
       any older vector load is in flight. Reserved in ``vlsu`` and
       ``vlsu_eco1``
   * - 9
     - ``forwarding_off``
     - In ``vlsu_lp_eco3``, a vector load line request that hits an older
       mirror entry takes no forwarding record and waits for the L2 (see ECO
       three). Reserved in the other revisions
   * - 31:10
     - Reserved
     - No function

A packet changes the limit when it reaches the line generator, after every
older line request has been accepted by the L2, and it never throttles an
older op. Bit 8
changes ordering and takes effect earlier, at the extent stage, where the
packet's sequence number advances the pointer. Accesses older than the packet
keep the previous value, which the block holds in a short history (see ECO two
under Revisions). Bit 9 changes at the line generator together with the limit.
The reset values and the packet's port-level behaviour are given in the
interface specification.

Memories
--------

Each line buffer is eight ``fakeregfile_128x64`` macros, 16 in all. The macro
is a 1R1W memory of 128 words of 64 bits with a bit write mask. It measures
8.36 by 33.6 um, has its signal pins on one long edge on M4, and obstructs M1
to M4 over its whole area.

The wrapper ``vlsu_sram_128x64`` expands the byte enables into the bit mask
and ties both macro clocks to ``clk``. The kit's simulation model of the macro
has a single address and no write mask, unlike its layout and timing views,
so the project writes its own model with the pins of those views. The kit's
timing view is characterized at the typical corner only. Sign-off therefore
derates the macro paths by 10%, and every figure that rests on a macro path is
an estimate, not a slow-corner measurement. For power and IR drop, sign-off
adds 1.5 mW to the power that the macro's Liberty view gives, as described
under Power grid.

The read path from a macro into the register in its channel is 218 ps at
typical and 240 ps derated. Against the 1.25 ns period less 35 ps of setup
uncertainty, this leaves 975 ps for the wire, the register's setup and OCV. We
keep the path this short so that the estimate cannot decide timing. The path
would still close if the macro were four times slower than its typical figure
(872 ps, leaving 343 ps). The macro's inputs want about 50 ps of hold at the
fast corner, which a short path from a nearby register does not meet. The
floorplan leaves room for a hold buffer beside each input pin.

Clock, reset and test
---------------------

The block has one clock, ``clk``, and one clock tree that feeds the registers
and the macros. The two modes are function (1.25 ns) and scan shift (10 ns,
``scan_en`` at 1).

The macro clock pins load the tree with 50 fF per macro (both pins), 800 fF
over the block. On a shared leaf buffer that load would push the leaf's slew
past its limit. The macro clock pins are therefore taken off the tree before
it is built and driven afterwards by leaf buffers of their own, balanced to
the register leaves. No port register sits on those leaves, which keeps the
macro load away from the clock of the port registers.

The tree is built to at most 40 ps of skew, and the project's clock report
holds it to that at every corner. It also holds the insertion delay to a
quarter period (312 ps) at every corner, which leaves the ``sc_`` outputs,
whose inside budget is 405 ps, at least 90 ps for the flop and the wire to
the pin, and it holds the slew at the clock pins to 60 ps at typical.

Every register group with an enable sits behind a clock gate
(``vlsu_clock_gate``). These are the table and mirror entries, the forwarding
records, the queue entries, the L2 and register file data registers and the
crossbar stages. ``scan_en`` drives the test pin of every ICG, and every gated
register is clocked during shift.

``rst_n`` is active low and synchronous, and it is timed as an input. It is
registered at the north edge and fanned out through one more registered
stage. Every handshake output (``vi_cmd_ready``, ``sc_ready``,
``sc_vrd_valid``, ``vi_done_valid``, ``rf_wr_valid``, ``rf_rd_valid``,
``l2_req_valid`` and ``l2_rsp_ready``) is cleared by the first stage and
raised only after the last stage has released, so no port accepts a transfer
while the logic behind it is in reset. The interface specification gives the
latencies in cycles. After reset every table, queue and slot is empty. The
scalar pipe, its store buffer and the vector unit share this reset, and the L2
does not. Before it sends its first request, the block accepts and discards
L2 responses until ``l2_idle`` is high. A response to a request made before
the reset can then never fill a slot reused after it. ``sc_ready`` also stays
low until then, because the L2 may still owe a vector line write accepted
before the reset, and a scalar store to that line must not land before it.

Every flop is a scan flop (``SDFH``). Its output is inverted, and each chain
inverts once per flop. The flops are stitched by placement into 16
chains of nearly equal length, about 926 flops each for the 14,820 flops of
the frozen RTL, which takes 9.26 us to shift in at 100 MHz. In shift mode the
ICGs pass the clock through their test pin, and the timer used by the flow
does not carry a clock through that path. The flow therefore repairs shift
hold in a stage of its own, with ``scan_en`` held at 1 on the flops' scan
enables only and the gates left to pass the clock as in function. Sign-off
checks setup and hold in shift mode as it does in function. Its copy of the
kit's Liberty has no condition on the ICG's clock arc, so the clock reaches
every gated flop.

The block is one level, so there is no hierarchy to time flat across, and the
whole IR drop limit belongs to this level.

Floorplan
---------

Every size, budget and margin below is planned and derived from the
estimates given here, unless it names the run that measured it. The first
synthesis and the first placement replace them.

Sizes
~~~~~

We plan about 10,000 flops among the 50,000 cells, most of them in the 512-bit
and 256-bit data registers, their skid buffers and the crossbar stages. At
0.29 um2 for a ``DFFHQNx1`` that is about 2,900 um2, and the other 40,000
cells at an average of 0.115 um2 add about 4,600 um2, for about 7,500 um2
after synthesis. Scan replaces each flop with an ``SDFHx1`` of 0.36 um2, which
adds about 730 um2. The 16 macros take 16 x 8.36 x 33.6 = 4,494 um2.

The outline is sized so that the synthesized cells, each flop at the area of
its scan twin, and the macros fill 46% of a core 1.2 times as tall as it is
wide. The low utilization is on purpose and leaves room for the crossbar
wiring. Nothing in the 46% is kept for what the layout adds after synthesis:
the taps, the port buffers, the clock tree, setup and hold repair, and each
ECO's logic fill the core beyond it. The planned outline of 155 by 187 um
and the regions below came from an estimate that also counted about 800 um2
for the clock tree, the clock gates, hold buffers and repair inside the 46%,
or (9,000 + 4,494) / 0.46 = 29,300 um2, and the positions below scale with
the outline.

The outline was set from the first synthesis and frozen at RTL freeze, with a
core of 154.332 by 185.220 um (28,585.4 um2) inside a margin of eight rows
and a die of 158.652 by 189.540 um. The frozen netlist filled it to 46.0%
(run record 012). The netlist of the release, with the mask pool fix, fills
45.9% (8,638.3 um2 of cells and 4,494.3 um2 of macros at the floorplan
stage, run record 018). The taps, the port buffers and the repair during
placement take the placed database to 47.9% (run record 018), and this is
the database that the floorplan check holds to 46 +- 3.

The final databases fill 50.0%, 50.9% and 51.2% of the core (run record
017). The floorplan check measures their make-up by class (run record 018),
in um2 and in percent of the core:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Base
     - ECO one
     - ECO revision
   * - Macros
     - 4,494.3 (15.7%)
     - 4,494.3 (15.7%)
     - 4,494.3 (15.7%)
   * - Scan flops
     - 5,404.3 (18.9%)
     - 5,404.3 (18.9%)
     - 5,404.3 (18.9%)
   * - Other synthesized logic
     - 3,269.0 (11.4%)
     - 3,269.0 (11.4%)
     - 3,269.0 (11.4%)
   * - Taps
     - 169.2 (0.6%)
     - 169.2 (0.6%)
     - 169.2 (0.6%)
   * - Clock tree
     - 169.5 (0.6%)
     - 169.5 (0.6%)
     - 169.5 (0.6%)
   * - Port buffers
     - 157.2 (0.5%)
     - 157.2 (0.5%)
     - 157.2 (0.5%)
   * - Setup repair
     - 225.8 (0.8%)
     - 225.9 (0.8%)
     - 226.0 (0.8%)
   * - Hold buffers
     - 412.0 (1.4%)
     - 412.3 (1.4%)
     - 414.0 (1.4%)
   * - ECO logic
     - 0
     - 262.2 (0.9%)
     - 318.0 (1.1%)
   * - Total
     - 14,301.3 (50.0%)
     - 14,563.9 (50.9%)
     - 14,621.6 (51.2%)

Routing closes at this fill. At every level the global route ends with no
overflow and the detailed route leaves no DRC marker (run record 017).

Regions
~~~~~~~

Positions are from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 15 23 14 10 38

   * - Region
     - x (um)
     - y (um)
     - Area (um2)
     - Contents
   * - Store banks
     - 0 to 8.4 and 40.4 to 48.8
     - 0 to 134.4
     - 2,258
     - Two columns of four banks, pins facing the store channel
   * - Store channel
     - 8.4 to 40.4
     - 0 to 134.4
     - 4,301
     - Store crossbar, register file read registers at the south end
   * - Buffer control
     - 48.8 to 66.8
     - 0 to 134.4
     - 2,419
     - Slot state, store mask pool, write data muxes
   * - Load banks
     - 66.8 to 75.2 and 107.2 to 115.6
     - 0 to 134.4
     - 2,258
     - Two columns of four banks, pins facing the load channel
   * - Load channel
     - 75.2 to 107.2
     - 0 to 134.4
     - 4,301
     - Load crossbar, register file write registers at the south end
   * - L2
     - 115.6 to 155
     - 0 to 134.4
     - 5,295
     - Request and response registers, skid buffers, tags, acknowledgement
       counts
   * - Ordering
     - 0 to 55
     - 134.4 to 187
     - 2,893
     - Scalar registers on the west edge, range table, mirror, records,
       verdict
   * - Control
     - 55 to 155
     - 134.4 to 187
     - 5,260
     - Command queue under the ``vi_`` pins, extent, line generator, L2
       request address

The widths of the lower band add up to the die width. Four columns of 8.4 um,
two channels of 32 um, 18 um of buffer control and 39.4 um of L2 give
33.6 + 64 + 18 + 39.4 = 155 um. The upper band is 55 + 100 = 155 um. A column
of four abutted macros is 4 x 33.6 = 134.4 um tall, which leaves
187 - 134.4 = 52.6 um for the ordering and control band. The region areas add
up to the 28,985 um2 of the die.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

Each column is four banks abutted, flush with the core edge or with a channel.
Rows shorter than 14 um beside a macro get no tap cells, and the layout has
none. The narrowest strip between macros is the 18 um of buffer control, and a
keep-out around the macros can be at most 2 um there. The outer columns are
mirrored so that every column's pin edge faces its channel, and the channels
carry the crossbar wiring.

A signal that crosses a column from east to west has only M6 over the macro,
since the macro blocks M1 to M4 and M8 carries power. A column is 134.4 um
tall, which is 2,100 M6 tracks at the 0.064 um pitch. The busiest is the east
load column. Store data (512 bits and 64 enables) crosses it on its way to the
L2 registers, and the fills (512 bits) cross it into the load channel. That
is about 1,090 tracks, half of what the column offers before the grid's via
stacks take their share. The east store column and the west load column carry
the store data alone, about 580 tracks, and the west store column, at the die
edge, is not crossed.

Pins
~~~~

Each interface's pins sit on its own edge, next to the unit they feed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Pins
     - Position
     - Layers
   * - ``sc_``
     - West edge, above y 134
     - M4, M6
   * - ``vi_``, ``clk``, ``rst_n``, ``scan_*``
     - North edge, ``vi_`` above the command queue
     - M5, M7
   * - ``rf_`` writes
     - South edge, under the load channel
     - M5, M7
   * - ``rf_`` reads and responses
     - South edge, under the store channel
     - M5, M7
   * - ``l2_``
     - East edge
     - M4, M6

Signals route on M1 to M7 only. The densest edge segment is the south edge
under each channel, with about 300 register file pins in 32 um. M5 and M7
offer 666 and 500 tracks there, and the pins fit on every other track.

Spare cells
~~~~~~~~~~~

From release 1.4 the low-power revision carries spare cells, so that a fix
found after its base layers are taped out costs only metal masks. Every other
cell of the block serves the function. A spare serves none until a change
wires it in, and it is there only because a metal change can use nothing
else: it can't add, move or resize a cell.

The mix follows what the two ECOs added, leaving out fill (run records 015
and 016).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Kind
     - ECO one
     - ECO two
     - Spare per group
   * - XOR and XNOR (compares)
     - 1,029
     - 0
     - one ``XNOR2x1``
   * - AND and OR of 2 to 5 inputs, AO and OA gates, majority
     - 538
     - 208
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and
       ``OAI22x1``
   * - NAND, NOR, AOI and OAI
     - 14
     - 0
     -
   * - Inverters
     - 143
     - 163
     - three ``INVx1``
   * - Scan flops
     - 74
     - 66
     - one ``SDFHx1``
   * - Buffers and delay cells
     - 8
     - 32
     - one ``BUFx2`` and one ``HB1xp67`` (RVT)
   * - All
     - 1,806
     - 469
     - 13, with one ``TIELOx1``

Both ECOs were spread over every table entry and the 64-entry history, so at
3.2% and 0.8% of the cells they were larger than any pool of spares. A
change in metal is a fix of a few dozen cells in one control path. Its wide
AND and OR gates are built from the inverting gates, which also give the
polarity that a flop's QN output needs, and an ``AOI22`` with an inverter
serves as a multiplexer, since the library has none. Inverters were 13% of
what the ECOs added, and a metal change needs more of them than synthesis
does, so a group has three. Flops were 6%, and a group has one. A metal change
can't add a hold buffer, and a spare may stand some way from the logic it
joins, so every group has a buffer and a delay cell.

The revision has 56,309 cells without fill and taps (run record 029), so 1%
is 563 cells. We place 44 groups of 14, or 616 cells and 68.0 um2, which
takes the placed utilization from 48.3% to 48.6% (run record 030). A change is most likely in
the control and ordering band (ordering, mirror, line generator, extent,
command queue), which gets 33 groups in 11 columns of three, 14.4 um apart
across the die and about 17.5 um apart up the band. The spaces between the bank
columns get 3, 2 and 3 groups, from west to east, and the L2 region 3, which
stand at least 10 um clear of the east load column, since that column's M6
tracks are 81 to 82% used. ``flow/spares.tcl`` finds the columns and the
band from the placed banks and puts each group as a row of cells at its site
after global placement. Detailed placement then legalizes them.

Every input of a group's gates and its flop's D are tied low through the
group's tie cell, and every output is left open. The gates and tie cells are
marked so that no repair sizes or removes them. The flop is left free,
because a flop that may not be touched stops the tree builder. It joins the
clock net and ``scan_en`` when it is placed, the scan stitch puts it on a
chain, and the tree then puts it on a register leaf, so a change that uses it
keeps full scan and the tree. The equivalence checks read the spares as logic
that drives no output.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails along the rows, straps that reach the macros' M4
supply pins, and an M8 and M9 mesh that carries the block's supply pins.
Sign-off feeds each rail at points under an assumed bump array of 50 um pitch
per rail, about 12 points per rail over the die, and not along whole straps.

The limit is 3% static drop per rail, which is 19 mV at 0.63 V. The macros are
the densest load. At 1.5 mW each, four macros put 6 mW on a column of 8.4 by
134.4 um, which is 5.3 W/mm2 over the column itself, or 9.5 mA per column at
0.63 V. Averaged over the two inner columns and the buffer control between
them (34.8 um wide) the macros alone give 2.6 W/mm2, and we plan with about
2.7 W/mm2 for that strip once its own cells are added. The macros alone average
0.83 W/mm2 over the whole die. Because the columns are this far above the
average, the first grid is judged for IR drop at the first placement, before
the grid is frozen.

Sign-off loads each bank with more than the 1.5 mW planned above. The power
check takes the bank's power from the kit's Liberty view of the macro at the
workload's activity, and then adds the specification's 1.5 mW per macro
(``macro_mw`` in the sign-off limits). The drop check loads each bank with the
same sum. Most of the view's power is on its two clock pins, which take
1.345 pJ on every rising and every falling edge. The wrapper of the three
revisions never gates those clocks (the low-power revision does), so they
draw 4 x 1.345 pJ x 800 MHz = 4.30 mW per bank, whether the bank is read,
written or idle. The table gives one bank as the whole sign-off of the frozen
RTL counted it (run record 012, typical corner at 0.7 V, 6,469 cycles of the
workload). The ranges cover the 16 banks.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Part
     - Source
     - Per bank (mW)
   * - Clock pins ``rclk``, ``wclk``
     - 1.345 pJ per edge, both edges of every cycle
     - 4.304
   * - Enable pins ``ren_in``, ``wen_in``
     - 0.013 pJ per transition
     - 0.001 to 0.002
   * - Read data nets
     - Switching of the ``rdata_out`` loads
     - 0.001 to 0.006
   * - Leakage
     - 128.9 uW in the view
     - 0.129
   * - Liberty view in all
     -
     - 4.436 to 4.441
   * - Specification
     - ``macro_mw``, added to the view's power
     - 1.500
   * - Counted by power and drop
     -
     - 5.936 to 5.941

The 16 banks thus give 71.0 mW from the view and 24.0 mW added to it, which
are the 95.0 mW of the block's 103.8 mW. The view also gives 0.013 pJ
per transition on every bit of the address, write data and mask buses, but
the power check counts none of it. Each bank's internal power equals that of
its clock and enable pins to within 1 nW. At the workload's activity those
buses would add 0.06 to 0.08 mW per bank, about 1% of its power.

At 5.94 mW per bank a column carries 23.8 mW, four times the plan above, or
21 W/mm2 over the column. Sign-off solves the drop at the typical corner's
0.7 V, where the 3% limit is 21 mV. The worst drop was 12.2 mV (1.75%) on
VDD at store bank 6 and 15.2 mV (2.18%) on VSS at store bank 0.

The view is characterized at the typical corner only, and the kit ships no
layout or transistor view of the macro. Whether its clock pin energy and
leakage fit a real 128 by 64 register file cannot be found out from what the
project has, and neither can whether the planned 1.5 mW was meant to cover
the clock pins. The power, the drop and every timing figure on a bank path
(the 218 ps read and the 50 ps of input hold) are therefore estimates on the
typical-only bank view.

Budgets
-------

The function clock has a period of 1.25 ns, with 35 ps of setup and 8 ps of
hold uncertainty and 5% OCV early and late. Setup and hold are checked at the
SS and FF corners. Each port's budget inside the block is the period less its
outside delay and the setup uncertainty. For an output the inside budget holds
the clock latency to the port register, its clock-to-output delay and the wire
to the pin. The scalar port has the smallest budget and limits the clock
latency at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 13 20 45

   * - Ports
     - Outside (ps)
     - Inside (ps, planned)
     - Plan
   * - ``sc_``
     - 810
     - 1250 - 810 - 35 = 405
     - A flop at the pin and nothing between
   * - ``vi_``
     - 560
     - 1250 - 560 - 35 = 655
     - Registered at the pin, ready from a flop
   * - ``rf_``
     - 500
     - 1250 - 500 - 35 = 715
     - Registered, ready inputs drive only a skid buffer
   * - ``l2_``
     - 625
     - 1250 - 625 - 35 = 590
     - Registered, ready inputs drive only a skid buffer
   * - ``rst_n``, ``scan_*`` in function
     - 625
     - 1250 - 625 - 35 = 590
     - Registered at the north edge
   * - Every pin in shift
     - 5,000 (50%)
     - 10,000 - 5,000 - 35 = 4,965
     - Half the shift period outside

The 810 ps of the scalar port belong to the scalar pipe, which forms its
address late in its memory stage and uses the verdict early in its cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Path
     - Budget (planned)
     - Plan
   * - Macro read
     - 218 ps typical, 240 ps derated, 975 ps left
     - Into a register in the channel
   * - Macro inputs at FF
     - About 50 ps of hold
     - Room for a hold buffer beside each pin
   * - Scalar compare and reduce (C2)
     - One cycle
     - At least 100 ps of slack in the base, kept for ECO one
   * - Static IR drop
     - 3% per rail (19 mV at 0.63 V)
     - Judged on the first grid at the first placement

SLVT is held to 32% of the cells by the project's own script. LVT is the base
flavour and RVT serves the hold buffers.

Figures to be measured
~~~~~~~~~~~~~~~~~~~~~~

These figures decide the final sizes. Each row is filled in from the run
named, and the sizes above are then derived again from it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Planned
     - Run
     - Measured
   * - Cell count after synthesis
     - About 50,000 cells, 7,500 um2
     - Run record 001
     - 46,163 cells, 7,579 um2, 14,829 flops (at 16 entries)
   * - ``RANGE_ENTRIES``
     - 12 (11 to 16 allowed)
     - Run record 001
     - 16
   * - Die at the first placement
     - 155 by 187 um
     - Run record 002
     - 158.65 by 189.54 um, 48.0% after placement
   * - Frozen outline
     - 155 by 187 um
     - RTL freeze
     - 158.652 by 189.540 um (30,070.9 um2), core 154.332 by 185.220 um

``RANGE_ENTRIES`` is set once, from the first synthesis, to the value that
brings the block nearest 50,000 cells, but never below 11. Even 16 entries,
the top of the range, leave the block about 3,800 cells below the plan, so it
is 16. The workload run showed that 11 entries give 2.06 cycles per register
on misaligned one-register loads, so the real floor is 12.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``f0c170e``, the last change that the first full
pass and the second review of the plan called for (``vi_cmd_emul``, and
``sc_ready`` held after reset until the L2 is idle). The outline is frozen
with it at 158.652 by 189.540 um, which the first synthesis gave at 46%
utilization and an aspect of 1.2, and the floorplan script no longer derives
it from the netlist. After the freeze an RTL change needs a reason from a
report, a review or a failing test.

One change has come since, at commit ``2dead07``. A completing store line
write waited while fewer than two byte masks were free, so the pool's 16th
mask was never used, and the bench case of a strided store that needs all
16 at once failed. The write now waits only until the pool has an entry for
each line it completes. The base revision is the frozen RTL with this change.

Revisions
---------

The block has three revisions. They have the same ports and the same
latencies, and they differ only in the verdicts of the scalar check. A speed
grade of the ECO revision, ``vlsu_900``, and a low-power revision of it,
``vlsu_lp``, are described at the end, and so is ``vlsu_lp_eco3``, the
low-power revision with ECO three. It differs from ``vlsu_lp`` only in when
the line reads of loads go out while bit 9 is 1.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Revision
     - Contents
     - Stepping
   * - ``vlsu``
     - The frozen base
     - First
   * - ``vlsu_eco1``
     - The base with ECO one
     - Not shipped
   * - ``vlsu_eco2``
     - The ECO revision, which is the base with ECO one and ECO two
     - Second

The RTL of each ECO is kept as a patch on the frozen RTL and applied to a copy
of it for the build. ``vlsu_eco1`` is the frozen RTL with the first patch, and
``vlsu_eco2`` adds the second on top of it.

Each ECO keeps the outline, pins, macros, power grid and clock tree as they
are. It may add cells and moves at most 2% of the existing instances, and its
new flops join existing clock leaves and the scan chain nearest them. Each is
proved equivalent to its changed RTL and signed off again at the same targets.

ECO one
~~~~~~~

In the base an access stalls on an entry anywhere in the two end lines of the
extent, although the op may touch only a few bytes of them. Scalar data that
shares a line with the end of a vector op then takes a false stall. ECO one
judges the two end lines on 16-byte chunks, which are bits 5:4 of a byte
address, four to a line. The change lands in the compare stage.

Each entry gains two fields, written at the extent write together with the
lines.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Contents
   * - ``first_chunk``
     - 2
     - Bits 5:4 of the extent's first byte, or 0 when the extent wraps
   * - ``last_chunk``
     - 2
     - Bits 5:4 of the extent's last byte, or 3 when the extent wraps

The first and last byte are the ends of the extent that the base already
computes. For a unit-stride op or a non-negative stride, the first byte is the
base and the last byte is the last byte of element ``vl - 1``'s last field.
With a negative stride the first byte is field 0 of element ``vl - 1`` and the
last byte is the last byte of element 0's last field, which can lie in the
line after the base. An extent that wraps past the 40-bit space covers every
line, and its chunks are taken as 0 and 3, so the chunk test never narrows it.
The wrap is the extent stage's own test. An extent that does not wrap keeps the
chunks of its first and last byte, also where its lines run from 0 to
2^34 - 1.
The interface specification gives the formulas, including segment ops, in its
section Scalar ordering port.

The fields add 4 flops an entry, 64 at the 16 entries of the frozen RTL. The
check registers ``sc_chk_addr[5:4]`` at C0 beside the line, and copies it with
the line beside each group of four entries at C1. That is 2 flops at C0 and 8
at C1.

C2 compares the access, in line L and chunk c, with every entry. They overlap
when all of these hold:

* first_line <= L <= last_line, as in the base,
* L is not the first line with c below ``first_chunk``,
* L is not the last line with c above ``last_chunk``.

Lines strictly between the end lines still overlap in every chunk. In an
extent of one line both exclusions apply, and the access overlaps when c lies
from ``first_chunk`` to ``last_chunk``. For example, a ``vle32.v`` at 0x1010
with ``vl`` of 4 covers bytes 0x1010 to 0x101F, all in chunk 1 of line 0x40. A
scalar store to 0x1000 (chunk 0) or 0x1020 (chunk 2) stalls on it in the base
and not with ECO one, and a store to 0x1018 (chunk 1) stalls in both. The
interface specification lists more cases.

Both rules that use overlap take this one, the scalar access behind an older
vector store and the scalar store behind an older vector load. Ages, the
in-flight flag, the pointer test, the verdict in cycle n + 3 and the mirror,
which works on 64-bit words, are unchanged. The wider compare uses the slack
of at least 100 ps that C2 keeps in the base.

ECO two
~~~~~~~

ECO two adds configuration bit 8 (``store_waits_for_loads``). While the bit is
in force for a scalar store, the store stalls if any vector load older than it
is in flight, whether or not the two overlap. Scalar loads are never affected.
With the bit at 0 everywhere, ``vlsu_eco2`` behaves exactly as ``vlsu_eco1``.
The bit is pending the customer's safety-case approval, and it resets to 0.

A load counts for bit 8 exactly as an entry counts in the base. It must be
valid, in flight and older than the access when the age mask is formed in
cycle n + 1, and still in flight at the compare in cycle n + 2. The verdict
stays in cycle n + 3.

The value in force for an access with ``vseq`` v is the value after every op
and packet before v in program order. That is bit 8 of the youngest packet
older than the access, or 0 if there has been none since reset. It can't be
taken from a single register, because an access can be checked after younger
packets have passed the extent stage. Say vector load 29 is in flight, bit 8
is 0 before it, packet 30 sets the bit and packet 31 clears it. A scalar store
between the two packets in program order (``vseq`` 31) must stall on the load
even when it is checked after packet 31 has passed. A store older than both
(``vseq`` 30) keeps the 0 in force before them and must not stall on the
load, even when it is presented again after both have passed. Had an earlier
packet left the bit at 1, that store would stall as well, so a case of this
kind must say which value is in force before its first packet.

The block therefore keeps the value by sequence number. It has a current
value and 64 one-bit history registers, indexed by the low six bits of a
sequence number, and all 65 reset to 0. When an op or packet with sequence
number s leaves the extent stage, which moves P from s to s + 1, the current
value is updated and written into history entry (s + 1) mod 64. A packet
loads its bit 8 and an op keeps the value. The check reads entry v mod 64 with
the C0 copy of ``vseq`` in cycle n + 1, against the same sample of P as the
age mask and the pointer test, and registers it with the mask into C1. That
is 66 flops in the RTL, 65 for the value and its history and one at C1.
Nothing holds a packet back, and packets can pass the extent stage back to
back.

The read is exact for every check with ``vseq`` from P - 63 to P, with P as
sampled in cycle n + 1. Entry v mod 64 is written when op or packet v - 1
leaves the extent stage, or holds its reset value if v - 1 has not been sent
since reset, and it is next overwritten when v + 63 leaves, which moves P to
v + 64. A check ahead of P stalls on the
pointer test whatever it reads. At P - 64 the entry already holds a younger
value, but vector issue sent v + 63 only once every op and packet older than v
had completed, so no older load is in flight and the bit can't change the
verdict. No check lies further behind, because vector issue keeps P at most
``vseq`` + 64 for every access that can still be checked (see Scalar check
pipeline). Such a check would be taken by the pointer test for one ahead of P
and stall on every try in every revision, which is the deadlock that the rule
closes.

900 MHz grade
-------------

A derivative of the application processor runs the load-store unit at
900 MHz. The grade, ``vlsu_900``, has the ECO revision's function and RTL
and is implemented afresh from that RTL at a 1.111 ns period, at SS, 0.63 V
and 100 C with 5% OCV and hold at FF, as the other revisions are. It keeps
the base's outline, pins, pin order, bank places, power grid and clock plan,
so it drops into the same place in the chip's floorplan and clock tree. Its
floorplan creates exactly the pins that the base's floorplan placed, rather
than placing them afresh, and every other stage runs the base's script.

Every port keeps the share of the period that its budget has at 800 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 13 20 20 25

   * - Ports
     - Share
     - Outside (ps)
     - Inside (ps)
     - At 800 MHz (ps)
   * - ``sc_``
     - 65%
     - 722.2
     - 1111 - 722.2 - 35 = 353.8
     - 810 outside, 405 inside
   * - ``vi_``
     - 44.8%
     - 497.8
     - 578.2
     - 560, 655
   * - ``rf_``
     - 40%
     - 444.5
     - 631.5
     - 500, 715
   * - ``l2_``, ``rst_n`` and ``scan_*``
     - 50%
     - 555.6
     - 520.4
     - 625, 590

Each outside delay is rounded up to the next 0.1 ps, so that none falls
below its share. Shift keeps its 10 ns period. The verdict still reaches the
scalar pipe three cycles after its address, the compare and its reduction
stay in one cycle, and unit-stride loads still fill a register every two
cycles, because the grade has no RTL change. The trial that showed this is
run record 021.


Low-power revision
------------------

The ECO revision spends most of its power on clock edges that do nothing.
Each bank's two clock pins take 1.345 pJ on every edge, so a bank draws
4.30 mW from its Liberty view whether it is read, written or idle, and the 16
banks give 71.0 mW of the ECO revision's 104.2 mW on the workload (run record
020). The low-power revision, ``vlsu_lp``, has the ECO revision's function,
ports and latencies, and gates each bank clock pin so that it gets an edge only
in a cycle in which its port reads or writes. It is implemented afresh at
1.25 ns in the base's outline, pins, pin order, bank places, power grid and
clock plan, so that it drops into the same place in the chip's floorplan as
the 900 MHz grade does. Its limits are the ECO revision's, with a bound of
70.0 mW on the workload's power.

Gates
~~~~~

The bank wrapper (``vlsu_sram_128x64``) puts a clock gate (``vlsu_clock_gate``,
the kit's ICG) in front of each clock pin. The enable of each gate is the
enable of its own port, which the macro also samples, so the gate and the macro
see the same signal in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Gate
     - Pin
     - Enable in the load buffer
     - Enable in the store buffer
   * - ``u_read_gate``
     - ``rclk``
     - the bank's word is read by the access that the load align takes in
       this cycle (``l1_advance`` and the access's word range)
     - a complete line is read for its L2 write in this cycle
       (``w1_store_read``, all eight banks)
   * - ``u_write_gate``
     - ``wclk``
     - a fill is written in this cycle (all eight banks), or a forwarding
       record is written into this bank
     - register data with at least one byte enable in this bank is written
       in this cycle

Every enable is formed in the cycle of the access, from registers of that
cycle, exactly as the macro's ``ren_in`` and ``wen_in`` are. The gate's latch
is open while the clock is low, so the enable of cycle n decides whether the
rising edge that ends cycle n reaches the pin. That is the edge at which the
macro samples its enable, address and data. An edge is left out only in a
cycle whose enable is low. At such an edge the macro changes nothing, because
its read data changes only on a read and its rows only on a write. The
revision is therefore cycle for cycle the ECO revision at every port. The read
data of a bank stays as the last read left it, as it does in the ECO revision,
and the load align and the store line read register take it in the cycle
after the read.

Enables whose data is not used
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate passes every edge that its port's enable asks for, so an access whose
data is never used still costs its edges. We counted such accesses with a
monitor bound into each bank wrapper (``scripts/bank_use.sh``) on the ECO
revision's workload run of 7,395 cycles (run record 026).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Accesses
     - In the workload
     - Cause
   * - Store line reads of words with no byte in the line's mask
     - 2,481 of 3,680 store bank reads
     - A line read enables all eight banks, and the L2 ignores the words
       whose enables are 0.
   * - Load fill writes of words that no access reads
     - 2,923 of 5,816 load bank writes
     - A fill writes the whole line, also the words before a misaligned op's
       first byte and after its last, and the words that a strided or segment
       op skips.
   * - Store writes overwritten before the line leaves
     - 36 of 1,749 store bank writes
     - Elements of a strided store that land on bytes an earlier element
       wrote.

The revision keeps all three. A fill knows only its slot, so it could write
only the wanted words with a word mask kept for each of the 128 load slots
(768 to 1,024 flops), which costs more area than the 0.85 mW that the 2,923
writes take on the workload. The store overwrites are a result of the
program. The store line read could be limited to the banks that hold a byte
of the line's mask with a few gates, since the mask is already read for
``l2_req_be`` in the same cycle. That change was built and its placement then
took 91% of the east load column's M6 tracks against 81%, and the detailed
route left 1,563 markers there (run record 026). It would save about 0.7 mW
on the workload, and it waits for a placement that keeps those tracks free.

Scan shift, reset and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` drives the test pin of both gates, as it does at every other gate.
In shift both pins get every edge, so the banks see the ECO revision's clocks.
Their enables then come from flops that are shifting, and a bank's contents
are not kept across a scan test, in any revision. In capture cycles, with
``scan_en`` low, the gates follow their enables.

Every bank enable is the output of a valid register (``l1_valid``,
``w1_valid``, the L2 response and forwarding valids, the store crossbar's
output valid) combined with other terms, and the internal reset clears these
registers at its first edge. From the second cycle of the internal reset until
the first access after it, no bank pin gets an edge. An access in the cycle in
which the internal reset rises still gets its edge, and its write lands in a
slot that the reset then frees, as in the ECO revision. The macros have no
reset and need no edge to leave it, so the first access after reset is timed
and clocked like any other.

Place on the tree
~~~~~~~~~~~~~~~~~

The base hangs each bank's two clock pins on a leaf buffer of its own beside
the bank, balanced against the register leaves. In ``vlsu_lp`` each pin has a
gate and a leaf buffer of its own, both beside the pin in the channel, and the
tree drives the gates' clock pins as it drove the base's leaf buffers. A gate
cannot drive the 25 fF pin itself. At SS an ``ICGx5`` takes 56 ps to do so and
an ``ICGx1`` leaves a 146 ps slew at TT, against the 60 ps limit. A gate that
drives only a buffer's input stays small and fast, and the leaf buffer is sized
as in the base (``BUFx3`` to ``BUFx16f``), so that its pin's late arrival at
SS comes nearest the mean of the register arrivals with a slew under 60 ps at
TT. A pin still more than 8 ps early gets up to two ``BUFx2`` in front of its
leaf. A pin still more than 8 ps late takes its gate's clock from the tree one
level up, about 40 ps earlier, and its leaf is sized again. The clock report
holds every bank pin within the span of the register arrivals at every corner.

Enable timing
~~~~~~~~~~~~~

The gate's clock pin is one gate and one leaf buffer ahead of the bank pin,
67 to 76 ps at SS in the trial (run record 025), and the gate's latch needs
the enable a setup time before that edge. The macro's ``ren_in`` wants 50 ps
before its own edge, or 55 ps with sign-off's 10% derate on the macro. An
enable that also drives the macro pin thus loses the clock lead less the
difference of the two setup times. On the worst enable path of the trial's
placement that came to 38.4 ps: 431.8 ps of slack at the gate against 470.2
ps at ``ren_in``. A large gate would cost more, since the kit's view gives
47 to 57 ps of enable setup at SS for ``ICGx3`` to ``ICGx5``, so the flow
keeps the gates small and lets the leaf buffer drive the pin. The enables
come from registers in the line generator, the L2 interface, the mirror and
the store crossbar through a few gates, and after routing the worst of the 32
had 371.1 ps of slack at SS (run record 025). Hold at the gate is checked
against its early clock and is easier than at the macro pin, whose inputs
want about 50 ps of hold at FF.

Power
~~~~~

A clock pin that is enabled in a fraction d of the cycles draws
2 x 1.345 pJ x 800 MHz x d = 2.15 d mW. The other parts of a bank stay as in
the ECO revision: 0.13 mW of leakage in the view and the specification's
1.5 mW per macro, which the power and drop checks add to every bank whatever
its clock does. The 16 banks thus cost at least 16 x 1.63 = 26.1 mW, and each
gated pin adds 2.15 mW times its share of the cycles.

The workload run is not loads alone. Its first 514 cycles are the unit-stride
load streams that measure the throughput, and the other 6,881 are mixed
random traffic of vector loads, vector stores, scalar accesses and packets.
Over the whole run of 7,395 cycles each load bank reads in 6.9 to 8.4% of the
cycles and writes in 9.8%, and each store bank reads in 6.2% and writes in 2.4
to 3.7% (run record 026). The store banks are idle only in the load streams,
where each load bank reads in 37.4% and writes in 45.1% of the cycles.

Sign-off counts 39.0 mW for the revision on this workload at TT, against
104.2 mW for the ECO revision (run records 027 and 020). These figures rest on
the typical-only bank view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part (mW)
     - ECO revision
     - ``vlsu_lp``
   * - Banks, view (clock pins, enables, read data, leakage)
     - 71.0
     - 6.7
   * - Banks, specification's 1.5 mW each
     - 24.0
     - 24.0
   * - Clock tree and gates
     - 2.8
     - 2.4
   * - Flops
     - 3.2
     - 3.1
   * - Combinational logic
     - 3.2
     - 2.8
   * - All (``power_mw``)
     - 104.2
     - 39.0

A load bank now draws 0.49 to 0.53 mW in its view and a store bank 0.32 to
0.35 mW, against 4.44 mW for every bank in the ECO revision. The 32 gates and
their leaf buffers draw 0.04 mW together.

For a stream that keeps both buffers busy, we take equal shares of
unit-stride loads and unit-stride stores at full rate, as a worked estimate
from the per-bank figures. Loads at full rate read each load bank in 37.4% and
write it in 45.1% of their cycles, as measured. A store at full rate writes
four of the eight banks in each cycle and reads every bank once per line of
two cycles, so each store bank is written and read in about 50% of its
cycles. Half of the time for each kind gives 8 x (0.187 + 0.226) + 8 x
(0.25 + 0.25) = 7.3 pin shares, or 15.7 mW, on top of the 26.1 mW floor.
With the logic at about one and a half times the workload's 8.3 mW, that is
an estimate of about 54 mW, where the ECO revision would draw about 107 mW.

ECO three
---------

If a fault is found in the mirror's forwarding, the processor must be able to
turn it off and pay for that with a wait. ECO three adds configuration bit 9
(``forwarding_off``) for this. It is made in metal only, on the spare cells of
the low-power revision (see Spare cells under Floorplan), as it would be once
that revision's base layers are taped out. The revision with it is
``vlsu_lp_eco3``. With the bit at 0 it behaves exactly as ``vlsu_lp``, and
the bit resets to 0.

While the bit is 1, a load line request that hits an older mirror entry in
its line takes no forwarding record. It waits at the compare, as a store line
write does, until no older entry is left in its line, and then leaves for the
L2. The core frees an entry only once its store is visible to any later L2
read, so the fill then holds every byte that a record would have carried, and
the load returns the same data as with forwarding. The test is the one that
starts a merge today: an older entry anywhere in the line holds the read,
whether or not its bytes lie in the op's extent. Younger entries never count.

The bit takes effect at the line generator in program order, as the L2
request limit does. The packet carries it there and writes it when the packet
completes, which happens only once every line request of every older op has
been accepted by the L2 (``l2_req_valid`` and ``l2_req_ready``). Every line
request of an older op is therefore compared under the old value, and every
one of a younger op under the new value. Records that older loads took before the change are written at their
fills as usual. A packet completes only while the request walker holds no
data op, so no merge is in progress when the bit changes.

The wait ends when the last older entry in the line is freed. A free taken in
cycle f clears the entry in cycle f + 2, so the request leaves at edge f + 2
and ``l2_req_valid`` rises for it in cycle f + 3, as long as the L2 takes
requests and the limit has room. Otherwise it leaves as soon as they allow.
For example, ``sd`` to 0x1008 sits in mirror entry 3 with ``vseq`` 20, packet 20
sets bit 9, and ``vle64.v`` 21 reads 0x1000 to 0x103F. The read of line 0x40
waits at the compare, and so does every younger line request, since requests
leave in program order. The core frees entry 3 in cycle 500 once the store has
reached the L2, and the read goes out in cycle 503 and returns the stored
doubleword from the L2. With bit 9 at 0 it would have left after one merge
cycle with a record for word 1.

The wait adds no dependency that store line writes do not already have. An
older entry is freed by the scalar store buffer, which drains stores that have
passed their checks, and no check of a store waits on a vector op younger
than the store. The interface specification states the rule and its cases.

The line generator keeps only bits 6:0 of a packet's payload in its walker
registers, so bit 9 needs registers of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Function
   * - ``buffered_forwarding_off``
     - Bit 9 of the command in the line generator's buffer, loaded with it
   * - ``w1_forwarding_off``
     - Bit 9 of the command in the request walker. It follows the walker's
       input at every load and step, and w1 never steps while it holds a
       packet, so a packet's copy stays put until the packet completes
   * - ``forwarding_off``
     - The bit in force, written with the limit when a packet completes and
       cleared by the reset

The three registers have enables, and the rest of the block puts every such
register group behind a clock gate. These three can't have one, because a
metal change can add no cell, and the spare flops stand on free-running
register leaves. Each holds its value instead through a multiplexer built
from spare gates, an ``AOI22`` with inverters. They are the only registers of
the block with an enable and no gate.

The mirror starts a merge only while ``forwarding_off`` is 0. A read that
hits while the bit is 1 then never merges, so it waits for no hit, as a line
write waits for no overlap, and takes no record. The change is three flops
and a few gates, and the spare cells near the line generator and the mirror
hold them: 3 flops, 8 inverters, 4 ``AOI22``, a ``NAND2`` and an ``OAI21``
from five groups of the control band, wired by 30 rerouted nets on M1 to M7
(run record 031).

Related documents
-----------------

This specification gives the architecture, the floorplan and the clocking,
and derives the sizes and margins that the flow works to. It leaves two
subjects to other documents. The ports and everything a testbench can observe
at them, including the cycle-level handshakes, the packet encoding, the reset
latencies and the outcome wherever two requests meet, are specified in
*Vector load-store unit: interface specification*. The signals that the units
exchange, their internal latencies and the split of work between pipeline
stages are fixed in *Vector load-store unit: unit contract*.

References
----------

For a vector accelerator attached to an in-order RISC-V scalar core, see
*Raven: A 28nm RISC-V Vector Processor with Integrated Switched-Capacitor
DC-DC Converters and Adaptive Clocking*, sections "Rocket Scalar Core" and
"Hwacha Vector Accelerator". For workloads that mix scalar and vector code
closely, see *A Low-Power 1.2 TFLOPS/W Merge-Split RVV Processor for Mixed
Scalar-Vector Workloads*, section "Heterogeneous Embedded Computing: Mixed
Scalar-Vector workloads".
