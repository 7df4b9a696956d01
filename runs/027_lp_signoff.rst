Low-power revision sign-off
===========================

In a clean clone of commit ``713df8e`` with an empty build folder we built the
base to its final layout (``make final gds``) and the low-power revision
(``make vlsu_lp``), both at 8 threads on cores 0 to 7. The revision's last
repair took OpenROAD's extraction and padded each end that OpenROAD read
under 3 ps at FF (run record 026). Then ``sh scripts/signoff_level.sh vlsu_lp``
ran the project's checks and the sign-off command at 8 threads, with
``SIGNOFF_FLAGS=--record``, since this was the level's first run to record.

.. code-block:: text

   pass  floorplan   floorplan check: all passed; utilization 50.2% at the final database, not judged (macros 15.7, scan flops 19.1, other synthesized logic 11.6, taps 0.6, clock tree 0.6, port buffers 0.6, setup repair 0.8, hold buffers 1.2, ECO logic 0.0), die 158.652 x 189.540 um, 30070.9 um2, chains of 935 to 935 flops
   pass  slvt        SLVT share: pass, 588 of 56293 cells SLVT (1.0%), limit 32%; LVT 51257, RVT 4448; fillers, taps and macros not counted
   pass  clock_SS    clock report: SS passed, skew 25.6 ps, insertion 264.4 to 290.0 ps, slew 44.5 ps
   pass  clock_TT    clock report: TT passed, skew 24.4 ps, insertion 198.5 to 222.9 ps, slew 30.7 ps
   pass  clock_FF    clock report: FF passed, skew 24.0 ps, insertion 160.1 to 184.1 ps, slew 26.1 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 935 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/vlsu_lp/pnr/12_final.v
   pass  drop_in     drop-in: pass, die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vlsu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals item for power reads ``39.005 (at most 70)``. The frozen check
against the base's final DEF found 0 changes to ports, pins, pin order,
outline and the layers V7 to M9. The bench passed all 12 runs, gate-level
simulation passed from three random starts and from all ones, coverage was
100% of 679 lines and 305 branches, and 29 of 30 and 20 of 20 mutants were
caught. Equivalence proved 935 outputs and 14,992 registers of the final
netlist equal to the synthesized one, and the rtl check proved that equal to
the revision's RTL. Routing, DRC and LVS passed with no marker. The
equivalence tool, run on its own (``make equivalence-vlsu_lp``, 16 s), also
proved the final netlist equal to the revision's RTL, with ``scan_en`` held
at 0 and the 16 banks compared at their pins.

Timing
------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - ECO revision (record 020)
     - ``vlsu_lp``
   * - Setup, func, SS / TT / FF
     - +83.3 / +225.0 / +263.0
     - +107.8 / +230.9 / +270.2
   * - Hold, func and shift, SS / TT / FF
     - +9.5 / +5.9 / +1.4
     - +9.8 / +5.3 / +3.0
   * - Setup, shift, SS
     - +4,481
     - +4,503
   * - Clock skew / port register skew
     - 21.7 / 11.3
     - 27.2 / 8.6

The worst hold end at FF is now a register path in the range table
(``u_order.g_entry[4].last_q[9]`` to ``u_order.g_group[3].line[8]``), not a bank
input or a port register. The worst setup path at SS runs from the extent
unit to the line generator's walk stage, as in the trial. The gate enables
keep over 370 ps (run record 025).

Hold buffers
------------

``make hold-buffers`` counts the cells of the hold repairs (named ``hold``
and a number) by the class of the ends that each reaches, the first class in
the order of the table.

.. list-table::
   :header-rows: 1

   * - Ends served
     - Base (release)
     - ECO revision (release)
     - ``vlsu_lp``
   * - Bank inputs
     - 1,059
     - 1,060
     - 1,141
   * - Gate enables
     - 0
     - 0
     - 0
   * - Port registers
     - 1,704
     - 1,704
     - 1,121
   * - Other data inputs
     - 11
     - 11
     - 16
   * - Scan inputs
     - 2,320
     - 2,354
     - 2,015
   * - All
     - 5,094
     - 5,129
     - 4,293

Before repair at the tree stage the revision had fewer ends short of hold in
every class than the base: port 2,518, data 2, scan 817 and bank 646, against
2,671, 8, 855 and 779 (run record 025). The last repair put a delay cell in
front of 376 ends that OpenROAD read under the pad, most of them port
registers, and the bank inputs took 81 more buffers than in the ECO revision,
for the gap that the flow now sees.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Workload at TT (mW)
     - ECO revision (record 020)
     - ``vlsu_lp``
   * - All (``power_mw``)
     - 104.23
     - 39.00
   * - Macros, view and 1.5 mW each
     - 95.02
     - 30.68
   * - Clock
     - 2.82
     - 2.43
   * - Sequential
     - 3.16
     - 3.11
   * - Combinational
     - 3.23
     - 2.79
   * - Internal / switching / leakage
     - 74.19 / 3.89 / 2.15
     - 9.43 / 3.43 / 2.15
   * - Energy of the workload (9,244 ns)
     - 963.6 nJ
     - 360.6 nJ

From ``power/instances.tsv``, each bank in its view:

.. list-table::
   :header-rows: 1

   * - Bank (mW)
     - ECO revision
     - ``vlsu_lp``, internal
     - ``vlsu_lp``, all
   * - Load banks 0 to 7
     - 4.436 to 4.440
     - 0.361 to 0.393
     - 0.493 to 0.526
   * - Store banks 0 to 7
     - 4.437 to 4.440
     - 0.187 to 0.215
     - 0.321 to 0.348

Each bank's internal power is its clock pins' edges at the duty that the
workload gives them (run record 026): a load bank at 7.0 to 8.4% reads and
9.8% writes gives 2.15 x 0.17 = 0.36 mW. The 32 gates draw 0.014 mW and their
leaf buffers 0.030 mW.

The drop fell with the power: 0.75% (5.26 mV) on VDD, at a port buffer, and
0.71% (4.96 mV) on VSS, at store bank 0, against 1.75% and 2.18% in the ECO
revision.

Views and the released levels
-----------------------------

``make views VIEW_LEVEL=vlsu_lp`` wrote the revision's views from its final
layout. Its LEF is the same file as the ECO revision's (``cmp``), with 2,087
pins, and each Liberty file has a cell ``vlsu`` with 2,087 pins. Each of the three SPEF files has
59,218 nets. The three views sessions read worst setup +90.3, +238.0 and
+271.4 ps and worst hold +10.4, +5.3 and +2.7 ps at SS, TT and FF, on the
router's own extraction, which reads hold at FF 0.3 ps lower than sign-off
here.

At the same commit we rebuilt the base, ECO one, the ECO revision and the
grade. Their final DEFs equal release 1.2's byte for byte and their GDS files
apart from the header dates.

Not run here: ``make signoff`` over all five levels, which the release run of
1.3 is to be. The bank figures rest on the typical-only view and are
estimates.
