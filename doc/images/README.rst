Images
======

``placed.png`` is drawn by ``make image`` (``flow/image.tcl``) from the placed layout,
``build/pnr/6_detail_place.def``, with the power grid hidden. It shows the base revision
after detailed placement: the four bank columns on the south edge with the store pair on
the west, the L2 region on the east, and the ordering and control logic above the banks.

``routed.png`` is drawn by ``make image-routed`` (``flow/image_routed.tcl``) from the final
layout, ``build/pnr/12_final.def``. It shows the base revision after detailed routing and
fill, with the macros, the pins and the wires on M5 to M7 only: the power grid, the fillers
and the short wires below M5 are hidden. The horizontal wires that cross the bank columns
are on M6 and carry the store data east to the L2 registers and the fills west into the load
channel. The vertical ones are on M5 and M7.

``units.png`` is drawn by ``make image-units`` (``flow/image_units.py``) from the final
layout. The committed picture comes from the final layout of the frozen RTL's whole sign-off
(commit ``60c931f``, run record 012). Every placed cell is filled in the colour of its unit,
the hold, port, repair and clock buffers are grey, the banks are outlined, and fillers, taps
and wires are left out. The legend lists each unit under the floorplan region planned for it.
Synthesis keeps the unit prefix on flops and clock gates only, so each combinational cell
takes the unit of most of its neighbours in the netlist, found outwards from those named cells
without the clock, scan and high-fanout nets. The picture shows where placement put the units
against that plan. The store mask pool fills the buffer control strip and the load channel
from about y 40 to 110 um, the store buffer's line registers sit in the L2 region, and the
mirror lies in the north-east between control and L2.

``units_lp.png`` is drawn the same way by ``make image-units-lp`` from the low-power
revision's final layout, ``build/vlsu_lp/pnr/12_final.def``, built at commit ``713df8e``
(run record 027). The units fall about where they do in the base, with part of the load
crossbar east of the east load column in both. The bank clock gates and their leaf buffers
are too small to see at this scale.
