Release 1.4 sign-off of all six levels
======================================

``make signoff CORES=0-7 THREADS=8 SIGNOFF_CORES=0-13 SIGNOFF_THREADS=7
SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` ran in a clone of commit ``6397789``
whose build folder started empty, on cores of its own. It built the base
from the RTL to the GDS, ECO one and ECO two on it, the 900 MHz grade, the
low-power revision with its spare cells and ECO three on those spares, all at
8 threads on cores 0 to 7 (12 minutes). It then ran ``make checks`` and the
sign-off command on each level, two levels at a time with 7 threads each on
cores 0 to 13. The whole run took 2 h 34 min (22:44 to 01:18) and exited 0.

.. code-block:: text

   SIGNOFF PASS vlsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_lp_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check compares the project with the locked limits and testbench,
which it looks for beside the checkout. The clone's folder had none when the
first four levels started, so their lock check read not applicable. The
locked files were linked there during the run, and the last two levels'
lock check passed. ``signoff lock`` in the same clone then gave:

.. code-block:: text

   pass files: 0 of 11 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

With ``--record`` the record check writes each level's 13 figures to
``runs/signoff.csv`` instead of comparing them. The file it wrote is byte
for byte the one in the repository, so no figure of any level moved from
records 020, 022, 030 and 031. That includes ``vlsu_lp_eco3``'s coverage
and mutants, which this run made with the bench of the sequence-wrap case
(design review T2): 690 of 690 lines and 314 of 314 branches, 29 of 30 and
20 of 20 mutants. The goals check read ``power_mw`` 39.13 (at most 70) at
both low-power levels.

The project's checks, per level, all pass:

.. code-block:: text

   vlsu
   pass  floorplan   utilization 50.0% at the final database, not judged; chains of 926 to 927 flops
   pass  slvt        337 of 56144 cells SLVT (0.6%), limit 32%
   pass  clock_SS/TT/FF  skew 22.1 / 17.8 / 19.6 ps, insertion up to 283.2 ps, slew 29.8 ps at TT
   pass  scan_shift  16 chains shifted, longest 927 flops
   pass  reset_x     9 control outputs known after reset on the RTL and build/pnr/12_final.v
   vlsu_eco1
   pass  floorplan   utilization 50.9%; chains of 926 to 943 flops
   pass  slvt        357 of 57950 cells SLVT (0.6%)
   pass  clock_SS/TT/FF  skew 22.6 / 17.7 / 19.5 ps, insertion up to 283.8 ps
   pass  scan_shift  16 chains shifted, longest 943 flops
   pass  reset_x     on the RTL and build/eco1/pnr/final.v
   pass  grid_frozen VDD and VSS as in build/pnr/12_final.def: 75085 segments
   ECO moves: pass, 0 moved and 0 removed of 61964 instances (0.00%), limit 2.0%
   vlsu_eco2
   pass  floorplan   utilization 51.2%; chains of 926 to 943 flops
   pass  slvt        373 of 58419 cells SLVT (0.6%)
   pass  clock_SS/TT/FF  skew 23.1 / 16.7 / 18.7 ps, insertion up to 284.7 ps
   pass  scan_shift  16 chains shifted, longest 943 flops
   pass  reset_x     on the RTL and build/eco2/pnr/final.v
   pass  grid_frozen VDD and VSS as in build/eco1/pnr/final.def: 75085 segments
   ECO moves: pass, 0 moved and 0 removed of 63770 instances (0.00%), limit 2.0%
   vlsu_900
   pass  floorplan   utilization 50.6%; chains of 935 flops
   pass  slvt        659 of 57036 cells SLVT (1.2%)
   pass  clock_SS/TT/FF  skew 35.8 / 26.9 / 23.2 ps, insertion up to 293.4 ps
   pass  scan_shift  16 chains shifted, longest 935 flops
   pass  reset_x     on the RTL and build/vlsu_900/pnr/12_final.v
   pass  drop_in     die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same
   vlsu_lp
   pass  floorplan   utilization 50.8%, spare cells 0.2; chains of 937 to 938 flops
   pass  slvt        583 of 57637 cells SLVT (1.0%)
   pass  clock_SS/TT/FF  skew 26.2 / 26.9 / 27.0 ps, insertion up to 292.3 ps, slew 30.0 ps at TT
   pass  scan_shift  16 chains shifted, longest 938 flops
   pass  reset_x     on the RTL and build/vlsu_lp/pnr/12_final.v
   pass  drop_in     die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same
   vlsu_lp_eco3
   pass  floorplan   utilization 50.8%, spare cells 0.2; chains of 937 to 938 flops
   pass  slvt        583 of 57637 cells SLVT (1.0%)
   pass  clock_SS/TT/FF  skew 26.2 / 26.9 / 27.0 ps, insertion up to 292.3 ps
   pass  scan_shift  16 chains shifted, longest 938 flops
   pass  reset_x     on the RTL and build/vlsu_lp_eco3/pnr/final.v
   pass  grid_frozen VDD and VSS as in build/vlsu_lp/pnr/12_final.def: 75085 segments
   pass  eco3_mutants 30 of 30 killed with the bench in build/vlsu_lp_eco3/tb, in 502 s
   pass  drop_in     die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same
   ECO moves: pass, 0 moved and 0 removed of 63457 instances (0.00%), limit 2.0%

The lines are shortened here; ``build/signoff/LEVEL.log`` of a run holds
them whole.

Figures by level
----------------

Slack is read from each level's sign-off slack check (setup in the func
mode, hold the lesser of func and shift), power at TT on the workload, drop
from the ir check.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Power (mW)
     - Drop VDD / VSS
   * - ``vlsu``
     - +83.3 / +228.4 / +266.5
     - +9.5 / +6.0 / +1.3
     - 103.84
     - 1.75% / 2.18%
   * - ``vlsu_eco1``
     - +83.1 / +226.7 / +265.6
     - +9.5 / +6.0 / +1.2
     - 104.24
     - 1.75% / 2.18%
   * - ``vlsu_eco2``
     - +83.3 / +225.0 / +263.0
     - +9.5 / +5.9 / +1.4
     - 104.23
     - 1.75% / 2.18%
   * - ``vlsu_900``
     - +45.7 / +168.8 / +209.0
     - +10.9 / +6.5 / +2.2
     - 113.50
     - 1.91% / 2.38%
   * - ``vlsu_lp``
     - +108.9 / +221.4 / +260.6
     - +10.7 / +6.0 / +3.0
     - 39.13
     - 0.72% / 0.75%
   * - ``vlsu_lp_eco3``
     - +108.9 / +221.9 / +261.0
     - +10.7 / +6.0 / +3.0
     - 39.13
     - 0.72% / 0.75%

At every level the bench passed its 12 runs, coverage was 100% of lines and
branches, gate-level simulation, LVS and routing passed, DRC judged 0
violations, and 29 of 30 mutants and 20 of 20 control mutants were caught.
The DRC deck ran on 61 of the die's 304 windows and left 65,944 to 66,901
markers a level in the 13 or 14 rules that stock blocks break too, which it
does not judge. The surviving mutant is the one of record 029.

Against the earlier records
---------------------------

The final DEF of each level has the sha256 of the layout signed off before:
the base, ECO one, the ECO revision and the grade those of releases 1.2 and
1.3 (record 029), ``vlsu_lp`` and ``vlsu_lp_eco3`` those of records 030 and
031.

.. code-block:: text

   vlsu          df93ed0f09bd
   vlsu_eco1     ce81389814fe
   vlsu_eco2     62b8f4752224
   vlsu_900      c86e79079ebc
   vlsu_lp       f88237f06e3f
   vlsu_lp_eco3  edc317f1c1a2

Nothing moved at the released levels, and the two new levels are the
layouts that records 030 and 031 signed off.

What is open
------------

- An earlier text of this list said that sign-off's shift mode covers only
  the scan inputs of flops behind no clock gate. That is false: sign-off's
  own copy of the kit's Liberty lets the clock through every gate in shift,
  so its shift checks above cover every scan input (record 035, its
  correction).
- The open items of release 1.3 (record 029) stand: bank enables whose data
  is unused, the east load column's M6 at 81 to 82%, the bank figures as
  estimates, the DRC windows and the surviving mutant.
- CI took 23.3 and 21.9 minutes in record 032, over its 20-minute aim.
  Timed again after this run it took 14.9 minutes (record 036).
