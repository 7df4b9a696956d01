CI timed alone
==============

CI's fourth lane (``afresh``, cores 12 to 14) now runs the lock, design and
bench checks of ``vlsu_lp_eco3``, then only the lock and design checks of the
low-power revision and the grade, and the early sign-off of all three on
their synthesized netlists. The low-power revision's bench left CI, since its
RTL is all in ``vlsu_lp_eco3``'s, whose bench runs the same twelve runs and
the bit 9 cases.

``.ci/run`` ran alone on the machine, in a clean clone of ``1d95797`` with an
empty ``HOME`` (``/tmp/ci_home``) and an empty build folder, and with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. It passed in
1,398 s (23.3 minutes), over the 20 minutes that CI aims at:

.. code-block:: text

   == lane function: exit 0
   PASS  bench        15 of 15 items passed, 665 s
   PASS  coverage     3 of 3 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 1383 s
   == lane eco1: exit 0
   floorplan check: all passed; utilization 47.9%, die 158.652 x 189.540 um, 30070.9 um2, chains of 926 to 927 flops
   eqcheck: equivalent
   == lane afresh: exit 0
   PASS  bench        15 of 15 items passed, 787 s
   SIGNOFF PARTIAL vlsu_lp_eco3 (not signed off): 3 passed; not applicable: lock, placement; not run: ...
   rc=0 seconds=1398

.. list-table::
   :header-rows: 1

   * - Lane
     - Ended after (record 028)
     - Ended after
   * - eco1
     - 14.9 minutes
     - 17.7 minutes
   * - eco2
     - 14.0 minutes
     - 18.0 minutes
   * - function
     - 19.4 minutes
     - 23.1 minutes
   * - afresh
     - 14.0 minutes
     - 23.3 minutes

The function lane runs exactly what it ran in record 028, on the same cores,
and took 3.7 minutes longer: its bench took 665 s against 516 s and its
mutants ended at 1,383 s against 1,163 s. The eco1 and eco2 lanes, also
unchanged, took 2.8 and 4.0 minutes longer. So this machine ran the same work
about 20% slower than the one of record 028, and the function lane alone is
now over the aim. The afresh lane grew with the change: ``vlsu_lp_eco3``'s
bench took 787 s where the low-power revision's took 527 s, because its
config and reset runs are longer and its patched bench is built on its own,
and the lane has one more early sign-off. Each early sign-off took just under
3 minutes here, so moving one to the eco2 lane would take about that much
off the afresh lane, but CI would still last as long as the function lane,
so the lanes were left as they are.

A second run, in a clean clone of ``1ff4e81`` (the same CI with the bench's
wrap case of design review T2), passed in 1,315 s (21.9 minutes). Its lanes
ended after 16.4 (eco1), 16.8 (eco2), 21.9 (function) and 21.9 minutes
(afresh), so the function lane and the afresh lane now end together, both
over the aim.

What CI leaves out, as before: the mutants and coverage of the other levels,
every layout stage after detailed placement, the flow of the other levels,
which get the early sign-off on their synthesized netlists, and now the
benches of the grade and of the low-power revision. The release runs run
them.
