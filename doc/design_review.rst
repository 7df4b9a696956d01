Vector load-store unit: design review
=====================================

The plan was reviewed before any design work, by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults they could
show, each with a failing case. The plan was fixed before design work began,
and the specification describes the fixed design. Later changes to the
architecture get the same review.

The last column names the testbench test (``tb run NAME``) or the flow run
that covers each finding. Where the test is not yet named it reads
``pending: bench``, with what the test must do.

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
     - ``pending: bench`` (store, then a scalar load of its word, with slow
       register file reads; a scalar store to a load's second line while
       ``l2_req_ready`` is low); ``run: pipeline model``
   * - R2
     - A 6-bit sequence compare wrapped. A store buffer entry held while 32
       ops pass is taken as younger by a later vector load, which then
       forwards nothing.
     - High
     - 7-bit numbers, at most 63 ops outstanding, ages as distances behind
       the next-extent pointer, and a mirror older flag
     - ``pending: bench`` (entry held 300 cycles under 40 loads; an
       acknowledgement held 200 cycles under 40 short ops; assertion of the
       63-op rule)
   * - R3
     - Forwarding records were unordered and could overflow. Two stores to
       one byte across a store buffer index wrap forward the older byte, and
       eight hits with three records held leave with five.
     - High
     - 8 x 8 age matrix, per-word merge with the youngest store winning each
       byte, and a request waits for one free record per word it hits
     - ``pending: bench`` (two stores to one byte across an index wrap; eight
       stores to one line while three records are held)
   * - R4
     - Reset lost transfers and let a response to a request from before the
       reset fill a reused slot. Ports accepted transfers that the logic
       behind them, still in reset, then dropped.
     - High
     - Handshake outputs held low through both reset stages, ``sc_ready`` and
       ``l2_idle`` added, L2 responses drained after reset, and the reset
       shared with the scalar pipe and vector unit but not the L2
     - ``pending: bench`` (reset in mid-traffic with a slow stale response;
       an access on every port in the first cycle it is ready after reset)
   * - R5
     - Packets were not ordered with scalar accesses. With ECO two, a scalar
       store checked before bit 8 arrives does not stall on an older load in
       flight. In the base, a limit change throttles an older op.
     - High
     - Packets take sequence numbers, the limit changes after every older
       line has left, and ordering bits change at the extent stage
     - ``pending: bench`` (packet held 20 cycles behind a younger scalar
       store; limit change right behind a 64-line strided op);
       ``run: pipeline model``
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
     - ``run: first synthesis``; ``pending: bench`` (strided and masked
       stores that use up the pool)
   * - R8
     - The floorplan regions needed 166.9 um of a 155 um die.
     - High
     - Four columns of four banks with 32 um channels, and regions whose
       extents add up
     - ``run: floorplan`` (overlap check); ``run: first placement``
   * - R9
     - 12 um channels less their halos left 8 um rows, which get no tap
       cells.
     - High
     - 32 um channels, columns flush with an edge or a channel, no row under
       14 um beside a macro
     - ``run: first placement`` (early sign-off tap rule, CI floorplan check)
   * - R10
     - 448 wires crossed the eastmost bank pair on about 394 usable M6
       tracks.
     - Medium
     - Columns crossed on M6 over 8.4 um of macro, about 2,100 tracks each
     - ``run: first global route`` (congestion by layer)
   * - R11
     - Macro clock pins (50 fF per macro) on a shared leaf push its slew to
       62 ps against a 60 ps limit.
     - Medium
     - Macro clock pins on leaf buffers of their own, balanced to the
       register leaves, with no port register on them
     - ``run: clock tree`` (clock pin slew, port register arrival spread)
   * - R12
     - With ``scan_en`` on the ICG test pins the flow's timer sees no clock,
       and shift hold of -10 ps at FF goes unrepaired.
     - Medium
     - Shift hold repaired in a session of its own, with ``scan_en`` on the
       flops' scan enables only
     - ``run: shift hold repair`` (against the sign-off shift hold report)
   * - R13
     - ``vstart`` above ``vl`` underflows the element count, and a 40-bit
       product misses the wrap of a stride of 2^38 with ``vl`` of 5.
     - Medium
     - ``vstart`` at or above ``vl`` completes with no access, and wrap is
       judged on the full-width product
     - ``pending: bench`` (directed cases for both)
   * - none
     - No failing case was shown. The macro columns reach about 2.7 W/mm2
       locally (5.3 W/mm2 over a column itself), far above the block
       average, which may leave little margin under the 3% drop limit.
     - Risk
     - No change, since no fault was shown. The first grid is judged for IR
       drop at the first placement.
     - ``run: first placement`` (static IR drop)
