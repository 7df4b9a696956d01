First global route
==================

The first global route ran on the tree of record 004 at commit ``3f3b6d1``,
with the platform's capacity adjustment of 0.25 on every signal layer. It
ended with 2,392 tracks of overflow on 2,116 gcell edges, all horizontal:
2,179 on M6, 134 on M2 and 79 on M4. Every edge over its adjusted capacity
still had free tracks.

Binned in 10 um squares, all but two tracks of it lay between x = 100 and
120 um, over the east load column (x 109 to 117 um) and its edges, from the
die's south edge to the top of the column:

.. code-block:: text

   overflow (tracks) by x bin:  100-110 um: 359   110-120 um: 2,031   elsewhere: 2

This is the case of design review finding R10. Over a bank, M1 to M4 are the
bank's obstruction and M8 is the grid, so a net that crosses a column east to
west has only M6. The column report of the stage counts, for each column and
layer, the nets whose guides cross the column's centre line against the M6
tracks that the grid's straps leave free:

.. code-block:: text

   column                 layer     nets   tracks   load
   x 42.4 to 50.8 um      M6         982     1875    52%
   x 68.7 to 77.1 um      M6         810     1875    43%
   x 109.0 to 117.3 um    M6        1329     1875    71%

The east load column carries the store data on its way to the L2 request
registers and the fills on their way into the load channel, as planned, but
1,329 nets instead of the planned 1,090. At a quarter kept in hand, that
column's M6 offers about 1,406 tracks, and the nets bunch where their pins
are, so many gcells overflowed.

Diagnosis and fix
-----------------

Over a bank nothing below M6 takes a track: there are no pins and no vias
from M5 down, and the straps are already blockages. The quarter that the
platform keeps in hand serves pin access and vias in the rows, and M6 is
busy only over the columns. We therefore keep a tenth of M6 in hand and the
quarter on the other layers. A setting of 0.15 left 1,315 tracks of overflow
and was not taken further.

.. list-table::
   :header-rows: 1

   * - Figure
     - M6 at 0.25 (first run)
     - M6 at 0.10 (commit ``da622ed``)
   * - Overflow (tracks)
     - 2,392
     - 6 before repair, 1 on the repaired design
   * - Nets over the east load column on M6
     - 1,329 (71% of free tracks)
     - 1,541 (82%)
   * - Worst setup slack at SS, global-route parasitics
     - +15.0 ps
     - -11.4 ps before repair, +62.9 ps after
   * - Worst hold slack over SS, TT and FF
     - -5.8 ps
     - -8.0 ps before repair, +6.8 ps after

With more capacity on M6, more nets cross the east load column directly
instead of going round it, so its M6 load rose to 82%. That is the column to
watch in detailed routing (record 006).

Timing on the global routes was then repaired in the stage (setup at SS,
then hold with a 5 ps margin, 1,654 hold buffers) and the touched nets were
routed again. Since commit ``122d26b`` the stage routes the repaired design
once more from scratch, and make starts the detailed route only when that
route's congestion table shows no overflow. The check read 2,392 on the log of
this first route and 0 on the later one, as it should. Record 008 takes M6
further, to no reserve.
