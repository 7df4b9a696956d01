CI timed alone at release 1.4
=============================

``.ci/run`` ran alone on the machine, in a clean clone of ``601e714`` with an
empty ``HOME`` (``/tmp/ci_home_s8``) and an empty build folder, and with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. The lanes are
those of record 032, unchanged since. It passed in 897 s (14.9 minutes),
within the 20 minutes that CI aims at:

.. code-block:: text

   == lane function: exit 0
   PASS  bench        15 of 15 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 893 s
   == lane eco1: exit 0
   floorplan check: all passed; utilization 47.9%, die 158.652 x 189.540 um, 30070.9 um2, chains of 926 to 927 flops
   eqcheck: equivalent
   == lane afresh: exit 0
   PASS  bench        15 of 15 items passed, 507 s
   rc=0 seconds=897

.. list-table::
   :header-rows: 1

   * - Lane
     - Ended after (record 032)
     - Ended after
   * - eco1
     - 17.7 minutes
     - 10.1 minutes
   * - eco2
     - 18.0 minutes
     - 10.3 minutes
   * - function
     - 23.1 minutes
     - 14.9 minutes
   * - afresh
     - 23.3 minutes
     - 14.1 minutes

Every lane ran the same work as in record 032 and took about 36% less time:
the function lane's bench 384 s against 665 s, its mutants 893 s against
1,383 s, and ``vlsu_lp_eco3``'s bench 507 s against 787 s. The same machine
kind built the six levels' layouts in 12 minutes in record 034, against 21
minutes for five levels in record 029. So the overrun of records 032 and 033
came from the machine's speed on that day, not from the lanes, and CI has
about 5 minutes of margin on a machine as fast as this one. The function
lane's mutants remain the longest step.
