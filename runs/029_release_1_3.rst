Release 1.3 sign-off of all five levels
=======================================

``make signoff CORES=0-7 THREADS=8 SIGNOFF_CORES=0-13 SIGNOFF_THREADS=7
SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` ran in a clone of commit ``ffdb44c``
whose build folder started empty, on cores of its own.
It built the base from the RTL to the GDS, ECO one and ECO two on it, the
900 MHz grade and the low-power revision, all at 8 threads on cores 0 to 7
(21 minutes). It then ran ``make checks`` and the sign-off command on each
level, two levels at a time with 7 threads each on cores 0 to 13, from the
end of the flow to the last verdict 2 h 58 min later. The whole run took
3 h 19 min and exited 0. It is the first single run to cover every level:
release 1.1's run (record 020) covered the three revisions, and release
1.2's (record 022) only the grade.

.. code-block:: text

   SIGNOFF PASS vlsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes each level's 13 figures to
``runs/signoff.csv`` instead of comparing them, so it reads not applicable.
The file it wrote is byte for byte the one in the repository: no figure of
any level moved from records 020, 022 and 027. The low-power revision's
goals item read ``39.005 (at most 70)`` on ``power_mw``.

The project's checks, per level, all pass:

.. code-block:: text

   vlsu
   pass  floorplan   utilization 50.0% at the final database, not judged; chains of 926 to 927 flops
   pass  slvt        337 of 56144 cells SLVT (0.6%), limit 32%
   pass  clock_SS    skew 22.1 ps, insertion 261.1 to 283.2 ps, slew 44.0 ps
   pass  clock_TT    skew 17.8 ps, insertion 197.0 to 214.8 ps, slew 29.8 ps
   pass  clock_FF    skew 19.6 ps, insertion 158.7 to 178.3 ps, slew 24.8 ps
   pass  scan_shift  16 chains shifted, longest 927 flops
   pass  reset_x     9 control outputs known after reset on the RTL and build/pnr/12_final.v
   vlsu_eco1
   pass  floorplan   utilization 50.9% at the final database, not judged; chains of 926 to 943 flops
   pass  slvt        357 of 57950 cells SLVT (0.6%)
   pass  clock_SS/TT/FF  skew 22.6 / 17.7 / 19.5 ps, insertion up to 283.8 ps
   pass  scan_shift  16 chains shifted, longest 943 flops
   pass  reset_x     on the RTL and build/eco1/pnr/final.v
   pass  grid_frozen VDD and VSS as in build/pnr/12_final.def: 75085 segments
   ECO moves: pass, 0 moved and 0 removed of 61964 instances (0.00%), limit 2.0%
   vlsu_eco2
   pass  floorplan   utilization 51.2% at the final database, not judged; chains of 926 to 943 flops
   pass  slvt        373 of 58419 cells SLVT (0.6%)
   pass  clock_SS/TT/FF  skew 23.1 / 16.7 / 18.7 ps, insertion up to 284.7 ps
   pass  scan_shift  16 chains shifted, longest 943 flops
   pass  reset_x     on the RTL and build/eco2/pnr/final.v
   pass  grid_frozen VDD and VSS as in build/eco1/pnr/final.def: 75085 segments
   ECO moves: pass, 0 moved and 0 removed of 63770 instances (0.00%), limit 2.0%
   vlsu_900
   pass  floorplan   utilization 50.6% at the final database, not judged; chains of 935 flops
   pass  slvt        659 of 57036 cells SLVT (1.2%)
   pass  clock_SS/TT/FF  skew 35.8 / 26.9 / 23.2 ps, insertion up to 293.4 ps
   pass  scan_shift  16 chains shifted, longest 935 flops
   pass  reset_x     on the RTL and build/vlsu_900/pnr/12_final.v
   pass  drop_in     die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same
   vlsu_lp
   pass  floorplan   utilization 50.2% at the final database, not judged; chains of 935 flops
   pass  slvt        588 of 56293 cells SLVT (1.0%)
   pass  clock_SS/TT/FF  skew 25.6 / 24.4 / 24.0 ps, insertion up to 290.0 ps
   pass  scan_shift  16 chains shifted, longest 935 flops
   pass  reset_x     on the RTL and build/vlsu_lp/pnr/12_final.v
   pass  drop_in     die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same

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
     - +107.8 / +230.9 / +270.2
     - +9.8 / +5.3 / +3.0
     - 39.00
     - 0.75% / 0.71%

At every level the bench passed its 12 runs, coverage was 100% of lines and
branches, gate-level simulation, LVS and routing passed (0 open nets, 0
router violations, 0 shorts), DRC judged 0 violations, and 29 of 30 mutants
and 20 of 20 control mutants were caught. The DRC deck ran on 61 of the
die's 304 windows; it left 65,944 to 67,395 markers a level in the 13 rules
that stock blocks break too, which it does not judge. The survivor is the same at every
level: bit 1 of ``6'(pool_count) + 6'(write_complete_a)`` stuck at 0, in the
store line buffer's write ready. That partial sum has bit 1 set only at 2,
3, 6, 7, 10, 11, 14 and 15 below 18, and clearing it changes the verdict
``<= 16`` only for a partial sum of 18 or more, which needs a pool count
above 16. The count stays at or below 16 in every run (the write waits
unless the count plus the lines it completes fits in 16), so no run of the
bench can tell the mutant apart; a proof of that bound over the whole block
has not been made.

Against the earlier records
---------------------------

The same five layouts were built before: the base, ECO one, the ECO
revision and the grade at release 1.2, the low-power revision at
``713df8e`` (record 027). ``scripts/same_layout.py`` compared this run's
final DEF and GDS of each level with those builds:

.. code-block:: text

   vlsu       same layout: pass, DEF equal (sha256 df93ed0f09bd), GDS equal apart from header dates (11718031 records)
   vlsu_eco1  same layout: pass, DEF equal (sha256 ce81389814fe), GDS equal apart from header dates (11910636 records)
   vlsu_eco2  same layout: pass, DEF equal (sha256 62b8f4752224), GDS equal apart from header dates (12015125 records)
   vlsu_900   same layout: pass, DEF equal (sha256 c86e79079ebc), GDS equal apart from header dates (11738916 records)
   vlsu_lp    same layout: pass, DEF equal (sha256 4920e40850f8), GDS equal apart from header dates (11805603 records)

Nothing moved at the released levels, and the low-power revision is the
layout that record 027 signed off.

What is open
------------

- The low-power revision leaves two kinds of bank enable on whose data is
  never used (record 026): store line reads of words with no mask byte
  (2,481 of 3,680 store reads, about 0.7 mW) and load fills of words that
  no register read takes (2,923 of 5,816 load writes). The first needs a
  floorplan that keeps the east load column's M6 below about 85%, the
  second per-slot masks of 768 to 1,024 flops.
- The east load column's M6 tracks are 81 to 82% used at every level.
- The bank figures (timing, power, drop) rest on the typical-only bank view
  and are estimates.
- The DRC deck ran on the windows that it draws, as in records 012, 017
  and 020.
- The mutant survivor above.
