Release 1.1 sign-off of the three revisions
===========================================

``make signoff CORES=7-14 THREADS=8 SIGNOFF_CORES=0-13 SIGNOFF_THREADS=7
SIGNOFF_JOBS=2`` ran in a clone of commit ``e9d2cd6`` whose build folder
started empty. It built the base from the RTL to the GDS and both ECO levels
on it, ran ``make checks`` on each level and then the sign-off command, two
levels at a time. It ran without ``--record``, so the sign-off's record check
compared every level's figures with ``runs/signoff.csv`` as release 1.0 left
it (record 017). Release 1.1 changes no RTL, constraint or stage script of
the three levels. It changes the project's checks (the final fill by class,
record 018, and the supply wiring of the ECO levels), the ECO levels' frozen
tables (M8 and M9 with their V7 and V8 cuts), CI and the documents.

.. code-block:: text

   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vlsu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vlsu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed at every level, 15 of 15 figures within 2% of
record 017's. The base's figures, for example, were:

.. code-block:: text

   figures: bench_load_cycles_per_register=2 synth_cells=45822 die_area_um2=30071 core_area_um2=28585 cell_area_um2=9637.7 wire_length_um=5.4197e+05 power_mw=103.84 period_ns=1.25 setup_slack_ns=0.083264 hold_slack_ns=0.001323 timed_endpoints=66502 exceptions=2 excepted_endpoints=0

The project's checks, per level:

.. code-block:: text

   vlsu
   pass  floorplan   floorplan check: all passed; utilization 50.0% at the final database, not judged (macros 15.7, scan flops 18.9, other synthesized logic 11.4, taps 0.6, clock tree 0.6, port buffers 0.5, setup repair 0.8, hold buffers 1.4, ECO logic 0.0), die 158.652 x 189.540 um, 30070.9 um2, chains of 926 to 927 flops
   pass  slvt        SLVT share: pass, 337 of 56144 cells SLVT (0.6%), limit 32%; LVT 51235, RVT 4572; fillers, taps and macros not counted
   pass  clock_SS    clock report: SS passed, skew 22.1 ps, insertion 261.1 to 283.2 ps, slew 44.0 ps
   pass  clock_TT    clock report: TT passed, skew 17.8 ps, insertion 197.0 to 214.8 ps, slew 29.8 ps
   pass  clock_FF    clock report: FF passed, skew 19.6 ps, insertion 158.7 to 178.3 ps, slew 24.8 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 927 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/pnr/12_final.v
   vlsu_eco1
   pass  floorplan   floorplan check: all passed; utilization 50.9% at the final database, not judged (macros 15.7, scan flops 18.9, other synthesized logic 11.4, taps 0.6, clock tree 0.6, port buffers 0.5, setup repair 0.8, hold buffers 1.4, ECO logic 0.9), die 158.652 x 189.540 um, 30070.9 um2, chains of 926 to 943 flops
   pass  slvt        SLVT share: pass, 357 of 57950 cells SLVT (0.6%), limit 32%; LVT 53014, RVT 4579; fillers, taps and macros not counted
   pass  clock_SS    clock report: SS passed, skew 22.6 ps, insertion 261.2 to 283.8 ps, slew 44.0 ps
   pass  clock_TT    clock report: TT passed, skew 17.7 ps, insertion 197.2 to 214.8 ps, slew 29.8 ps
   pass  clock_FF    clock report: FF passed, skew 19.5 ps, insertion 158.8 to 178.4 ps, slew 24.8 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 943 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/eco1/pnr/final.v
   pass  grid_frozen grid frozen: pass, VDD and VSS in build/eco1/pnr/final.def as in build/pnr/12_final.def: 75085 segments, 19798 wires and 55287 vias on M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8
   ECO moves: pass, 0 moved and 0 removed of 61964 instances (0.00%), limit 2.0%
   vlsu_eco2
   pass  floorplan   floorplan check: all passed; utilization 51.2% at the final database, not judged (macros 15.7, scan flops 18.9, other synthesized logic 11.4, taps 0.6, clock tree 0.6, port buffers 0.5, setup repair 0.8, hold buffers 1.4, ECO logic 1.1), die 158.652 x 189.540 um, 30070.9 um2, chains of 926 to 943 flops
   pass  slvt        SLVT share: pass, 373 of 58419 cells SLVT (0.6%), limit 32%; LVT 53436, RVT 4610; fillers, taps and macros not counted
   pass  clock_SS    clock report: SS passed, skew 23.1 ps, insertion 261.6 to 284.7 ps, slew 44.0 ps
   pass  clock_TT    clock report: TT passed, skew 16.7 ps, insertion 198.6 to 215.3 ps, slew 29.8 ps
   pass  clock_FF    clock report: FF passed, skew 18.7 ps, insertion 159.7 to 178.4 ps, slew 24.8 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 943 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/eco2/pnr/final.v
   pass  grid_frozen grid frozen: pass, VDD and VSS in build/eco2/pnr/final.def as in build/eco1/pnr/final.def: 75085 segments, 19798 wires and 55287 vias on M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8
   ECO moves: pass, 0 moved and 0 removed of 63770 instances (0.00%), limit 2.0%

Against record 017
------------------

No figure moved. The layouts are those of release 1.0: the final DEFs of
all three levels have the hashes that run record 019 took of a build of
``5ea670b`` (``df93ed0f...`` for the base, ``62b8f475...`` for the ECO
revision), and each final GDS equals that build's record for record apart
from the dates in its headers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 017
     - This run
   * - Worst setup, func, SS (base / ECO one / ECO revision)
     - +83.3 / +83.1 / +83.3 ps
     - +83.3 / +83.1 / +83.3 ps
   * - Worst hold, FF
     - +1.3 / +1.2 / +1.4 ps
     - +1.3 / +1.2 / +1.4 ps
   * - Static drop, VDD and VSS
     - 1.75%, 2.18% at every level
     - 1.75%, 2.18% at every level
   * - Power, workload at TT
     - 103.84 / 104.24 / 104.23 mW
     - 103.84 / 104.24 / 104.23 mW
   * - Mutants caught, all and control
     - 29 / 28 / 28 of 30, 20 of 20
     - 29 of 30, 20 of 20 at every level
   * - Lines and branches
     - 100%
     - 100% at every level
   * - Final fill
     - 50.0 / 50.9 / 51.2%, failed against 46 +- 3
     - 50.0 / 50.9 / 51.2%, not judged, by class (record 018)

The mutant figures of record 017 were on the bench of ``412e308``. This run
used the bench of the release, with the whole mask pool case in
``+test=review``, which catches 29 of 30 at every level. The survivor is the
one that record 017 lists, bit 1 of the pool count's sum stuck at 0.

What is open
------------

- The bank figures (timing, power, drop) rest on the typical-only bank view
  and are estimates.
- The DRC deck ran on the windows that it draws, as in records 012 and 017.
- Hold is met by 1.2 to 1.4 ps at FF.
- CI's time, measured alone on a clean clone, is in run record 024.
