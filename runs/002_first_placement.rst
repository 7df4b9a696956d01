First placement on the planned floorplan
========================================

``make place check-floorplan`` and the equivalence proof (``make equivalence``, then under another name) at commit ``3f3b6d1`` took the
16-entry netlist (46,048 cells) through floorplan, power grid, scan swap,
global placement, scan stitch and detailed placement in under a minute.

The floorplan came out as planned: a die of 158.65 x 189.54 um (aspect
1.195), the four bank columns mirrored so that every pin edge faces its
channel, and the ordering and control logic in the band above the columns.
The floorplan check passed every item.

.. code-block:: text

   pass  utilization       48.0% of the core, target 46 +- 3
   pass  aspect            height over width 1.200, target 1.2 +- 0.02
   pass  macro-orientation 4 columns, orientations MY R0 MY R0 from west: as planned
   pass  scan-chains       16 chains of 925 to 926 flops (at most 18 apart)

Timing was read at SS in the functional mode with scan flops, clock gates,
5% OCV and 35 ps of setup uncertainty, but with ideal clocks and placement
parasitics. Setup met with +110.9 ps on the worst path, which runs from the
extent stage's op register into the line generator's op buffer
(``u_extent.op_cmd[7]`` to ``u_line_gen.w1[196]``). Hold met with +4.2 ps, on
scan inputs into the command queue. The target for this stage was a worst
setup slack no worse than -62 ps, so no RTL change was needed.

The placed netlist was proved equal to the RTL with the scan enable held at
0.

The grid's drop was then judged on this placement (``make ir-placed``) with
an estimated activity of 0.2 on every net, 1.5 mW on each macro and bumps
every 50 um on each rail. The drop was 2.73% on VDD and 2.35% on VSS,
against the specification's 3%. The margin is thin, so the grid will be
judged again with the workload's activity at sign-off.

What was not checked here: shift mode, the fast corner, clock skew, and
anything after the clock tree.
