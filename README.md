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

![Placed cells by unit](doc/images/units.png)

The base revision's final layout of commit `2f49d0c`, drawn by
`make image-units` with the cells coloured by unit: 16 banks in four columns
on the south edge, the store channel, buffer control and load channel between
them, L2 on the east, and ordering and control on the north.

Two revisions are delivered. The base (`vlsu`, the frozen RTL with one fix)
ships in the first stepping, and the ECO revision (`vlsu_eco2`, the base with
ECO one and ECO two) in the second. `vlsu_eco1`, the base with ECO one, is
the step between them. ECO one judges the range checks at an extent's end
lines on 16-byte chunks. ECO two adds configuration bit 8, which makes a
scalar store wait for every older vector load, and resets to off.

**Status.** Release 1.1 is signed off. Its release run (run record 020,
commit `e9d2cd6`, from an empty build folder) gave SIGNOFF PASS at all three
levels with the record check passing, and every project check passed. The
layouts are exactly those of release 1.0. The bank figures rest on a
typical-only view and are estimates.

## Targets and results

Figures are from the release run of 1.1 (record 020) unless another run is
named. They equal those of release 1.0 (record 017).
Where the three revisions differ, the columns give base / ECO one / ECO
revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0 | +83.3 / +83.1 / +83.3 ps (func), extracted | 020 |
| Scalar compare and reduction (C2) | at least 100 ps of slack for ECO one | +443.1 / +372.2 / +332.8 ps at SS | 020 |
| Hold, SS to FF | >= 0 | +1.3 / +1.2 / +1.4 ps (FF, func and shift) | 020 |
| Scan shift | 100 MHz | setup and hold met at all three corners | 020 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% (10% on the banks) | in both modes' constraints; sign-off sdc check passes | 020 |
| Port budgets | sc 810 ps, vi 560, rf 500, l2 625 | from the mean clock arrival; port register skew 11.5 / 11.4 / 11.3 ps | 020 |
| Pin edges | sc west, vi north, rf south, l2 east | all 2,085 signal pins on their edge | 020 (floorplan check) |
| Outline | about 1.2:1, taller than wide, frozen | 158.652 x 189.540 um (30,070.9 um2) at every level; core aspect 1.200 | 020 (floorplan check, goal) |
| Utilization | 46% at the floorplan, 46 +- 3 on the placed database | 46.0% at the floorplan (45.9% with the pool fix); 47.9% placed; final 50.0 / 50.9 / 51.2%, not judged, by class | 012 and 018 (floorplan), CI (placed), 020 (final) |
| Layers | signals on M1 to M7, power on M8 and M9 | no routed shape above M7 | 020 |
| SLVT share | at most 32% of cells | 0.6% at every level | 020 (SLVT check) |
| Clock tree | skew and insertion at every corner | skew 22.1 / 17.8 / 19.6 ps at SS / TT / FF in the base, insertion up to 283.2 ps, pin slew 29.8 ps at TT; the ECO levels within 1 ps | 020 (clock report) |
| Scan | 16 chains, full scan | 926 to 927 flops in the base, 926 to 943 at the ECO levels, every chain shifted in simulation | 020 (scan shift) |
| Reset | no control output unknown after reset | 9 outputs known, RTL and netlist, four-state, every level | 020 (reset check) |
| ECO moves | at most 2% of instances | 0 moved and 0 removed at both ECO levels | 020 (frozen check) |
| ECO equivalence | each ECO netlist equal to its changed RTL | eqcheck equivalent; sign-off equiv and rtl pass | 020, `make eqcheck-eco1`, `eqcheck-eco2` |
| Static IR drop | within 3% per rail, 1.5 mW per bank | 1.75% VDD, 2.18% VSS at every level | 020 |
| Slew, capacitance | Liberty and SDC limits | electrical check passes | 020 |
| DRC, LVS | no marker | pass at every level | 020 |
| Size | about 50,000 cells | 45,822 cells at synthesis, 56,144 placed (base) | 020 |
| Unit-stride load throughput | at most 2.0 cycles per register | 2.00 | 020 (workload run) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass at every level; 100% lines and branches; 29 of 30 and 20 of 20 at every level | 020 |
| Power | estimate, workload activity | 103.84 / 104.24 / 104.23 mW at TT, 95.0 mW of it in the banks | 020 |

The banks have a typical-only timing view, and sign-off counts each at its
view's clock-pin power plus the 1.5 mW of the limits, so every figure on a
bank path, the power and the drop are estimates.

## Running it

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs in three lanes on cores of their own. The first runs the sign-off
command's function checks on the base (lock, design, bench, mutants and
coverage), which take longest. Beside it, each ECO level's lane runs lock,
design and bench on that level's patched RTL. On the cores that those
benches free, CI then runs the flow through detailed placement with the
floorplan and scan check (which holds the placed design to 46 +- 3%
utilization), the equivalence of the placed netlist with the RTL and the
early sign-off on the placed DEF, and the early sign-off on each ECO level's
synthesized netlist. It leaves out the mutants and coverage of the ECO
levels, which the release run covers.

`make signoff` builds every level from a clean checkout to the GDS, ECOs
included, runs the project's checks on each (`make checks LEVEL=...`:
floorplan, outline and chains with the final fill by class, SLVT share,
clock report at SS, TT and FF, scan shift through every chain, the
four-state reset check, and at the ECO levels the supply wiring against the
level below) and the
sign-off command on each, then the share of instances each ECO moved, and
ends with one verdict line per level. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. The ECO levels are `make eco1` and `make eco2`: the RTL
patches in `eco/` applied to a copy of the RTL (`make eco-rtl`), the patched
RTL synthesized for the equivalence checks, and a scripted change of the
routed database of the level below (`flow/eco1.tcl`, `flow/eco2.tcl`), with
its route, repair, fill and GDS. `make views VIEW_LEVEL=vlsu` (or
`vlsu_eco2`) writes a revision's hand-off views (GDS, LEF, Liberty at SS, TT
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
  020 release 1.1, 024 CI

## Releases

A release is the commit named below. Its release run was made at the commit
given beside it, and the commits between the two change only documents, run
records and, for 1.0, one bench case.

| Release | Commit | Release run | Contents |
|---|---|---|---|
| 1.0 | `5ea670b` | 017, at `2f49d0c` | The base, ECO one and the ECO revision, signed off at every level, with the final fill listed open |
| 1.1 | `35fbb27` | 020, at `e9d2cd6` | The final fill measured by class, with the utilization target held at the floorplan and the placed database; M8 and M9 held in the ECO levels' frozen tables, and their supply wiring compared with the level below; the ECO revision's hand-off views on its release layout (019); CI in lanes on cores of their own |
