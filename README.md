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

**Status.** The release run (run record 017, commit `2f49d0c`) gave SIGNOFF
PASS at all three levels, and every project check passed but one: the final
databases fill 50.0%, 50.9% and 51.2% of the core against the 46 +- 3%
target. That miss stands in `signoff/pending` with its cause (run record
014), so the design is **not signed off**. The release is tagged `v1.0`.

## Targets and results

Figures are from the release run (record 017) unless another run is named.
Where the three revisions differ, the columns give base / ECO one / ECO
revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0 | +83.3 / +83.1 / +83.3 ps (func), extracted | 017 |
| Scalar compare and reduction (C2) | at least 100 ps of slack for ECO one | +443.1 / +372.2 / +332.8 ps at SS | 017 |
| Hold, SS to FF | >= 0 | +1.3 / +1.2 / +1.4 ps (FF, func and shift) | 017 |
| Scan shift | 100 MHz | setup and hold met at all three corners | 017 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% (10% on the banks) | in both modes' constraints; sign-off sdc check passes | 017 |
| Port budgets | sc 810 ps, vi 560, rf 500, l2 625 | from the mean clock arrival; port register skew 11.5 / 11.4 / 11.3 ps | 017 |
| Pin edges | sc west, vi north, rf south, l2 east | all 2,085 signal pins on their edge | 017 (floorplan check) |
| Outline | about 1.2:1, taller than wide, frozen | 158.652 x 189.540 um (30,070.9 um2) at every level; core aspect 1.200 | 017 (floorplan check, goal) |
| Utilization | 46% | 46.0% at the floorplan; final 50.0 / 50.9 / 51.2%: **missed** | 017 (floorplan check) |
| Layers | signals on M1 to M7, power on M8 and M9 | no routed shape above M7 | 017 |
| SLVT share | at most 32% of cells | 0.6% at every level | 017 (SLVT check) |
| Clock tree | skew and insertion at every corner | skew 22.1 / 17.8 / 19.6 ps at SS / TT / FF in the base, insertion up to 283.2 ps, pin slew 29.8 ps at TT; the ECO levels within 1 ps | 017 (clock report) |
| Scan | 16 chains, full scan | 926 to 927 flops in the base, 926 to 943 at the ECO levels, every chain shifted in simulation | 017 (scan shift) |
| Reset | no control output unknown after reset | 9 outputs known, RTL and netlist, four-state, every level | 017 (reset check) |
| ECO moves | at most 2% of instances | 0 moved and 0 removed at both ECO levels | 017 (frozen check) |
| ECO equivalence | each ECO netlist equal to its changed RTL | eqcheck equivalent; sign-off equiv and rtl pass | 017, `make eqcheck-eco1`, `eqcheck-eco2` |
| Static IR drop | within 3% per rail, 1.5 mW per bank | 1.75% VDD, 2.18% VSS at every level | 017 |
| Slew, capacitance | Liberty and SDC limits | electrical check passes | 017 |
| DRC, LVS | no marker | pass at every level | 017 |
| Size | about 50,000 cells | 45,822 cells at synthesis, 56,144 placed (base) | 017 |
| Unit-stride load throughput | at most 2.0 cycles per register | 2.00 | 017 (workload run) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass at every level; 100% lines and branches; 29 / 28 / 28 of 30 and 20 of 20 | 017 |
| Power | estimate, workload activity | 103.84 / 104.24 / 104.23 mW at TT, 95.0 mW of it in the banks | 017 |

The banks have a typical-only timing view, and sign-off counts each at its
view's clock-pin power plus the 1.5 mW of the limits, so every figure on a
bank path, the power and the drop are estimates.

## Running it

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's function checks on the base (lock, design, bench,
mutants and coverage), then the flow through detailed placement with the
floorplan and scan check, the equivalence of the placed netlist with the RTL,
and the early sign-off on the placed DEF. Beside the flow, on cores of its
own, it runs lock, design and bench on each ECO level's patched RTL and the
early sign-off on each ECO level's synthesized netlist. It leaves out the
mutants and coverage of the ECO levels, which the release run covers.

`make signoff` builds every level from a clean checkout to the GDS, ECOs
included, runs the project's checks on each (`make checks LEVEL=...`:
floorplan, outline and chains, SLVT share, clock report at SS, TT and FF,
scan shift through every chain, the four-state reset check) and the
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
  017 release
