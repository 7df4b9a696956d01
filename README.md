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

The final layout of commit `60c931f`, drawn by `make image-units` with the
cells coloured by unit: 16 banks in four columns on the south edge, the store
channel, buffer control and load channel between them, L2 on the east, and
ordering and control on the north.

The design is **not signed off**. The RTL is frozen at commit `f0c170e` and
the outline at 158.652 by 189.540 um (30,070.9 um2). The whole sign-off of
the frozen RTL, rebuilt by `make signoff` from a clean checkout, passed every
check of the sign-off command (run record 012). One of the project's own
checks misses: the final database fills 50.7% of the core against the 46%
target, because the clock tree and 9,458 hold buffers come after the
floorplan. That item stands in `signoff/pending`.

## Targets and results

Figures are from the whole sign-off and the project's checks of run record
012 (commit `60c931f`, RTL of `f0c170e`), unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0 | +113.1 ps (func), +4.51 ns (shift), extracted | 012 |
| Hold, SS to FF | >= 0 | +6.2 ps (FF, func and shift) | 012 |
| Scan shift | 100 MHz | setup and hold met at all three corners | 012 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% (10% on the banks) | in both modes' constraints; sign-off sdc check passes | CI early sign-off |
| Port budgets | sc 810 ps, vi 560, rf 500, l2 625 | from the mean clock arrival; port register skew 11.3 ps | 012 |
| Pin edges | sc west, vi north, rf south, l2 east | all 2,085 signal pins on their edge | 012 (floorplan check) |
| Outline | about 1.2:1, taller than wide | 158.652 x 189.540 um, frozen; core aspect 1.200 | 012 (floorplan check) |
| Utilization | 46% | 46.0% at the floorplan, 48.0% after placement, **50.7% final: missed** | 012 (floorplan check) |
| Layers | signals on M1 to M7, power on M8 and M9 | no routed shape above M7; routing check passes | 012 |
| SLVT share | at most 32% of cells | 0.7% (433 of 60,928) | 012 (SLVT check) |
| Clock tree | skew and insertion at every corner | skew 23.3 / 17.6 / 18.3 ps, insertion up to 300.0 / 224.1 / 183.7 ps (SS / TT / FF), pin slew 29.3 ps at TT | 012 (clock report) |
| Scan | 16 chains, full scan | 16 chains of 926 to 927 flops, each shifted in simulation | 012 (scan shift) |
| Reset | no control output unknown after reset | 9 outputs known, RTL and netlist, four-state | 012 (reset check) |
| Static IR drop | within 3% per rail, 1.5 mW per bank | 1.75% VDD, 2.18% VSS at the bumps' feed points | 012 |
| Slew, capacitance | Liberty and SDC limits | electrical check passes | 012 |
| DRC, LVS | no marker | pass | 012 |
| Size | about 50,000 cells | 45,917 logic cells at synthesis, 60,928 after routing | 012 |
| Unit-stride load throughput | at most 2.0 cycles per register | 2.00 | 012 (workload run) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; 100% lines and branches; 29 of 30 and 19 of 20 | 012 |
| Power | estimate, workload activity | 103.8 mW at TT, 95.0 mW of it in the banks | 012 |

The banks have a typical-only timing view and an estimated 1.5 mW each, so
every figure on a bank path, the power and the drop are estimates.

## Running it

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's function checks (lock, design, bench, mutants and
coverage), then the flow through detailed placement with the floorplan and
scan check, the equivalence of the placed netlist with the RTL, and the early
sign-off of the constraints and taps on the placed DEF.

`make signoff` builds everything from a clean checkout to the GDS, runs the
project's own checks (`make checks`: floorplan, outline and chains, SLVT
share, clock report at SS, TT and FF, scan shift through every chain, and
the four-state reset check), and then the whole sign-off, whose verdict is
the last line. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. Other targets: `make synth`, `make place`, `make model`
(the protocol models, outside CI), `make ir-placed`, `make image`,
`make image-routed`, `make image-units`, and the layout stages (`make cts`,
`make route`, `make final`, `make gds`). `make views VIEW_LEVEL=vlsu` (or
`vlsu_eco2`) writes a revision's hand-off views from its final database into
`build/views/`, as the integration notes describe.

## What it needs

- The `signoff` command, which is this project's sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  their versions and the step each runs, listed in [tools/README.rst](tools/README.rst).
- OpenROAD and OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`), Yosys,
  Verilator, KLayout, and Debian's `rumur` for the protocol models.

## Documents

- [Specification](doc/spec.rst), with the floorplan and clocking
- [Interface specification](doc/interface.rst)
- [Unit contract](doc/units.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- Run records in [runs/](runs/)
