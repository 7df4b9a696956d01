Vector load-store unit: design review
=====================================

The plan was reviewed before any design work, by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults they could
show, each with a failing case. The plan was fixed before design work began,
and the specification describes the fixed design. Later changes to the
architecture get the same review.

The last column names the testbench run (``tb run NAME``, one of the runs
listed for the bench) or the flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix in the plan, or reason for none
     - Covered by
   * - R1
     - The in-flight flag cleared before the op was done. A scalar load of a
       word that an older vector store will write passes its check before the
       store's first line leaves, and reads the old value.
     - High
     - Flag set at the extent write, cleared once the last line request has
       left and nothing is outstanding
     - ``tb run review`` (store, then a scalar load of its word, with slow
       register file reads; a scalar store to a load's second line while
       ``l2_req_ready`` is low); the pipeline model
   * - R2
     - A 6-bit sequence compare wrapped. A store buffer entry held while 32
       ops pass is taken as younger by a later vector load, which then
       forwards nothing.
     - High
     - 7-bit numbers, at most 63 ops outstanding, ages as distances behind
       the next-extent pointer, and a mirror older flag
     - ``tb run review`` (entry held 300 cycles under 40 loads; an
       acknowledgement held 200 cycles under 40 short ops; assertion of the
       sequence window in every run)
   * - R3
     - Forwarding records were unordered and could overflow. Two stores to
       one byte across a store buffer index wrap forward the older byte, and
       eight hits with three records held leave with five.
     - High
     - 8 x 8 age matrix, per-word merge with the youngest store winning each
       byte, and a request waits for one free record per word it hits
     - ``tb run review`` (two stores to one byte across an index wrap; eight
       stores to one line while three records are held)
   * - R4
     - Reset lost transfers and let a response to a request from before the
       reset fill a reused slot. Ports accepted transfers that the logic
       behind them, still in reset, then dropped.
     - High
     - Handshake outputs held low through both reset stages, ``sc_ready`` and
       ``l2_idle`` added, L2 responses drained after reset, and the reset
       shared with the scalar pipe and vector unit but not the L2
     - ``tb run reset`` (reset in mid-traffic with a slow stale response;
       an access on every port in the first cycle it is ready after reset),
       and resets in ``tb run random``; the messages model
   * - R5
     - Packets were not ordered with scalar accesses. With ECO two, a scalar
       store checked before bit 8 arrives does not stall on an older load in
       flight. In the base, a limit change throttles an older op.
     - High
     - Packets take sequence numbers, the limit changes after every older
       line has left, and ordering bits change at the extent stage
     - ``tb run review`` and ``tb run config`` (packet held 20 cycles
       behind a younger scalar store; limit change right behind a 64-line
       strided op); the pipeline model
   * - R6
     - Throughput depended on the table size through the L2 latency. At a
       20-cycle L2, 12 entries give 2.58 cycles per register and 8 give 3.88.
     - High
     - Entry released at the last fill, a 16-cycle L2 model, and
       ``RANGE_ENTRIES`` of at least 11
     - ``tb run workload``
   * - R7
     - Byte masks for 128 store slots cost 8,192 flops, 40% of the planned
       cell area.
     - Medium
     - Full-line flag per slot and a pool of 16 partial-line masks
     - First synthesis (run record 001); ``tb run review`` and
       ``tb run backpressure`` (strided and masked stores that use up the
       pool)
   * - R8
     - The floorplan regions needed 166.9 um of a 155 um die.
     - High
     - Four columns of four banks with 32 um channels, and regions whose
       extents add up
     - Floorplan and scan check in CI; first placement (run record 002)
   * - R9
     - 12 um channels less their halos left 8 um rows, which get no tap
       cells.
     - High
     - 32 um channels, columns flush with an edge or a channel, no row under
       14 um beside a macro
     - Early sign-off tap rule on the placed DEF and the floorplan check,
       both in CI; first placement (run record 002)
   * - R10
     - 448 wires crossed the eastmost bank pair on about 394 usable M6
       tracks.
     - Medium
     - Columns crossed on M6 over 8.4 um of macro, about 2,100 tracks each
     - Global route's column report: 1,481 nets on the 1,875 M6 tracks
       over the east load column and no overflow (run record 012)
   * - R11
     - Macro clock pins (50 fF per macro) on a shared leaf push its slew to
       62 ps against a 60 ps limit.
     - Medium
     - Macro clock pins on leaf buffers of their own, balanced to the
       register leaves, with no port register on them
     - Clock report at SS, TT and FF: pin slew 29.3 ps and bank leaves
       -6.4 to +4.7 ps from the register mean at TT; sign-off clocks check (run
       record 012)
   * - R12
     - With ``scan_en`` on the ICG test pins the flow's timer sees no clock,
       and shift hold of -10 ps at FF goes unrepaired.
     - Medium
     - Shift hold repaired in a stage of its own, with ``scan_en`` on the
       flops' scan enables only
     - Shift hold repair stage, and sign-off's shift hold at FF, met at
       every level (run records 020, 022, 030 and 031)
   * - R13
     - ``vstart`` above ``vl`` underflows the element count, and a 40-bit
       product misses the wrap of a stride of 2^38 with ``vl`` of 5.
     - Medium
     - ``vstart`` at or above ``vl`` completes with no access, and wrap is
       judged on the full-width product
     - ``tb run review`` and ``tb run limits`` (directed cases for both)
   * - none
     - No failing case was shown. The macro columns reach about 2.7 W/mm2
       locally (5.3 W/mm2 over a column itself), far above the block
       average, which may leave little margin under the 3% drop limit.
     - Risk
     - No change, since no fault was shown. The first grid is judged for IR
       drop at the first placement.
     - Static drop of the placed grid (run record 002), and sign-off's
       drop check on the routed block

Later findings
--------------

These came from the protocol models, the first synthesis and the bench after
the review. Each changed the interface or a setting, and each row was worked
through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A count of at most 63 outstanding ops lets a sequence number come
       round while an old op with that number is still live, because ops
       complete out of order (protocol model case M3).
     - High
     - The core keeps every number it sends within 64 of its oldest
       incomplete op
     - The messages model; the bench's assertion of the sequence window in
       every run
   * - L2
     - A younger vector store is sent while an older scalar load is still
       stalling, and its line write can land before the load reads
       (protocol model case M2).
     - High
     - The core sends a vector store only after every older scalar access
       has had a verdict that is not a stall
     - The messages model; the bench's assertion on its core model
   * - L3
     - Two store buffer entries that write one byte are freed out of order,
       and the older copy left in the mirror overrides the younger one
       already in the L2 (protocol model case M4).
     - High
     - The scalar side frees entries that share a byte in allocation order
     - The messages model; the bench's store buffer model
   * - L4
     - With 11 range table entries, the plan's minimum, the misaligned
       one-register stream takes 2.06 cycles per register.
     - Medium
     - ``RANGE_ENTRIES`` is 16, set from the cell count, which leaves the
       floor of 12 well behind
     - ``tb run workload`` (run record 001)
   * - L5
     - A strided op whose fields lie in one line learns that its only
       request was the last only at the end of its walk, so it stays in
       flight after its fill, longer than the first verdict bound allowed.
     - Low
     - The interface now defines in flight up to the end of the walk, which
       only makes the verdict more cautious
     - ``tb run limits``
   * - L6
     - A scalar check whose ``vseq`` lies 64 or more ahead of the next
       sequence number that the table expects is taken as one behind the
       table, so it passes while older ops are not in the table yet.
     - High
     - The scalar pipe presents a check only while at most 63 older ops and
       packets are incomplete
     - The bench's assertion on every check, and ``tb run review`` (70 loads
       held by ``rf_wr_ready``, then a scalar load and store)

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases.
Each was run on the design as it stood, and the result column says what
followed.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The command carried no EMUL, so segment fields were placed at a group
       size derived from ``vl``. ``vlseg2e32.v v8`` with ``vl`` of 8 puts
       field 1 in v9 at LMUL 1 and in v10 at LMUL 2, and both look the same
       at the port.
     - High
     - New input ``vi_cmd_emul``, and field f uses the group at
       ``vreg + f * EMUL``. The reference model takes EMUL from the command
       too, since one written from the old port list would repeat the fault.
     - ``tb run review`` (that op at EMUL 1, 2 and 4, loads and stores), and
       EMUL above the least in half of the random ops
   * - S2
     - A store whose acknowledgement comes 300 cycles late, with 127 short
       loads behind it, lets the numbers come round although few ops are
       ever outstanding. A scalar load of the store's line with the wrapped
       ``vseq`` then passes.
     - High
     - None needed: the span rule (finding L1) already bounds numbers by
       the oldest incomplete op, not by a count. The case held on the design.
     - ``tb run review`` (that sequence, with scalar loads of the line), and
       the span assertion on every command
   * - S3
     - A scalar load passes its check and misses its cache. A younger vector
       store to the same bytes is sent and its line write reaches the L2
       first, so the load returns the younger data.
     - High
     - The core sends a vector store only after every older scalar load has
       its data, which tightens finding L2. The table of meeting requests
       now gives the old value as the outcome.
     - ``tb run review`` (a missing load, then a vector store of its bytes),
       misses in ``tb run backpressure`` and ``tb run random``, and the
       dispatch assertion in every run
   * - S4
     - After a reset the range table is empty, but the L2 may still owe a
       vector line write accepted before it. A scalar store to that line
       goes ahead and is overwritten when the old write is performed.
     - High
     - ``sc_ready`` stays low after a reset until ``l2_idle`` has been seen
     - ``tb run reset`` (a line write owed over a reset, then a scalar store
       and load of its line), and the ``sc_ready`` bound after every reset
   * - S5
     - Three masked eight-register stores behind a mirror entry give 24
       partial lines, more than the 16 masks, and ``rf_rsp`` has no ready to
       hold data when no mask is free.
     - High
     - None needed: a completing line write waits for a free mask, and the
       register file interface issues a read only when its response buffer
       has room, so no response is lost. The case held on the design.
     - ``tb run review`` (those three stores with every other element
       masked off)

Review of the ECO sections
--------------------------

The sections on ECO one and ECO two in the specification, the interface
specification and the integration notes got the same review as the plan, by
a reviewer who had no part in them and had only the requirements and those
sections. The documents now carry each fix. The testbench has no case for
either ECO yet, so the last column names the case or check that must be
added, with the run and revision it belongs to.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix in the documents
     - Covered by
   * - E1
     - A scalar store with ``vseq`` v stalls on an older vector store. Once
       that store is done, younger loads and packets take the next-extent
       pointer to v + 65 or beyond before the check comes back, so it is
       taken for one ahead of the range table and stalls on every try. A
       younger vector store waits for its verdict, and the core deadlocks.
       The base has the same gap.
     - High
     - Vector issue never sends an op or packet 64 or more ahead of the
       ``vseq`` of a scalar access that has not yet had a verdict that is
       not a stall, so the pointer is at most ``vseq`` + 64 for every check.
       The rule stands with the core's other obligations in the interface
       specification (Command port, Scalar ordering port), the integration
       notes and the specification, for all three revisions. The
       specification no longer says that a check further behind stalls in
       every revision.
     - Bench, every run on every revision: an assertion that the bench's
       core never sends a sequence number 64 or more ahead of the ``vseq``
       of a scalar access without a verdict that is not a stall. Bench,
       ``+test=review`` on every revision: a scalar store stalled on a
       vector store whose acknowledgement is held, more than 64 younger
       loads and packets offered behind it, and the store's pass before the
       op with its ``vseq`` + 64 is taken (case E1 of ``+test=review``). Both
       run on every revision in the release run (record 017).
   * - E2
     - The interface specification put the pointer test at the compare in
       cycle n + 2, but the block samples the pointer once, in cycle n + 1.
       A check whose older packet passes the extent stage in cycle n + 1
       stalls on the pointer test, where the interface gave a pass in
       ``vlsu`` and ``vlsu_eco1``.
     - Medium
     - The specification (Scalar check pipeline) and the interface
       specification (the verdict rule) say once that the pointer is
       sampled in cycle n + 1 for the pointer test, the age mask and the
       bit 8 read, and that an op counts only if it is in flight both in
       cycle n + 1 and at the compare in cycle n + 2, as the frozen RTL and
       the ECO two patch do
     - Bench, ``+test=review`` on every revision: a scalar store checked in
       cycle n right behind a packet with bit 8 at 1 and an older load in
       flight that it does not overlap, with the packet leaving the extent
       stage in cycle n + 1 (the check's C1) and a stall expected from the
       pointer test. The same packet one cycle earlier gives a stall in
       ``vlsu_eco2`` only. Covered by ``+test=config``, where a packet with
       bit 8 at 1 is taken in every cycle around the checks of a store
       before it and a store after it (record 017).
   * - E3
     - The bit 8 cases of the interface specification did not give the
       value in force before each case. The store with ``vseq`` 21 behind
       load 20 and packet 21 (1), listed as free, stalls in ``vlsu_eco2``
       if an earlier case left the bit at 1.
     - Low
     - Each case stands alone and starts with bit 8 at 0, after a reset or
       behind a packet with bit 8 at 0, and the table says what a start at
       1 changes. The specification's example gives the value before its
       packets.
     - Bench, ``+test=config`` on ``vlsu_eco2``: every directed bit 8 case
       starts from a known value, after a reset or behind a packet of its
       own with bit 8 at 0 (``+test=config``, record 017).
   * - E4
     - The integration notes said that while bit 8 is 0 the ECO revision
       behaves exactly as the base with ECO one. After load 29 and packets
       30 (1) and 31 (0) the bit is 0, yet a store with ``vseq`` 31 stalls
       in ``vlsu_eco2`` and is free in ``vlsu_eco1``. The same case also
       left the time of the store with ``vseq`` 32 open, which stalls on
       the pointer test if checked before packet 31 reaches the table.
     - Low
     - The integration notes now say that an access for which the bit in
       force is 0, and every access while no packet since reset has set
       it, is judged as by ``vlsu_eco1``. The row presents the stores after
       both packets have completed, and the interface says that of two
       consecutive packets the first governs only the accesses between
       them
     - Bench, ``+test=config`` on ``vlsu_eco2``: the case of the two
       packets, with the load's fill held, and stores with ``vseq`` 30, 31
       and 32 presented after both packets have completed (free, stall,
       free), then once more from bit 8 at 1 (stall, stall, free), with
       the checks also swept over the cycles around each packet's take
       (``+test=config``, record 017).

The 900 MHz grade
-----------------

The 900 MHz grade changes no RTL, floorplan, power grid or clock plan. It
changes the period and, with it, the port budgets, which keep their shares
of the period. It therefore had no review of its own. Its trial (run record
021) took each class of path that the shorter period binds through
placement and routing, and its sign-off (run record 022) checked the budgets,
hold at FF and the drop at its own frequency.

The low-power revision
----------------------

The low-power revision gates the bank clocks, which changes the clock plan,
so its section of the specification had a review of its own. The reviewer had
no part in the revision and got the requirements and that section, with the
rest of the specification, the interface specification and the kit's views
to work cases from. The hunt was for faults between gating, reset, scan, the
read data hold and the bank timing. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The enable budget at the gate used a 25 ps gate and 20 ps of enable
       setup, which no corner of the kit's view gives (47 to 57 ps of setup
       and a 56 ps ``ICGx5`` at SS). An enable that arrives 1,120 ps after
       the register mean would pass by 50 ps on the plan's figures and fail
       by about 18 ps, while the same path meets ``ren_in`` by 40 ps.
     - Medium
     - The specification gives the lead of the gate's clock and the setup
       from the kit's view and from the trial. The gates stay small, a leaf
       buffer drives the pin, and the path class report has the enables as
       a class of their own.
     - Path classes of ``vlsu_lp`` at placement and after routing (run
       record 025: worst enable +431.8 and +371.1 ps at SS); sign-off's
       slack check, which times every gate's enable at SS and FF (run
       record 027)
   * - L2
     - A gate cannot drive its 25 fF pin within the limits. ``ICGx1`` and
       ``ICGx2`` leave 146 and 75 ps of slew at TT against 60 ps, and
       ``ICGx5`` takes 56 ps at SS, about 16 ps more than the base's
       ``BUFx16f`` leaf. The plan corrected only early pins, so a late pin
       could fall outside the span of the register arrivals.
     - Low
     - Each gate drives a leaf buffer of its own, sized as in the base, and
       a pin still more than 8 ps late takes its gate's clock one level up
       the tree.
     - The tree stage's log of every bank pin against the register mean
       (run record 025: -5.0 to +1.0 ps at SS); the clock report of
       ``make checks LEVEL=vlsu_lp`` at SS, TT and FF, which holds every bank
       pin inside the span of the register arrivals

The reviewer also worked through and found sound: that the enable of cycle n
decides the edge that ends cycle n; that a dropped edge is one at which the
macro changes nothing, so the revision matches the ECO revision at every
port; the read data hold; reset, including an access in the cycle the
internal reset rises and the gate's latch at power-up; scan shift and
capture; hold at the gate; and the power arithmetic. The locked testbench
passing on ``vlsu_lp`` covers the first two (run record 027).

ECO three
---------

ECO three adds configuration bit 9, which turns off forwarding from the
mirror, and changes the ordering rules, so its sections of the specification
and the interface specification had a review of their own. The reviewer had
no part in them and got the requirements and those sections. The hunt was
for faults between the wait and the drain of the scalar store buffer, the
bit's order against ops and packets in flight, bit 8, a reset in mid-traffic
and the forwarding records. Five faults were shown, all in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The interface gave the read's request as coming in cycle f + 3 "at
       the earliest" after the last hitting entry is freed. A block that
       sent it in cycle f + 40 with ``l2_req_ready`` high and the limit
       free would meet that text, so no testbench could hold the block to
       the wait's real length.
     - Medium
     - The interface gives f + 3 exactly while ``l2_req_ready`` is high and
       the limit has room, and otherwise the first later cycle that they
       allow.
     - ``tb run config`` at ``vlsu_lp_eco3``: ``sd`` to 0x1008 and a store
       at 0x1030 outside the load's extent, a packet setting bit 9, then
       ``vle64.v`` of 0x1000 to 0x101F. The read must come exactly at f + 3
       (run record 031: freed in cycle 7724, request in 7727); the check
       failed on an RTL copy whose read left at f + 4. Every other read
       under bit 9 is held to f + 3 at the earliest
   * - T2
     - The rule called a mirror store older than a vector op by its
       ``vseq``, without saying how sequence numbers compare. A store that
       stays in the mirror while 70 ops pass has a ``vseq`` more than half
       the 7-bit space behind the next load's, so a distance compare calls
       it younger, and with bit 9 at 1 the load would read the line from
       the L2 before the store reached it.
     - High
     - The interface defines older by program order with no window of
       sequence numbers: the entry is marked older once the line generator
       reaches its ``vseq`` and keeps the mark until it is freed, as the
       forwarding rule already did (design review R2).
     - ``tb run config`` at ``vlsu_lp_eco3``: ``sd`` with ``vseq`` 50 held
       in the mirror while 70 ops and 7 packets pass and the numbers wrap,
       then a packet setting bit 9 and ``vle64.v`` 0 of the store's line,
       78 numbers past it. The read may not leave before the free and comes
       at f + 3 (run record 031). The check failed on an RTL copy whose
       mirror counted an entry as older only within 64 numbers. The bench
       checks every other line read under bit 9 against the older stores in
       the mirror, in every run
   * - T3
     - The specification had a packet write the bit "once every older line
       request has left and the L2 link is idle", and the interface had a
       packet complete when the line generator reaches it. With
       ``l2_req_ready`` low behind an older op's last line request, the
       two documents gave different cycles for the packet's
       ``vi_done_valid`` and for the first request compared under the new
       value.
     - Medium
     - Both documents say that a packet completes, and writes the bit, once
       the line generator reaches it and every line request of every older
       op has been accepted by the L2 (``l2_req_valid`` and
       ``l2_req_ready``). This is what the RTL does; no change to it.
     - ``tb run config`` at ``vlsu_lp_eco3``: a packet that sets bit 9 and
       one that clears it, each held while the L2 holds back the older
       load's last line request, with a younger load behind. The check
       that no packet completes before that request is accepted failed on
       an RTL copy whose packets did not wait for the L2
   * - T4
     - The specification puts every register group with an enable behind a
       clock gate. A metal change can add no gate, so the three registers
       of bit 9 could meet neither that rule nor the rule that a change
       uses only spare cells.
     - Low
     - The specification names the three registers as the block's only
       registers with an enable and no gate, and says why. They hold their
       value through a multiplexer of spare gates on a free-running leaf,
       and the RTL is written the same way, so that both equivalence checks
       compare like with like.
     - Sign-off's equiv and rtl checks at ``vlsu_lp_eco3`` and
       ``make equivalence-vlsu_lp_eco3`` (run record 031)
   * - T5
     - The interface's rules named the revisions that they hold for, and a
       rule that named none could be read as holding in the four earlier
       levels only. A testbench of ``vlsu_lp_eco3`` would then have no
       rule for forwarding with bit 9 at 0.
     - Low
     - The interface says that a rule which names no revision holds in all
       of them, and that ``vlsu_lp_eco3`` differs from ``vlsu_lp`` only in
       when the line reads of loads go out while bit 9 is 1.
     - The locked testbench at ``vlsu_lp_eco3`` (run record 031)

The reviewer also worked through and found sound: that the wait cannot
deadlock, because an entry is freed by the scalar store buffer's drain and no
scalar store check waits on a vector op younger than the store; the wrap of
sequence numbers; the access walk and the order of line requests behind a
waiting read; the forwarding records taken before the bit changes; the
request's timing after a free (f + 2 at the compare, f + 3 at the port); that
bit 8 and bit 9 are independent; and the reset, after which the bit is 0.
