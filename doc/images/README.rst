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
