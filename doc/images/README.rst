Images
======

``placed.png`` is drawn by ``make image`` (``flow/image.tcl``) from the placed layout,
``build/pnr/6_detail_place.def``, with the power grid hidden. It shows the base revision
after detailed placement: the four bank columns on the south edge with the store pair on
the west, the L2 region on the east, and the ordering and control logic above the banks.
