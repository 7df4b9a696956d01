Hold repair at its cause
========================

Run record 012 left the frozen RTL one project check short: the final database
filled 50.7% of the core against 46 +- 3, and 9,458 of its 60,928 cells were
hold buffers (614 um2). These runs took the hold buffers back to their cause
and changed the flow's hold repair, with the RTL, the outline and every other
stage as they were. Each was judged at the tree stage by a count of the ends
short of hold, and met within the margin, by class, which the tree and global
route stages now print (``hold census`` in their logs, from ``flow/common.tcl``).

Where the ends come from
------------------------

Before hold repair at the tree stage, at FF, with the tree of commit
``60c931f``:

.. list-table::
   :header-rows: 1

   * - Class
     - Short of hold
     - Met within 5 ps
     - Met within 2 ps
   * - Input port registers (data inputs)
     - 2,690
     - 74
     - 42
   * - Other flop data inputs
     - 7
     - 15
     - 10
   * - Scan links (scan inputs)
     - 446
     - 1,728
     - 370
   * - Bank inputs
     - 743
     - 125
     - 63

An input port register misses hold because its minimum input delay of 0
counts from the early arrival of the register nearest the mean, while the
register captures on its own late arrival. At FF the two differ by 10% of the
insertion delay from the OCV derates, about 18 ps, and the uncertainty and the
flop's hold time add 14 ps more, against 10 to 30 ps of input buffer and wire.
For example ``l2_rsp_data[355]`` reached ``response_skid[355]`` at 198.8 ps
against 199.2 ps required, with the reference register's early clock at
161.6 ps and the capturing register's late clock at 186.0 ps.

Attempts
--------

1. Input port registers ahead of the mean. The 2,866 input port registers
   were given a pin latency of -15 ps, which the tree builder builds as skew.
   They came 13 ps ahead of the mean at SS, but the tree grew 25 ps later
   (insertion to 342 ps, over the 312 ps that the clock report allows), and
   the registers short of hold fell only from 2,690 to 2,424, while the scan
   links short of hold rose from 446 to 922. The hold buffers rose from 6,423
   to 7,017 at the tree stage. Left out.
2. Delay cells by delay per area. At FF the largest RVT delay cell gives
   34 ps for 0.10 um2 and the smallest 12 ps for 0.06 um2, so the ends that
   miss by more than 8 ps now get the two largest cells first and the rest
   the smallest cells that do. At the tree stage the first pass found 2,881
   ends short of hold, most of them port registers and bank inputs, and
   padded them with 2,277 cells.
3. No padding of ends that meet hold. The repair kept 5 ps in hand at every
   end, and at the global route it also reads wires a little worse than
   estimated, so it padded 1,700 scan links that already met hold, and at the
   global route 1,502 cells went to 41 ends. The tree and route stages now
   repair only the ends short of a 2 ps margin, and the routed stage those
   short of 3 ps, because sign-off read one port register 1.7 ps worse than
   the flow's extraction (-0.4 ps at FF in both modes, the only miss, in a
   run with a 1 ps margin there).

Attempts 2 and 3 stand in the flow (commits ``f6db6ca`` and ``25fb94a``).

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Record 012 (``60c931f``)
     - Margin 2 ps at every end
     - This flow
   * - After the tree stage
     - 6,423
     - 4,200 (321.4 um2)
     - 2,892 (245.0 um2)
   * - After the global route
     - 
     - 5,750 (413.3 um2)
     - 3,394 (283.0 um2)
   * - Final database
     - 9,458 (614.3 um2)
     - 
     - 3,537 (291.4 um2)
   * - Final utilization
     - 50.7%
     - 50.1%
     - 49.6%

At the global route, before its repair, the flow now leaves 4 port
registers, 15 other data inputs and 150 scan links short of hold, and the
routed stage found 138 ends short of its margin.

The pool fix of ``2dead07`` and the density limit of ``2f49d0c`` changed the
placement, and the release layout (record 017) has 855 scan links short of
hold before the tree stage's repair, against 446, and 2,671 port registers.
Its final database holds 5,094 hold buffers (412.0 um2) and fills 50.0% of
the core, with sign-off's hold at +1.3 ps at FF in both modes.

What limits utilization
-----------------------

The final database's 49.6% (commit ``25fb94a``) is made of the macros (15.7% of the core), the
14,820 scan flops (18.9%), the other logic (11.5%), taps (0.6%), the clock
tree (0.6%), port buffers (0.6%), setup repair (0.7%) and hold buffers
(1.0%). The synthesized cells and macros alone fill 46.0%, and the buffers
that sign-off asks for at every port, the tree and the repairs take the rest.
The band's upper edge of 49% leaves 3 points for all of them, and the ECO
levels add their logic on top (0.9% for ECO one, 0.2% more for ECO two). The
item stays open in ``signoff/pending`` with this figure.
