Vector load-store unit: integration notes
=========================================

One ``vlsu`` sits beside each in-order RV64 core, eight per chip. It connects
to the core's vector issue on its north edge, the vector register file on its
south edge, the L2 on its east edge and the scalar pipe on its west edge. It
is delivered in two revisions, the frozen base for the first stepping and the
ECO revision for the second, each with the views listed at the end. The ECO
revision keeps the pins and outline of the base. It checks overlap at the
two end lines of a vector op's extent at 16-byte granularity, and it adds
configuration bit 8, which makes scalar stores wait for older vector loads in
flight. The behaviour at the ports is specified in
*Vector load-store unit: interface specification*, and the floorplan and
clocking in *Vector load-store unit: specification*.

What the core and the L2 must guarantee
---------------------------------------

The block's ordering and data are correct only while these rules hold. The
block does not check them.

* Vector issue gives every vector memory op and every configuration packet a
  7-bit sequence number, consecutive and in program order.
* The core never dispatches a sequence number 64 or more ahead of its oldest
  op or packet not yet completed, so at most 63 are outstanding.
* Every scalar access carries ``vseq``, the sequence number that the next
  vector op or packet after it in program order will take.
* The scalar pipe presents a check only while at most 63 ops and packets
  older than the access are incomplete.
* The core never dispatches an op or packet whose sequence number is 64 or
  more ahead of the ``vseq`` of a scalar access that has not yet had a
  verdict that is not a stall, and presents an access again after it has
  passed only within the same bound. Otherwise the check can be taken for
  one ahead of the block's range table and stall on every try, and the core
  deadlocks once a vector store waits for its verdict. The base needs this
  rule as much as the ECO revision.
* The core sends every older scalar store to the mirror before, or in the
  same cycle as, it dispatches a younger vector op or packet, and dispatches
  a vector store only after every older scalar access has had a verdict that
  is not a stall, at the earliest in the cycle of the last such verdict.
* The scalar store buffer frees an entry only once its store is visible to
  any later L2 read, and frees entries that write a common byte in the order
  it allocated them.
* Scalar accesses are naturally aligned and at most 8 bytes long.
* Vector elements are aligned to their width, which vector issue checks
  before it sends the op.
* Masks are applied outside the block. The vector unit merges load results
  under v0 itself, and the register file clears ``rf_rsp_be`` for the bytes
  of masked-off store elements.
* The L2 link answers every request, a write with an acknowledgement. It
  performs requests to one line in the order it received them. It
  acknowledges a write only once every later access of the core, scalar ones
  included, sees it, and it raises ``l2_idle`` when it owes this port no
  response, never while it owes one. A late rise only delays the block after
  a reset.
* ``rst_n`` is shared with the scalar pipe, its store buffer and the vector
  unit, with its register file, which drop whatever they had outstanding
  with the block, so no ``rf_rsp_valid`` answers a request from before the
  reset. The L2 does not take this reset.

Configuration bit 8
-------------------

Bit 8 of the configuration payload (``store_waits_for_loads``) makes every
scalar store wait for all older vector loads in flight. Only the ECO revision
has it, and the base ignores it. It is pending the customer's safety-case
approval. The bit resets to 0 and is set only by a configuration packet. An
access for which the bit in force is 0, and every access while no packet since
reset has set it, is judged by the ECO revision exactly as by the base with
ECO one. Clearing the bit does not change the verdict of stores placed in
program order between the packet that set it and the one that cleared it. Every
packet writes the whole payload, so a packet that sets bit 8 must carry the
wanted L2 request limit in bits 6:0 as well.

Pins
----

Every port is registered inside the block, so the chip sees no combinational
path from an input to an output. The outside delays below are the chip's
share of the 1.25 ns cycle, and the block meets its own side of each port
within the rest. The pin counts follow from the port widths.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 10 24

   * - Pins
     - Edge and position
     - Layers
     - Count
     - Outside delay (ps)
   * - ``sc_``
     - West, above y 134 um
     - M4, M6
     - 181
     - 810
   * - ``vi_``
     - North, above the command queue
     - M5, M7
     - 131
     - 560
   * - ``clk``, ``rst_n``, ``scan_*``
     - North
     - M5, M7
     - 35
     - 625 (``rst_n``, ``scan_*``)
   * - ``rf_`` writes
     - South, under the load channel
     - M5, M7
     - 296
     - 500
   * - ``rf_`` reads and responses
     - South, under the store channel
     - M5, M7
     - 297
     - 500
   * - ``l2_``
     - East
     - M4, M6
     - 1,145
     - 625

The block is signed off with every pin, the clock included, driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Signals route on M1 to M7 inside
the block, and M8 and M9 carry its supply. The planned outline is 155 by 187
um. It is frozen at RTL freeze, and the measured figure is entered in the
specification.

Clock and reset
---------------

``clk`` is the only clock, at 800 MHz in function and 100 MHz in scan shift.
The block builds its own tree from the ``clk`` pin, including the leaves of
the macro clock pins, and the insertion delay appears in its timing view.

``rst_n`` is active low and synchronous to ``clk``, and it is timed as an
ordinary input. It passes through two register stages inside the block. The
cycles between ``rst_n`` and the handshake outputs are given in the interface
specification. Because the L2 is not reset with the block, the block discards
L2 responses after a reset until ``l2_idle`` is high, and only then sends its
first request.

Scan
----

Every flop is a scan flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` high during shift. Shift runs at 100 MHz,
with half the period allowed outside the block on every pin. The scan flops
have inverted outputs, so a chain inverts its data once per flop, and the
pattern generator must follow each chain's length. In the base the chains
hold about 926 flops each and at most 927 (run record 012). Each ECO adds its
new flops to the chains nearest them, so the chain lengths of the ECO
revision will be those of its own run record. A chain that gains an odd
number of flops also flips its ``scan_out`` inversion relative to the base,
and the patterns of the base can't be reused for it unchanged. ``scan_en``
must be 0 in function.

Power
-----

The supply pins are on the M8 and M9 mesh. The block's limit is 3% static IR
drop per rail, checked with its supply fed at points under a bump array of 50
um pitch per rail. Any drop in the chip's grid before those points adds to the
block's own, and the chip's budget must allow for it. Each macro is taken as
1.5 mW.

Hand-off views
--------------

Each revision is handed over as one folder of views, built from its final
database by ``make views VIEW_LEVEL=vlsu`` for the base and ``make views
VIEW_LEVEL=vlsu_eco2`` for the ECO revision, into ``build/views/`` under the
revision's name. Both revisions have the cell name ``vlsu``, the same file
names, pins and outline, so the top takes the second stepping's block by
pointing at the other folder. The views of the base were built and read
back on a layout from before the release (run record 013). Those of the ECO
revision were built on its release layout and read back in run record 019,
which also read back in part the base's views of the release layout. The two
revisions' LEF files are the same bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 30 24

   * - View
     - File
     - Revision
     - Use at the top
     - Resting on the typical bank view
   * - GDS
     - ``vlsu.gds``
     - Each, a copy of its final GDS
     - Merged into the chip's layout. The top cell is ``vlsu``
     - The 16 banks are empty cells named ``fakeregfile_128x64``, because
       the kit ships no layout for the macro
   * - Netlist
     - ``vlsu.v``
     - Each, its final netlist
     - Flat timing and gate-level simulation, with scan chains and clock
       tree, and without taps and fillers
     - The banks are instances of the macro, timed by its typical view
   * - LEF
     - ``vlsu.lef``
     - Each
     - Placement and routing. Outline of 158.652 by 189.54 um, the 2,085
       signal pins on M4 to M7, ``VDD`` and ``VSS`` as the M9 straps, and
       every layer that the block uses obstructed over the whole outline
     - Nothing
   * - Liberty
     - ``vlsu_SS.lib``, ``vlsu_TT.lib``, ``vlsu_FF.lib``
     - Each
     - Timing of the top with the block as one cell, in function mode
     - No port arc. The minimum period of ``clk`` would, if a bank path
       set it
   * - SPEF
     - ``vlsu_SS.spef``, ``vlsu_TT.spef``, ``vlsu_FF.spef``
     - Each
     - Flat timing, read with ``-path`` for the block's instance
     - Nothing, but flat timing reads the banks' pin loads from their
       typical view
   * - SDC
     - ``sdc/vlsu_func.sdc``, ``sdc/vlsu_shift.sdc`` and the
       ``sdc/vlsu_common.sdc`` that both read
     - The same for both, and ``sdc/vlsu_900_func.sdc`` beside them in the
       grade's folder
     - The block's own timing in each mode, with its netlist and SPEF, and
       the budgets that the top meets at the block's pins
     - The 10% derate on the banks is set here

The three timing models are written in a session each, with one corner loaded,
from the function constraints without the ``BUFx4_ASAP7_75t_R`` drivers at the
pins, so that every arc starts at the block's own pin and the top's own driver
adds to it once. An output arc counts from the ``clk`` pin and so includes the
block's clock insertion, which the ``clk`` pin also gives as its own clock
tree arcs (245 to 280 ps for a rising edge at SS with a sharp input slew in
the ECO revision, run record 019). The arcs carry none of the block's
derates. The late clock-to-output of ``l2_req_valid`` at SS is 550.8 ps in
the ECO revision's model against 578.2 ps in the block's own timing, which is
the same path at 1.05 times. The top therefore derates the block like any
cell, by 5% early and late. The minimum period of ``clk`` is taken from the
block's own worst register-to-register slack and so does include its
derates and uncertainty (1,177 ps at SS in the ECO revision, from 72.9 ps of
slack at 1.25 ns). At TT and FF an input path has less slack than any
register path, and the model's period does not count it (run record 023).
Every output has a clock-to-output arc, and every input a setup and a hold
arc except ``clk``, ``scan_en``, which function mode holds at 0, and the
input bits that the block does not read. These are ``sc_chk_addr[5:0]``,
``sc_chk_size`` and ``sc_sb_alloc_addr[2:0]`` in the base. The ECO revision
reads ``sc_chk_addr[5:4]``, so it has arcs on those two bits as well. No
model is written for scan shift. Shift is timed flat, with the netlist, the
SPEF and the shift constraints. With the kit's clock gate cell, a case
analysis of 1 on ``scan_en`` stops the clock at every gate, so hold the
flops' SE pins at 1 instead, as the flow's shift repair does.

The kit has one set of extraction rules, which the flow and sign-off use at
every corner, so the three SPEF files hold the same extraction (61,363 nets,
98.02 pF in all in the ECO revision). The corners differ only in the cell
libraries that the top reads beside them. The nets that have a driver and no
load, spare carry outputs of full adders (54 in the ECO revision), have no
entry.

The function and shift constraints source the common file from their own
folder, and sign-off's SDC helper by its installed path. The helper counts
each port budget from the block's mean clock arrival, so a session that times
the routed block sets the Tcl variable ``clock_tree_built`` to 1 before it
reads them, as the flow does. Otherwise the budgets count from an ideal clock
edge.

The bank macros are characterized at the typical corner only, and sign-off
derates their arcs by 10%, so every figure of a path that starts or ends at a
bank is an estimate. Every bank pin is registered inside the block. No input
port reaches a bank and no bank reaches an output port through logic, so the
port arcs of the models are true slow, typical and fast figures, and the
bank paths stay inside the block, where its own sign-off judges them. At SS
the ECO revision's worst internal path, which sets the minimum period, runs
from a register of the extent unit to one of the line generator and through
no bank.

The 900 MHz grade
~~~~~~~~~~~~~~~~~

The grade ``vlsu_900`` is handed over in the same way, by ``make views
VIEW_LEVEL=vlsu_900`` into ``build/views/vlsu_900``. It has the cell name,
file names, pins and outline of the two revisions, and its LEF is the same
file, so the top places and routes it as either revision. Its folder has
a fourth SDC file, ``vlsu_900_func.sdc``, which sets the grade's period of
1.111 ns and port budgets and then sources ``vlsu_func.sdc`` from its own
folder. The top times the grade in function mode with that file. Its shift
constraints are the base's. The budgets are given in *Vector load-store
unit: specification*, section "900 MHz grade". The grade's function file
passes its period and budgets to the base's in the Tcl variable
``vlsu_grade`` and unsets it once they are read, so a later read of the
base's ``vlsu_func.sdc`` in the same session keeps the base's values.

The grade's views were read back in run record 023 beside those of the ECO
revision, whose figures are those of run record 019.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision
     - Grade
   * - Minimum period of ``clk`` at SS, TT and FF (ps)
     - 1,177.1, 838.9, 659.4
     - 1,073.7, 773.4, 609.9
   * - ``clk`` to ``l2_req_valid`` at SS, late and early, falling (ps)
     - 550.8, 456.3
     - 586.0, 420.7
   * - Clock tree arcs of ``clk`` at SS, rising, at zero slew (ps)
     - 245.3 to 279.7
     - 240.6 to 287.8
   * - SPEF nets and total capacitance
     - 61,363, 98.02 pF
     - 59,965, 92.64 pF
   * - Netlist instances (cells and banks)
     - 58,435
     - 57,052

The grade's models have the same pins and the same set of arcs as the ECO
revision's, and they carry no derate either. The minimum period at SS leaves
37.3 ps of the 1.111 ns period. The faster
cells shorten the period and the early arcs, but the late arc to
``l2_req_valid`` is 35 ps longer than the ECO revision's, because its path
and clock branch differ in the grade's layout. The top must therefore use
the grade's own models rather than scale the ECO revision's.

The low-power revision
----------------------

The low-power revision ``vlsu_lp`` is handed over by ``make views
VIEW_LEVEL=vlsu_lp`` into ``build/views/vlsu_lp``. It has the ECO revision's
function, ports, latencies and constraints, and its LEF is the same file as
the ECO revision's, with the same 2,085 signal pins, so the top places and routes it
as either revision. Only the bank clocks inside it differ. Each bank clock pin
has a clock gate of its own, enabled in the cycles in which that port reads or
writes, so the top sees the same clock pin and the same arcs. The views of this
revision were written on its final layout (run record 027), and the top must
use its own models, since its tree and repairs differ from the ECO revision's.

Its workload power is 39.0 mW against the ECO revision's 104.2 mW, and its
static drop 0.75% on VDD and 0.71% on VSS against 1.75% and 2.18% (run record
027), which leaves the chip's grid more of the 3% limit at this block's
place. Both rest on the typical-only bank view and are estimates.

From release 1.4 the low-power revision carries 616 spare cells in 44 groups
(see Spare cells in the specification). They change neither its pins nor its
arcs, and each spare flop sits on a scan chain, so the chains are 937 and 938
flops long instead of 935. The top needs nothing new for them.

``vlsu_lp_eco3`` is the low-power revision with ECO three, made in metal only
on those spares, and ``make views VIEW_LEVEL=vlsu_lp_eco3`` writes its views.
Its cells, their places, its pins, outline, clock tree and the layers above
M7 are those of ``vlsu_lp`` (sign-off's frozen check, run record 031), and so
are its constraints. Built from the two final layouts of run records 030 and
031, its LEF is the same file as ``vlsu_lp``'s, and its SPEF files have 14
more nets, those of the change. Its Liberty files differ from ``vlsu_lp``'s
in some tables' load indices and in arc values, so the top takes this
revision's own models. The core sets configuration bit 9 by packet to turn off
forwarding from the mirror, for instance if a fault is found in it. A vector
load line that hits an older scalar store then waits until the core frees
that store's entry, so the core's store buffer must keep draining while
vector loads wait on it, as it already must for vector store lines. With bit
9 at 0, which is its value after reset, the revision behaves exactly as
``vlsu_lp``.
