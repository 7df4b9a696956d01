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

![Placed layout](doc/images/placed.png)

The picture shows the placed block: the four bank columns at the bottom, the
crossbar channels between them, and the ordering and control logic above.

The design is **not signed off**. The RTL, the testbench, the protocol
models and the flow to a routed GDS are in place, and the whole sign-off has
run once on the routed block (run record 007). Its timing, clock, routing,
DRC and LVS checks passed there. The static drop and the slew limit failed,
and the fixes for both are in the flow since then.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack >= 0 | +88.3 ps, extracted, both modes | runs/007 (whole sign-off) | da622ed |
| Hold, SS to FF | >= 0 | +4.0 ps (func, FF) | runs/007 | da622ed |
| Scan shift | 100 MHz | setup and hold met at all three corners | runs/007 | da622ed |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% (10% on the banks) | in both modes' constraints; sign-off sdc check passes | CI early sign-off | e947591 |
| Port budgets | sc 810 ps, vi 560, rf 500, l2 625 | from the mean clock arrival; port registers within the clock check's bounds | runs/007 | da622ed |
| Pin edges | sc west, vi north, rf south, l2 east | all 2,083 signal pins on their edge | floorplan check in CI | e947591 |
| Outline | about 1.2:1, taller than wide, 46% | 158.65 x 189.54 um (1.195); 47.9% after placement | floorplan check in CI | e947591 |
| Layers | signals on M1 to M7, power on M8 and M9 | routing check passes with M7 as top signal layer | runs/007 | da622ed |
| SLVT share | at most 32% of cells | 5.8% after placement | runs/002 | 3f3b6d1 |
| Static IR drop | within 3% per rail, 1.5 mW per bank | 3.85% VDD, 7.48% VSS: **missed**, grid widened since | runs/007 | da622ed |
| Slew, capacitance | Liberty and SDC limits | 62 pins over the slew limit: **missed**, repair on routes added since | runs/007 | da622ed |
| DRC, LVS | no marker | pass | runs/007 | da622ed |
| Size | about 50,000 cells | 46,048 cells at synthesis, 16 range table entries | runs/001 | 68cd3f4 |
| Unit-stride load throughput | at most 2.0 cycles per register | 2.00 | workload run of the bench | e947591 |
| Bench, mutants | every run passes; 85% and 70% of mutants | 12 runs pass; mutants pass | CI | e947591 |

## Running it

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's function checks (lock, design, bench and
mutants), then the flow through detailed placement with the floorplan and
scan check, the equivalence of the placed netlist with the RTL, and the early
sign-off of the constraints and taps on the placed DEF.

Other targets: `make synth`, `make place`, `make model` (the protocol models,
outside CI), `make ir-placed`, `make image`, and the layout stages after
placement (`make cts`, `make route`, `make final`, `make signoff`).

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
