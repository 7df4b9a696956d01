ECO two on the routed ECO one
=============================

ECO two adds configuration bit 8, which makes a scalar store with the bit in
force wait for every older vector load in flight. Its RTL change is
``eco/eco2.patch`` on top of ECO one's, and its layout change is the stage
``flow/eco2.tcl`` on ECO one's final database, with the same route, repair
and final stages.

The change
----------

The extent stage keeps the current value of bit 8 and one value for each of
the last 64 sequence numbers (65 flops with a synchronous reset), the check
takes the value at its ``vseq`` into a C1 register with the access's kind,
and the C2 term (any older load entry in flight, from the base's group mask
bits before ECO one's chunk test) is ORed into the verdict register's data
input. The added logic maps to 371 cells. The 66 flops hang on the 14
ungated clock leaves of the ordering and extent units, a few on each, and
join the nearest scan chain with room.

Figures
-------

The release run (record 017) gave SIGNOFF PASS for ``vlsu_eco2``, 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO one (``vlsu_eco1``)
     - ECO revision (``vlsu_eco2``)
   * - Cells added, resized, moved, removed (against the level below)
     - 1,806, 3, 0, 0
     - 469, 0, 0, 0
   * - Nets routed again
     - 3,314
     - 669
   * - Share of instances moved or removed
     - 0.00% of 61,964
     - 0.00% of 63,770
   * - Flops
     - 14,894
     - 14,960
   * - Worst setup, func, SS
     - +83.1 ps
     - +83.3 ps
   * - C2, compare and reduction to the verdict, func, SS
     - +372.2 ps
     - +332.8 ps
   * - Worst hold, FF
     - +1.2 ps
     - +1.4 ps
   * - Clock skew, insertion at SS, pin slew at TT (project's report)
     - 22.6 ps, 261.2 to 283.8 ps, 29.8 ps
     - 23.1 ps, 261.6 to 284.7 ps, 29.8 ps
   * - Scan chains
     - 926 to 943 flops
     - 926 to 943 flops, all 16 shifted
   * - Static drop, power
     - 2.18%, 104.24 mW
     - 2.18%, 104.23 mW
   * - Utilization (project's check)
     - 50.9%, missed
     - 51.2%, missed
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%

The verdict term adds one OR ahead of the verdict register, and C2 keeps
333 ps at SS.

What failed on the way
----------------------

1. The history flops first went onto the clock nets of the C0 address
   registers, 16 more on each of four BUFx4 leaves. The project's clock
   report then failed at every corner: 142.5 ps of clock pin slew at SS,
   insertion to 344.5 ps and 66.1 ps of skew. On the 14 ungated leaves, at
   most three on a BUFx4 and six on a larger leaf, the slew fell to 89.6 ps,
   still over the limit, because the new flops had been moved to the middle
   of their connections, up to 98 um from their leaf. Left where their
   clock sibling stands, they give the base's clock figures (skew 22.4 ps at
   SS, insertion up to 300.8 ps, slew 35.5 ps at TT).

The equivalence of the final netlist with the patched RTL passed at the
first try, in the equivalence tool's proof (``make equivalence-eco2``, then under another name) and in sign-off's equiv and rtl checks.
