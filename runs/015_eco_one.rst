ECO one on the routed base
==========================

ECO one moves the range checks at each extent's ends to 16-byte granularity.
Its RTL change is ``eco/eco1.patch`` and its layout change is the stage
``flow/eco1.tcl``, which starts from the base's final database and adds the
new flops and the synthesized chunk logic (``eco/eco1_logic.sv``, mapped on
its own by ``make``). ``flow/eco_route.tcl`` routes and repairs what changed
with every standing cell held, and ``flow/eco_final.tcl`` fills and writes the
level's database, DEF and netlist.

The change
----------

Each of the 16 range table entries gains the chunks of its first and last
byte (64 flops on the entry's own gated clock), the check registers
``sc_chk_addr[5:4]`` at C0 (2 flops and two input buffers) and copies it
beside each group at C1 (8 flops on the group's clock). Each new flop joins
the clock net of a flop of its own group and the nearest scan chain with
room. The logic computes the end chunks from the extent stage's registers,
with the wrap test worked out again beside them, and ORs the chunk test into
the inverted output of each entry's group mask bit, ahead of the base's own
compare and reduction. The C2 path therefore keeps its form, and the chunk
test runs beside the line compare.

Figures
-------

The release run (``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
``2f49d0c``, record 017) gave SIGNOFF PASS for ``vlsu_eco1``, 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``vlsu``)
     - ECO one (``vlsu_eco1``)
   * - Cells added, resized, moved, removed
     - 
     - 1,806, 3, 0, 0 (frozen check)
   * - Nets routed again
     - 
     - 3,314
   * - Share of instances moved or removed
     - 
     - 0.00% of 61,964, limit 2%
   * - Flops
     - 14,820
     - 14,894
   * - Worst setup, func, SS
     - +83.3 ps
     - +83.1 ps
   * - C2, compare and reduction to the verdict, func, SS
     - +443.1 ps
     - +372.2 ps
   * - Worst hold, FF
     - +1.3 ps
     - +1.2 ps
   * - Clock skew, insertion at SS, pin slew at TT (project's report)
     - 22.1 ps, 261.1 to 283.2 ps, 29.8 ps
     - 22.6 ps, 261.2 to 283.8 ps, 29.8 ps
   * - Scan chains
     - 926 to 927 flops
     - 926 to 943 flops, all 16 shifted
   * - Static drop, power
     - 2.18%, 103.84 mW
     - 2.18%, 104.24 mW
   * - Utilization (project's check)
     - 50.0%, missed
     - 50.9%, missed
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 93.3%, 100%

The C2 path keeps 372 ps at SS, above the 100 ps that the specification kept
for this ECO. The chunk logic sits beside the ordering unit's table, the
three resized cells are repair's, and no cell of the base moved.

What failed on the way
----------------------

1. The first patch forced the end chunks to 0 and 3 for every extent whose
   lines run from 0 to the top, which it found by reducing the 34-bit table
   write after the extent adder. On the routed database that path missed
   setup by 382 ps at SS (``u_extent.stage[177]`` to
   ``u_order.g_entry[2].first_chunk_q[1]``). The patch now tests the wrap as
   the extent stage does (``7eec596``), and the specification and the
   interface specification followed (``2b9f4a1``).
2. The chunk logic, mapped without a delay target, made the 40-bit carry of
   the wrap test a ripple of OA332 cells, and setup held by 9.6 ps. It is now
   mapped against a 400 ps budget (``constraints/vlsu_eco_logic.sdc``), and
   setup came back to the base's +105 ps.
3. Stitching each new flop into the chain of its neighbour filled the four
   chains of the ordering region 29 flops past the shortest, over the 2%
   that the floorplan check allows. A new flop now goes into the nearest
   chain that stays within it.

The equivalence of the final netlist with the patched RTL passed at the
first try, in the equivalence tool's proof (``make equivalence-eco1``, then under another name) and in sign-off's equiv and rtl checks.
