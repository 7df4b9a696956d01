Third whole sign-off
====================

``signoff run signoff/vlsu.toml`` ran whole on the layout of commit
``7dc6471``, whose flow scripts are those of ``4d5a67f`` (the core's M6 straps
over the banks again, and a fifth of M2 to M5 and M7 kept in hand). The flow
was rebuilt from synthesis with 8 threads, and the run took 45 minutes with 6
threads. It ended in SIGNOFF FAIL with 27 checks passed and one failed, the
record of figures, which no run had written yet.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL vlsu (not signed off): 27 passed; failed: record

The lock check was not applicable in this run, because it ran from a second
checkout with no locked limits beside it. The flow's global route had no
overflow, the detailed route ended with no marker, and the repair stage on
extracted routes left no net over a limit after two rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 009 (``4368eba``)
     - This run (``7dc6471``)
   * - Static drop, VDD and VSS
     - 4.87%, 5.36%
     - 1.75%, 2.18%
   * - Worst setup, SS, func
     - +92.2 ps
     - +110.4 ps
   * - Worst hold, FF
     - +3.6 ps
     - +8.2 ps
   * - Power, workload
     - 104.4 mW
     - 104.5 mW (95.0 mW in the banks)
   * - Cells after routing, utilization
     - not recorded
     - 63,050, 51.3%
   * - Lines and branches covered
     - not recorded
     - 100%, 100%
   * - Mutants caught, all and control
     - not recorded
     - 90%, 90%

Five mutants survive, the same five as before (vlsu_order.sv line 65, the
store mask pool's push, an L2 tag owner bit, a forwarding record's clock gate
enable and the line generator's load pointer reset). The record of figures is
written by the next whole run with ``--record``.
