Trial of the 900 MHz grade
==========================

The 900 MHz grade (``vlsu_900``) is the ECO revision's RTL, as ``make
eco-rtl`` builds it, implemented afresh at a 1.111 ns period with the base's
stage scripts. The trial took it through placement first, then to the GDS, to
see which paths the shorter period binds and whether any of them needs the
RTL. The period and the port budgets come from the grade's own constraints
(``constraints/vlsu_900_func.sdc``), which set them and then read the
functional constraints of the base. The base's constraints keep their values
when no grade sets them, so the base and ECO levels build as they did.

Synthesis at 1.111 ns gave 46,222 cells (7,661 um2, 3.0% SLVT) against
47,255 for the ECO revision at 1.25 ns, with a worst slack of -85.9 ps on
ideal clocks and fan-out wires before any repair. Placement and its repair
brought that to +73.1 ps.

Paths by class at placement
---------------------------

``make path-classes CLASS_LEVEL=... CLASS_STAGE=6_detail_place``, func at SS,
ideal clocks, placement parasitics. The flavour column counts the cells of
the worst path of each class.

.. list-table::
   :header-rows: 1

   * - Class
     - Base at 1.25 ns (ps)
     - Grade at 1.111 ns (ps)
     - Grade's worst path, LVT / SLVT cells
   * - Line generator, first walk stage
     - +99.1
     - +73.1
     - 19 / 11
   * - L2 interface, pending counts
     - +168.9
     - +148.2
     - 10 / 14
   * - C2 compare and reduction
     - +431.5
     - +286.1
     - 22 / 0
   * - Bank inputs
     - +498.3
     - +388.7
     - 8 / 0
   * - Bank outputs (typical-only view)
     - +762.3
     - +626.3
     - 4 / 0
   * - Input ports
     - +275.4
     - +232.7
     - 3 / 1
   * - Output ports
     - +252.3
     - +199.8
     - 4 / 2

Every class meets the shorter period at placement. The period took 139 ps
away, but the worst class lost only 26 ps, because repair moved the walk and
pending-count paths to SLVT (7.7% of the placed cells against 5.6% in the
base).

- The line generator's walk stage and the L2 interface's pending counts are
  closed by Vt choice. Their worst paths are a third to a half SLVT, and they
  stay the worst two classes through routing.
- The C2 compare and reduction, all LVT, keeps 286 ps and needs nothing. That
  is over the 100 ps that the specification keeps for ECO one, although ECO
  one is already in this RTL.
- The bank paths and the port paths are closed by placement. The banks sit in
  the base's columns with their channels, and every port register sits at
  its pin. The port budgets are smaller at 900 MHz (sc 722.2 ps, vi 497.8,
  rf 444.5, l2 555.6), and the port paths keep at least 95 ps of slack after
  routing.

No class needs the RTL, so the grade has no RTL change, and its RTL is the
ECO revision's.

Pins
----

The first run to the GDS placed the pins afresh. The pin placer follows the
netlist, and 2,033 of the 2,087 pins of the grade's placed DEF stood
elsewhere than the base's, although on the same edges. The grade must drop
into the base's place, so the base's floorplan now writes its pin list
(name, layer and box in database units, ``build/pnr/1_pins.txt``), and the
grade's floorplan creates exactly those pins instead of running the placer.
On the second run the grade's final DEF had the base's die, 2,087 pins, 16
bank places and power grid, line for line (``scripts/check_dropin.py``).

.. list-table:: The two runs to the GDS
   :header-rows: 1

   * - Figure
     - Pins placed afresh
     - Base's pins
   * - Worst setup, global route, after repair
     - +48.1 ps
     - +27.2 ps
   * - Worst setup and hold, extracted, last repair round
     - +53.0 ps, +3.1 ps
     - +37.5 ps, +3.0 ps
   * - Hold buffers after global route
     - 4,586 (380.1 um2)
     - 4,333 (367.3 um2)
   * - Routing markers
     - 0
     - 0

With the base's pins, setup after extraction is 15.5 ps lower. The worst
paths stay in the walk stage and the pending counts, and the port classes
keep over 95 ps. The classes of the routed
layout with the base's pins, extracted (``CLASS_STAGE=12_final``):

.. list-table::
   :header-rows: 1

   * - Class
     - Base at 1.25 ns (ps)
     - Grade at 1.111 ns (ps)
     - Grade's worst path, LVT / SLVT cells
   * - Line generator, first walk stage
     - +72.8
     - +41.0
     - 12 / 20
   * - L2 interface, pending counts
     - +75.7
     - +37.5
     - 17 / 14
   * - C2 compare and reduction
     - +419.9
     - +265.2
     - 22 / 0
   * - Bank inputs
     - +287.2
     - +174.7
     - 10 / 0
   * - Bank outputs (typical-only view)
     - +697.5
     - +591.0
     - 4 / 0
   * - Input ports
     - +153.3
     - +95.2
     - 2 / 1
   * - Output ports
     - +199.5
     - +154.3
     - 6 / 0

The sign-off command's timing of that layout (``--only
slack,electrical``) passed, with setup at +45.7 ps (func, SS) and hold at
+0.1 ps (FF, both modes). Record 022 has the whole sign-off.

What was not checked here: the bank paths rest on the typical-only view and
are estimates, and no other placement density or tree setting was tried,
since the first run met every class.
