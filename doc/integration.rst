Vector load-store unit: integration notes
=========================================

One ``vlsu`` sits beside each in-order RV64 core, eight per chip. It connects
to the core's vector issue on its north edge, the vector register file on its
south edge, the L2 on its east edge and the scalar pipe on its west edge. It
is delivered in two revisions, the frozen base for the first stepping and the
ECO revision for the second, each with the views listed at the end. The ECO
revision keeps the pins and outline of the base. It checks overlap at 16-byte
granularity and adds configuration bit 8, which makes scalar stores wait for
older vector loads in flight. The behaviour at the ports is specified in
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
* The core sends every older scalar store to the mirror before it dispatches
  a younger vector op or packet, and dispatches a vector store only after
  every older scalar access has had a verdict that is not a stall.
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
  performs requests to one line in the order it received them, and it raises
  ``l2_idle`` when it owes this port no response.
* ``rst_n`` is shared with the scalar pipe, its store buffer and the vector
  unit, which drop whatever they had outstanding with the block. The L2 does
  not take this reset.

Configuration bit 8
-------------------

Bit 8 of the configuration payload (``store_waits_for_loads``) makes every
scalar store wait for all older vector loads in flight. Only the ECO revision
has it, and the base ignores it. It is pending the customer's safety-case
approval. The bit resets to 0 and is set only by a configuration packet, and
while it is 0 the ECO revision behaves exactly as the base with ECO one. Every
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
     - 129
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
pattern generator must follow each chain's length. The chain lengths are
planned at about 625 flops and are measured after stitching. ``scan_en`` must
be 0 in function.

Power
-----

The supply pins are on the M8 and M9 mesh. The block's limit is 3% static IR
drop per rail, checked with its supply fed at points under a bump array of 50
um pitch per rail. Any drop in the chip's grid before those points adds to the
block's own, and the chip's budget must allow for it. Each macro is taken as
1.5 mW.

Hand-off views
--------------

The Makefile will build these views for each revision from a clean checkout.
Figures in the views that rest on the macros' paths are estimates, because
the kit characterizes the macro at the typical corner only.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The routed block merged with the standard cells and the macros
   * - LEF
     - Outline, pins with their layers, routing obstructions on M1 to M7 and
       the supply pins on M8 and M9
   * - Liberty
     - Timing of every port in function mode at the SS and FF corners
   * - Netlist
     - The routed gate-level Verilog, with scan chains and clock tree
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - The block's constraints, one set for function and one for scan shift
