CI timed alone
==============

Before release 1.1, CI ran the base's function checks first and then the
flow, with the ECO levels beside the flow. Its last landing took 2,150 s,
and its last rehearsal, 39.6 minutes, ran beside a release sign-off on the
same cores and so was not timed alone. The base's mutants are the longest
part. Sign-off makes them while the bench and coverage builds run and then
builds and runs them, and that check ended 1,148 s into the last landing's
run, before the flow had started. CI now runs in lanes on cores of its own,
so the rest fits beside that one check.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cores, threads
     - Work
   * - function
     - 0 to 5, 6
     - the base's lock, design, bench, coverage and mutants
   * - eco1
     - 6 to 8, 3
     - ECO one's lock, design and bench; then the base's flow to detailed
       placement, the floorplan and scan check, the equivalence of the
       placed netlist and the early sign-off on the placed DEF
   * - eco2
     - 9 to 11, 3
     - the ECO revision's lock, design and bench; then the synthesis and
       early sign-off of both ECO levels
   * - vlsu_900
     - 12 to 14, 3
     - the grade's lock, design and bench; then its synthesis and early
       sign-off

``.ci/run`` ran alone on the machine, in a clean clone of ``0fcb3f7`` with an
empty ``HOME`` (``/tmp/ci_home``, made empty for the run) and a build folder
that started empty. It passed in 1,233 s (20.6 minutes):

.. code-block:: text

   == lane function: exit 0
   PASS  bench        15 of 15 items passed, 544 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  mutants      2 of 2 items passed, 1228 s
   == lane eco1: exit 0
   floorplan check: all passed; utilization 47.9%, die 158.652 x 189.540 um, 30070.9 um2, chains of 926 to 927 flops
   (the equivalence tool's verdict line: equivalent)
   == lane eco2: exit 0
   == lane vlsu_900: exit 0
   rc=0 seconds=1233

.. list-table::
   :header-rows: 1

   * - Lane
     - Ended after
   * - vlsu_900
     - 12.5 minutes
   * - eco2
     - 15.4 minutes
   * - eco1
     - 16.1 minutes
   * - function
     - 20.5 minutes

The function lane is the whole length of the run. The other lanes end four
to eight minutes before it, so further work can join them without making CI
longer.

What CI leaves out
------------------

- The mutants and coverage of ECO one, the ECO revision and the grade. Each
  would add a lane as long as the function lane, and the release runs
  (records 020 and 022) cover them.
- Every layout stage after detailed placement, and every sign-off check
  that needs a routed layout. ``make signoff`` runs them, outside CI.
- The flow of the other levels. The ECO levels and the grade get the early
  sign-off on their synthesized netlists, and only the base is placed, as
  the main level.
