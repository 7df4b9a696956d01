First clock tree
================

``make cts`` took the placed design (46,059 cells at synthesis, 14,829 flops,
371 clock gates) through the clock tree, timing repair and the hold repair in
scan shift. Three runs decided the stage's form. The first two ran at commit
``3f3b6d1`` with scripts that were changed before they were committed; the
third is the stage of commit ``8785e22``.

First run: bank clocks hung on the tree afterwards
--------------------------------------------------

The 32 bank clock pins were taken off the clock net, the tree was built for
the registers and clock gates alone, and each bank then got a leaf buffer of
its own, fed from the input net of the nearest ungated register leaf. Only 43
of the tree's leaves are ungated, because most registers sit behind clock
gates, and none lies near the west store column. The bank leaves therefore
hung on long wires and came late:

.. code-block:: text

   network latency u_line_gen.w1[62]$_DFFE_PP_/CLK             158.45  (min)
   network latency u_store_buf.g_bank[0].u_bank.u_macro/rclk    408.35  (max)

The registers' own latency at SS was about 300 to 320 ps, so the banks were
clocked about 90 ps after them, which costs the bank inputs that much hold.

Hold was repaired with a margin of 15 ps. That inserted 11,283 hold buffers
and reached the buffer limit of the repair. Most of them went on scan links:
the timer keeps the hold check on SI in the functional mode, and the
QN-to-SI links meet hold by 5 to 20 ps, so a 15 ps margin pads nearly every
one of them. The true misses at zero margin were 205 endpoints, mostly bank
inputs.

Fix
---

The bank leaf buffers are now made before the tree, beside each bank's clock
pins, with their inputs on the clock net. The tree builder balances them as it
balances the clock gates. After the tree, the buffer that drives each bank's
pins is sized to the mean register arrival at SS. The hold margin is 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - First run
     - Bank leaves before the tree, 5 ps margin
   * - Register latency
     - 298 to 319 ps
     - 270 to 304 ps
   * - Bank pins against the register mean
     - about +90 ps
     - -1.7 to -20.6 ps
   * - Hold buffers
     - 11,283 (limit reached)
     - 7,800 (209 + 7,591)
   * - Utilization after repair
     - 51.4%
     - 50.5%
   * - Worst setup slack, placement parasitics
     - +98 ps
     - +16.9 ps
   * - Worst hold slack (SS, TT, FF)
     - +12.9 ps
     - +5.1 ps

The tree has 938 buffers on LVT BUFx4 to BUFx24, with the clock wires priced
on M5. The shift-mode hold repair, a stage of its own with ``scan_en`` held
on the 14,829 flops' scan enables only, found no miss beyond the 5 ps margin,
because the functional repair had already padded the scan links.

Setup slack fell from +98 to +16.9 ps. The repair now keeps synthesis's pin
order and logic (no pin swaps or rebuilt cones), so the netlist stays easy
to prove equal, and the later stages repair setup again on the routes.

Open after this run: the west store column's bank 6 remains 20.6 ps early.
The clock report at each corner was run later on the routed database (see the
later records).
