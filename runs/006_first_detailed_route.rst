First detailed route
====================

The first detailed route ran on the global route with M6 at 0.10 (record 005),
before the bank columns were moved. After its ten rounds it left 2,880 markers
and the count no longer fell. Sorted by layer and position, 2,565 of them were
on M4 at exactly two x positions, and the rest were on M5 and M6 over the east
load column:

.. code-block:: text

   layer  x (um)  markers  first marker
   M4     42      1232     Corner Spacing  net6058         (42.337, 14.808)
   M4     77      1259     Corner Spacing  _014832_ / VDD  (77.054, 2.520)
   M6     108-117   ~100   EOL keep-out and shorts over u_load_buf.g_bank[4..7]

Diagnosis
---------

x = 42.4 um is the pin edge of the east store column and x = 77.06 um that of
the west load column. The bank's signal pins are 24 nm wide on M4 at its edge,
and its VDD and VSS stripes on M4 start 48 nm inside the edge. In those two
columns an M5 track crosses the pins (6 nm and 16 nm inside the pin edge), so
the router reached the pins with a via from M5, and the via's M4 enclosure
broke corner and end-of-line spacing to the stripes. In the other two columns
the nearest M5 track lies on or just outside the pin edge, and their pins had
no marker.

Fix
---

The floorplan now moves each column by whole sites, the fewest that keep
every M5 track out of its pin edge (commit ``373b2bd``): one site east for the
east store column and one site west for the west load column in this outline.
The markers over the east load column are M6 crowding (82% of its free tracks,
record 005). A second call of the router starts from the standing wires and
unties most of them, so the stage calls it again while a call gains, up to
four calls.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Columns moved, repeated calls
   * - Markers after the first call
     - 2,880
     - 78
   * - Markers on M4 at bank pins
     - 2,565
     - 0
   * - Markers after the second call
     - not run
     - 6
   * - Markers after the third call
     - not run
     - 0
   * - Detailed route time, 4 threads
     - 165 s
     - 190 s

The final stage counts the markers afresh on the filled layout and found none
(``build/pnr/reports/11_final_drc.rpt``, commit ``da622ed``). The KLayout
merge then streamed the GDS with 183 cell masters, the banks as empty cells.
