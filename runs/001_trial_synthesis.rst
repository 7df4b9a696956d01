Trial synthesis and the range table size
========================================

The first synthesis of the whole block (every unit at full size, all 16
banks) set ``RANGE_ENTRIES``. We synthesized the same RTL at SS with the
project's synthesis script twice, once with the planned 12 entries and once
with 16, the top of the range that the architecture accepts. The RTL was the
main branch just before commit ``68cd3f4``, which only changes the default.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
   * - 12
     - 44,595
     - 7,329.4
     - 14,439
     - 366
   * - 16
     - 46,163
     - 7,579.1
     - 14,829
     - 371

An entry costs about 390 cells (the table entry with its two line bounds, its
comparators, and its outstanding count in the L2 interface). Even at 16 the
block stays about 3,800 cells below the planned 50,000, so 16 is the setting
nearest the plan, and the parameter now defaults to it. We added no logic to
reach a size.

The throughput floor was checked on the workload run. At 16 entries every
stream of the workload runs at 2.00 cycles per register. A scratch copy of
the top with 11 entries, the plan's minimum, gave 2.06 on the misaligned
one-register stream, because each misaligned register takes two lines and an
entry is held for the round trip plus the walk. The real floor is therefore
12 entries, one above the plan's (16 + 5) / 2.

The block is below the planned cell count, and flops are most of it. Of the
14,813 flops in the synthesized netlist, the L2 interface holds 3,465 (request
and response registers with skid buffers, and the owner table of 256 slots),
the store line buffer 1,935 (mostly the 16-mask pool), the mirror 1,912,
the register file interface 1,904, the line generator 1,815 and the ordering
unit 1,464.
