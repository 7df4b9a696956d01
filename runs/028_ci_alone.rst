CI timed alone
==============

CI gained the low-power revision. Its lane (``afresh``, cores 12 to 14) runs
the revision's lock, design and bench checks, then the grade's lock and
design checks, and the early sign-off of the grade and of the revision on
their synthesized netlists. The grade's bench left CI, since the grade's RTL
is the ECO revision's, whose bench the eco2 lane runs. The release runs run
the grade's bench at its own period.

``.ci/run`` ran alone on the machine, in a clean clone of ``6c0cf3a`` with an
empty ``HOME`` (``/tmp/ci_home``) and an empty build folder, and with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. It passed in
1,167 s (19.5 minutes):

.. code-block:: text

   == lane function: exit 0
   PASS  bench        15 of 15 items passed, 516 s
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 1163 s
   == lane eco1: exit 0
   floorplan check: all passed; utilization 47.9%, die 158.652 x 189.540 um, 30070.9 um2, chains of 926 to 927 flops
   == lane eco2: exit 0
   == lane afresh: exit 0
   PASS  bench        15 of 15 items passed, 527 s
   SIGNOFF PARTIAL vlsu_lp (not signed off): 4 passed; not applicable: placement; not run: ...
   rc=0 seconds=1167

.. list-table::
   :header-rows: 1

   * - Lane
     - Ended after (record 024)
     - Ended after
   * - vlsu_900, now afresh
     - 12.5 minutes
     - 14.0 minutes
   * - eco2
     - 15.4 minutes
     - 14.0 minutes
   * - eco1
     - 16.1 minutes
     - 14.9 minutes
   * - function
     - 20.5 minutes
     - 19.4 minutes

The base's mutants still set the length. The lane ends are read from the
times of the lanes' status files, which the lanes write as they end.

What CI leaves out, as before: the mutants and coverage of the other levels,
every layout stage after detailed placement, and the flow of the other
levels, which get the early sign-off on their synthesized netlists. Now it
also leaves out the grade's bench.
