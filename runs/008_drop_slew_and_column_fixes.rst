Drop, slew and bank column fixes
================================

The misses of the first whole sign-off (record 007) that belong to the layout
were the static drop and the slew limit. Each fix below was judged with
``signoff run --only`` on the layout that it made, before the second whole
run (record 009).

Static drop
-----------

The M8 and M9 straps went from 1.6 um every 20 um to 2 um (the deck's widest
M8 and M9) every 6 um, with 25 cuts at each M8 to M9 crossing, and the feed
points were generated again: each 16 um pad now covers two or three straps of
its rail. ``--only ir`` on the layout of commit ``122d26b``:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 144 points of power.sources
   Worstcase IR drop: 1.22e-02 V   Percentage drop  : 1.75 %   (VDD)
   Worstcase IR drop: 1.53e-02 V   Percentage drop  : 2.18 %   (VSS)

Slew
----

Repairing slew and load on the global routes was not enough: ``--only
slack,electrical`` still found 95 pins over 320 ps at SS. Three kinds made up
the list. Nets that the router took on long detours round the east load column
(one had 386 um of wire for a 21 um span), nets driven by buffers sized on
estimated wires, and the buffer tree of ``scan_en``, which the repair had left
alone because the timer holds the port constant. The new stage ``11_eco``
extracts the routed layout and repairs slew, load, hold and setup in rounds.
It lifts the case on ``scan_en`` for the slew repair and routes again the nets
whose pins changed and those over a limit. After it, on the layout of commit
``4822d3f``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.25 setup_slack_ns=0.11596 hold_slack_ns=0.007612

Bank columns on the newer netlist
---------------------------------

On the netlist of commit ``4822d3f`` the final global route ended with one to
three tracks of overflow on M6 over the east load column, and the stage's
overflow check stopped the flow there, as it should. The banks now carry M6
straps of their own every 10.8 um instead of the core's 5.4 um, which raised
the free M6 tracks over a column from 1,875 to 2,010. M6 also keeps nothing in
hand, since no pin or via below it takes a track over a bank and the rows use
31% of M6. A tenth kept in hand still left a few tracks over at gcells whose
capacity rounds down to 7 or 8 tracks.

.. list-table::
   :header-rows: 1

   * - Figure (commit)
     - ``4822d3f``, M6 at 0.10
     - ``4368eba``, bank M6 straps, M6 at 0
   * - Global route overflow (tracks)
     - 1
     - 0
   * - Nets over the east load column on M6
     - 1,543 of 1,875 free tracks
     - 1,669 of 2,010
   * - Detailed route
     - not started
     - 65 s, 0 markers in one call
   * - Repair stage
     - not reached
     - nothing over a limit, setup +80.2 ps, hold +5.5 ps

Bank clock pins
---------------

The clock report on the routed layout showed store bank 6 arriving 21.6 ps
before the register mean at SS, outside the span of the register arrivals.
Each buffer that drives bank clock pins is now sized to the register mean and
gets up to two BUFx2 in front when it is still more than 8 ps early. On the
layout of commit ``4368eba``:

.. code-block:: text

   corner SS  insertion 273.1 to 291.8 ps (mean 282.9)  skew 18.8 ps  banks -7.7 to +7.7 ps  slew 44.1 ps
   corner TT  insertion 206.3 to 224.1 ps (mean 213.4)  skew 17.8 ps  banks -5.0 to +7.3 ps  slew 30.0 ps
   corner FF  insertion 166.2 to 186.0 ps (mean 173.5)  skew 19.8 ps  banks -3.6 to +6.8 ps  slew 26.8 ps

The clock pin slew at TT is 30 ps against ASAP7's 60 ps. The drop was not
judged again on the layout with the bank M6 straps before the whole run; record
009 has it.
