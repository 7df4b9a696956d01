# vlsu: vector load-store unit

`vlsu` is the vector load-store unit of an in-order RV64 core with a 512-bit
RVV 1.0 vector unit. It takes unit-stride, strided and segment loads and
stores from vector issue, splits them into 64-byte line requests on a 512-bit
L2 link, and moves bytes between those lines and the register file through
byte-granular align crossbars and two line buffers of eight SRAM banks each.
It also keeps the core's scalar accesses and vector memory ops in program
order where they overlap, with a range table of the vector ops in flight and
a mirror of the scalar store buffer. The block is built in ASAP7 for 800 MHz
at the slow corner, with 16 `fakeregfile_128x64` macros.

<img src="doc/images/units.png" alt="Base, placed cells by unit" width="49%"> <img src="doc/images/units_lp.png" alt="Low-power revision, placed cells by unit" width="49%">

The base revision's final layout of commit `2f49d0c` (left) and the low-power
revision's of commit `9da3bfb` (right), drawn by `make image-units` and
`make image-units-lp` with the cells coloured by unit: 16 banks in four
columns on the south edge, the store channel, buffer control and load channel
between them, L2 on the east, and ordering and control on the north. The
low-power revision's spare cells are the short cyan rows.

Two revisions are delivered. The base (`vlsu`, the frozen RTL with one fix)
ships in the first stepping, and the ECO revision (`vlsu_eco2`, the base with
ECO one and ECO two) in the second. `vlsu_eco1`, the base with ECO one, is
the step between them. ECO one judges the range checks at an extent's end
lines on 16-byte chunks. ECO two adds configuration bit 8, which makes a
scalar store wait for every older vector load, and resets to off.

A 900 MHz speed grade, `vlsu_900`, serves a derivative of the processor. It
is the ECO revision's RTL implemented afresh at 1.111 ns, in the base's
outline with its pins, bank places, power grid and clock plan, so it drops
into the same place in the chip.

A low-power revision, `vlsu_lp`, has the ECO revision's function with a clock
gate in front of each bank clock pin, so that a bank port gets clock edges
only in the cycles in which it reads or writes. It is implemented afresh at
1.25 ns in the base's outline, pins, bank places and power grid, as the grade
is. On the workload it draws 39.1 mW, against the ECO revision's 104.2 mW.
From release 1.4 it carries 616 spare cells in 44 groups, so that a later fix
costs only metal masks. Release 1.3's `vlsu_lp`, without them, builds from its
commit.

`vlsu_lp_eco3` is the low-power revision with ECO three, made in metal only on
those spares. It adds configuration bit 9, which turns off forwarding from the
mirror: while it is 1, a vector load line that hits an older scalar store
waits until the store has left the mirror and then reads the line from the L2.
No cell is added, moved or resized, and only wires and vias of M1 to M7
change.

**Status.** Release 1.4 adds spare cells to the low-power revision and ECO
three on them in metal only (`vlsu_lp_eco3`). Its release run (record 034)
was one `make signoff` of all six levels from a clean checkout with an empty
build folder and `SIGNOFF_FLAGS=--record`, and gave SIGNOFF PASS at `vlsu`,
`vlsu_eco1`, `vlsu_eco2`, `vlsu_900`, `vlsu_lp` and `vlsu_lp_eco3`, with
every project check passing and both low-power levels within their power
goal. It wrote `runs/signoff.csv` unchanged, and its six layouts equal those
of release 1.3 (record 029) and of the two new levels' sign-offs (records
030 and 031). The bank figures rest on a typical-only view and are
estimates.

## Targets and results

Figures of the three revisions are from the release run of 1.1 (record 020)
and equal those of release 1.0 (record 017). Where they differ, the column
gives base / ECO one / ECO revision. The grade's are from the release run of
1.2 (record 022), and those of the low-power revision with its spare cells
and of its ECO three from their sign-off runs (records 030 and 031). A run
named in the last column serves every column unless the row says otherwise.
The release runs of 1.3 and 1.4 (records 029 and 034) signed off the levels
again on the same layouts, and every figure of this table that they measure
came out the same.

| Target | Specification | Base / ECO one / ECO revision | 900 MHz grade | Low-power revision, `vlsu_lp` / `vlsu_lp_eco3` | Run |
|---|---|---|---|---|---|
| Power | estimate, workload activity; the low-power revision at most 70 mW | 103.84 / 104.24 / 104.23 mW at TT, 95.0 mW of it in the banks | 113.5 mW at TT, at 900 MHz | 39.13 mW at TT at both, 30.7 mW of it in the banks | 020, 022, 030, 031 |
| Core clock at SS, 0.63 V, 100 C | 1.25 ns (grade 1.111 ns), setup slack >= 0 | +83.3 / +83.1 / +83.3 ps (func), extracted | +45.7 ps (func), extracted | +108.9 ps (func) at both, extracted | 020, 022, 030, 031 |
| Scalar compare and reduction (C2) | at least 100 ps of slack for ECO one | +443.1 / +372.2 / +332.8 ps at SS | +286.8 ps at SS | +421.9 ps at SS at both, routed, on the flow's extraction | 020, 022, 030, 031 |
| Hold, SS to FF | >= 0 | +1.3 / +1.2 / +1.4 ps (FF, func and shift) | +2.2 ps (FF, func and shift) | +3.0 ps (FF, func and shift) at both | 020, 022, 030, 031 |
| Scan shift | 100 MHz | sign-off: setup and hold met at SS, TT and FF in shift mode, the clock reaching every gated flop | the same | the same, at both | 020, 022, 030, 031, 034 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% (10% on the banks) | in both modes' constraints; sign-off sdc check passes | the same, in the grade's constraints | the ECO revision's constraints; sign-off sdc check passes | 020, 022, 030, 031 |
| Port budgets | sc 810 ps, vi 560, rf 500, l2 625 (grade at the same shares: 722.2, 497.8, 444.5, 555.6) | from the mean clock arrival; port register skew 11.5 / 11.4 / 11.3 ps | from the mean clock arrival; port register skew 10.8 ps | the ECO revision's; port register skew 19.1 ps | 020, 022, 030, 031 |
| Pin edges | sc west, vi north, rf south, l2 east | all 2,085 signal pins on their edge | the base's 2,085 signal pins exactly (drop-in check, frozen check) | the base's 2,085 signal pins exactly (drop-in check, frozen check) | 020, 022 (floorplan check), 030, 031 |
| Outline | about 1.2:1, taller than wide, frozen | 158.652 x 189.540 um (30,070.9 um2) at every level; core aspect 1.200 | the base's die, banks and power grid (drop-in check) | the base's die, banks and power grid (drop-in check) | 020, 022 (floorplan check, goal), 030, 031 |
| Utilization | 46% at the floorplan, 46 +- 3 on the placed database | 46.0% at the floorplan (45.9% with the pool fix); 47.9% placed; final 50.0 / 50.9 / 51.2%, not judged, by class | 48.4% placed; final 50.6%, not judged, by class | 48.6% placed with the spares (48.3% without); final 50.8%, not judged, by class, spare cells 0.2% | 012 and 018 (floorplan), CI and 022 (placed), 020 and 022 (final), 030 |
| Layers | signals on M1 to M7, power on M8 and M9 | no routed shape above M7 | no routed shape above M7; M8 and M9 the base's | no routed shape above M7; M8 and M9 the base's; ECO three changed wires and vias of M1 to M7 only | 020, 022, 030, 031 |
| SLVT share | at most 32% of cells | 0.6% at every level | 1.2% | 1.0% | 020, 022 (SLVT check), 030, 031 |
| Clock tree | skew and insertion at every corner | skew 22.1 / 17.8 / 19.6 ps at SS / TT / FF in the base, insertion up to 283.2 ps, pin slew 29.8 ps at TT; the ECO levels within 1 ps | skew 35.8 / 26.9 / 23.2 ps at SS / TT / FF, insertion up to 293.4 ps, pin slew 28.2 ps at TT | skew 26.2 / 26.9 / 27.0 ps at SS / TT / FF, insertion up to 292.3 ps, pin slew 30.0 ps at TT; every bank pin within the register span | 020, 022 (clock report), 030, 031 |
| Scan | 16 chains, full scan | 926 to 927 flops in the base, 926 to 943 at the ECO levels, every chain shifted in simulation | 16 chains of 935 flops, every chain shifted in simulation | 16 chains of 937 to 938 flops with the spare flops, every chain shifted in simulation | 020, 022 (scan shift), 030, 031 |
| Reset | no control output unknown after reset | 9 outputs known, RTL and netlist, four-state, every level | 9 outputs known, RTL and netlist | 9 outputs known, RTL and netlist | 020, 022 (reset check), 030, 031 |
| ECO moves | at most 2% of instances | 0 moved and 0 removed at both ECO levels | not an ECO: implemented afresh | `vlsu_lp` implemented afresh; ECO three in metal only, 0 cells added, removed, resized or moved | 020, 022 (frozen check), 030, 031 |
| ECO equivalence | each ECO netlist equal to its changed RTL | the equivalence tool proves them equal; sign-off equiv and rtl pass | sign-off equiv and rtl pass against the ECO revision's RTL | the equivalence tool proves each equal to its own RTL; sign-off equiv and rtl pass | 020, 022, `make equivalence-eco1`, `equivalence-eco2`, 030, 031, `make equivalence-vlsu_lp`, `equivalence-vlsu_lp_eco3` |
| Static IR drop | within 3% per rail, 1.5 mW per bank | 1.75% VDD, 2.18% VSS at every level | 1.91% VDD, 2.38% VSS | 0.72% VDD, 0.75% VSS | 020, 022, 030, 031 |
| Slew, capacitance | Liberty and SDC limits | electrical check passes | electrical check passes | electrical check passes | 020, 022, 030, 031 |
| DRC, LVS | no marker | pass at every level | pass | pass | 020, 022, 030, 031 |
| Size | about 50,000 cells | 45,822 cells at synthesis, 56,144 placed (base) | 46,222 cells at synthesis, 57,036 placed | 46,646 / 46,634 cells at synthesis, 57,637 placed, 616 of them spares | 020, 022, 030, 031 |
| Unit-stride load throughput | at most 2.0 cycles per register | 2.00 | 2.00 | 2.00 | 020, 022 (workload run), 030, 031 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass at every level; 100% lines and branches; 29 of 30 and 20 of 20 at every level | 12 runs pass; 100% lines and branches; 29 of 30 and 20 of 20 | 12 runs pass; 100% lines and branches; 29 of 30 and 20 of 20; at `vlsu_lp_eco3` its own bit 9 cases and 30 of 30 mutants of the ECO three logic | 020, 022, 030, 031 |

The workload run is not loads alone: four unit-stride load streams (514
cycles) are followed by mixed random traffic of loads, stores, scalar
accesses and packets (6,881 cycles). The store banks are idle only in the
streams, and over the run each is read in 6.2% and written in 2.4 to 3.7% of
the cycles (record 026). For a stream of equal shares of unit-stride loads and
stores at full rate, the specification works out an estimate of about 54 mW
for the low-power revision, against about 107 mW for the ECO revision.

The banks have a typical-only timing view, and sign-off counts each at its
view's clock-pin power plus the 1.5 mW of the limits, so every figure on a
bank path, the power and the drop are estimates.

## Open items

- Bank enables whose data is unused are not fixed in the low-power revision:
  store line reads of words with no mask byte (2,481 of 3,680 reads, about
  0.7 mW) and load fills of words that no register read takes (2,923 of
  5,816 writes). The specification gives the cost of each fix. The first
  filled the east load column's M6 to 91% and did not route.
- The east load column's M6 tracks are 81 to 82% used at every level.
- ECO three's bench checks the exact f + 3 wait on two directed cases only,
  and its case of a store kept in the mirror across the sequence wrap
  (design review T2) tests one distance.
- One mutant of sign-off's set survives at every level, bit 1 of the store
  line buffer's partial pool count, which the write's wait keeps at or below
  16 (record 029).
- The DRC deck runs on the windows that it draws (61 of 304 in record 029),
  and the bank figures rest on the typical-only view and are estimates.

## Running it

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs in four lanes on cores of their own. The first runs the sign-off
command's function checks on the base (lock, design, bench, mutants and
coverage), which take longest. Beside it, the lanes of ECO one and the ECO
revision run lock, design and bench on that level's patched RTL, and the
fourth lane does so for `vlsu_lp_eco3`, with only the lock and design checks
of the low-power revision and the grade. The low-power revision's RTL is all
in `vlsu_lp_eco3`'s, and the grade's is the ECO revision's, so their benches
run in the release runs only. On the cores that those benches free, CI then
runs the flow through detailed placement with the floorplan and scan check
(which holds the placed design to 46 +- 3% utilization), the equivalence of
the placed netlist with the RTL and the early sign-off on the placed DEF, and
the early sign-off on each other level's synthesized netlist. It leaves out
the mutants and coverage of the other levels, and the benches of the grade and
the low-power revision, which the release runs cover. Timed alone at
release 1.4 it took 14.9 minutes (record 036). The same lanes took 23.3 and
21.9 minutes on a slower day (record 032), so its time follows the
machine's speed, and the function lane's mutants are its longest step.

`make signoff` builds every level from a clean checkout to the GDS, ECOs
included, runs the project's checks on each (`make checks LEVEL=...`:
floorplan, outline and chains with the final fill by class, SLVT share,
clock report at SS, TT and FF, scan shift through every chain, the
four-state reset check, at the ECO levels the supply wiring against the
level below, for the grade and the low-power revisions their die, pins,
banks and grid against the base's, and at `vlsu_lp_eco3` the mutants of the
ECO three logic against its bench) and the
sign-off command on each, then the share of instances each ECO moved, and
ends with one verdict line per level. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. The ECO levels are `make eco1` and `make eco2`: the RTL
patches in `eco/` applied to a copy of the RTL (`make eco-rtl`), the patched
RTL synthesized for the equivalence checks, and a scripted change of the
routed database of the level below (`flow/eco1.tcl`, `flow/eco2.tcl`), with
its route, repair, fill and GDS. The grade is `make vlsu_900`: the ECO
revision's RTL synthesized at 1.111 ns (`constraints/vlsu_900_func.sdc`) and
taken through the base's stage scripts in `build/vlsu_900`, with the base's
pins. The low-power revision is `make vlsu_lp`: the ECO revision's RTL with
`eco/lp.patch` applied, taken through the same stage scripts in
`build/vlsu_lp`, with a last repair on OpenROAD's extraction, and spare
cells placed after global placement (`flow/spares.tcl`). ECO three is
`make vlsu_lp_eco3`: `eco/eco3.patch` on a copy of the low-power revision's
RTL and `eco/eco3_bench.patch` on a copy of the bench, and one stage
(`flow/eco3.tcl`) that wires the change into spare cells of `vlsu_lp`'s
routed database and routes it. `make spares LEVEL=vlsu_lp_eco3` lists the
spares by kind and region, used and left, and `make equivalence-vlsu_lp_eco3`
proves the final netlist equal to the patched RTL.
`make path-classes CLASS_LEVEL=vlsu_900 CLASS_STAGE=6_detail_place` (or
`vlsu_lp`, or `CLASS_LEVEL=vlsu_lp_eco3 CLASS_STAGE=final`) reports the worst paths by class, the bank gate enables among
them, `make hold-buffers LEVEL=...` counts the hold buffers by the ends they
serve, and `sh scripts/bank_use.sh build/vlsu_lp/design.json` tables how
often each bank port is enabled in the workload run. `make views VIEW_LEVEL=vlsu` (or
`vlsu_eco2`, `vlsu_900`, `vlsu_lp`, `vlsu_lp_eco3`) writes a revision's hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF at each corner, SDC of each mode) into `build/views/`,
as the integration notes describe. Other targets: `make synth`, `make place`,
`make model` (the protocol models, outside CI), `make image-units`, and the
layout stages.

## What it needs

- The `signoff` command, which is this project's sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  their versions and the step each runs, listed in [tools/README.rst](tools/README.rst).
- OpenROAD and OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`), Yosys,
  Verilator, KLayout, and Debian's `rumur` for the protocol models.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocking and revisions
- [Interface specification](doc/interface.rst)
- [Unit contract](doc/units.rst)
- [Integration notes](doc/integration.rst), with the hand-off views
- [Design review](doc/design_review.rst)
- Run records in [runs/](runs/): 014 hold repair, 015 ECO one, 016 ECO two,
  017 release 1.0, 018 utilization by class, 019 the ECO revision's views,
  020 release 1.1, 021 the grade's trial, 022 the grade's sign-off and
  release 1.2, 023 the grade's views, 024 CI, 025 the low-power revision's
  trial, 026 its first sign-off with the cause of the hold gap and the bank
  use, 027 its sign-off, 028 CI, 029 release 1.3, all five levels in one
  run, 030 the low-power revision with spare cells, 031 ECO three in metal
  only, 032 CI, 034 release 1.4, all six levels in one run, 035 scan shift
  timing with the flops' scan enables held, 036 CI

## Releases

A release is the commit named below. Its release run was made at the commit
given beside it, and the commits between the two change only documents, run
records and, for 1.0, one bench case. Release 1.2's run was made at the tip
of its branch, whose build inputs equal those of its commit.

| Release | Commit | Release run | Contents |
|---|---|---|---|
| 1.0 | `5ea670b` | 017, at `2f49d0c` | The base, ECO one and the ECO revision, signed off at every level, with the final fill listed open |
| 1.1 | `35fbb27` | 020, at `e9d2cd6` | The final fill measured by class, with the utilization target held at the floorplan and the placed database; M8 and M9 held in the ECO levels' frozen tables, and their supply wiring compared with the level below; the ECO revision's hand-off views on its release layout (019); CI in lanes on cores of their own |
| 1.2 | `1484f25` | 022, at `dc0cc11`, limited to `vlsu_900` | The 900 MHz grade `vlsu_900`, with its constraints, the base's pins taken exactly, a hold pad of 5 ps in its last repair, its checks, views and CI lane; the base, ECO one and the ECO revision unchanged |
| 1.3 | `15f56a5` | 029, at `ffdb44c`, all five levels | The low-power revision `vlsu_lp` with gated bank clocks (39.0 mW against 104.2), its last repair on OpenROAD's extraction, checks, views and CI lane; `make signoff` over all five levels; the equivalence tool's targets; the four released levels unchanged |
| 1.4 | `2db772f` | 034, at `6397789`, all six levels | 616 spare cells in 44 groups in `vlsu_lp`, and the tree stage's leaf for its gated bank pins; ECO three in metal only on those spares as `vlsu_lp_eco3`, with its bench cases, its mutant check and frozen table; `make signoff` over all six levels, `make spares` and the ECO layer check; the interface specification's seventeen gaps closed; the released levels unchanged |

