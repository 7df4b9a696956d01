Second whole sign-off
=====================

``signoff run signoff/vlsu.toml --out build/signoff/full`` ran on the layout
of commit ``4368eba`` (the RTL and testbench of that commit) and took 60
minutes. It ended in SIGNOFF FAIL with 27 checks passed and two failed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.8711 % (at most 3), 34.1 mV at u_store_buf.g_bank[6].u_bank.u_macro (46.624, 86.304)
         fail drop/VSS: 5.3619 % (at most 3), 37.5 mV at u_load_buf.g_bank[1].u_bank.u_macro (72.868, 52.32)
   ERROR record       runs/signoff.csv has no row for vlsu
   figures: power_mw=104.4 setup_slack_ns=0.092159 hold_slack_ns=0.003642

Diagnosis
---------

The drop had been 1.75% and 2.18% on the grid of commit ``0b29c49``. The one
change to the grid since then was the banks' own M6 straps every 10.8 um (record
008). Over a bank only two M5 straps of each rail, 0.12 um wide at 0.46 ohm a
square, reach its M4 supply pins, and they take the bank's current from M6.
With half the M6 straps, each M5 piece carries its share twice as far, so
that drop grows about fourfold, and the worst points moved onto the banks.

Fix
---

The banks take the core's M6 straps every 5.4 um again. The global route
overflow that the bank straps had cleared came back as one track in the die's
margin under the east load column, where the rows' reserve for pin access
serves nothing. The rows use at most a third of M2 to M5, so those layers and
M7 now keep a fifth of their tracks in hand instead of a quarter. M6 keeps
none (commit ``4d5a67f``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4368eba``
     - ``4d5a67f``
   * - Global route overflow (tracks)
     - 0
     - 0
   * - Nets over the east load column on M6
     - 1,669 of 2,010
     - 1,539 of 1,875
   * - Detailed route markers, calls
     - 0, one call
     - 0, one call (346 s)
   * - Repair stage on extracted routes
     - nothing over a limit
     - 5 nets over a limit, repaired in two rounds
   * - Worst setup and hold, repair stage's extraction
     - +80.2 ps, +5.5 ps
     - +107.9 ps, +8.3 ps

Record 010 has the third whole run on the layout of ``4d5a67f``.
