Hand-off views of the base revision
===================================

``make views VIEW_LEVEL=vlsu CORES=12-14 THREADS=3`` ran at commit
``96528fd`` on the base's final database in ``build/pnr`` (``12_final.odb``,
``.gds`` and ``.v``), whose final stage had the same scripts and constraints
as that commit. It took 39 s on three cores: one layout session for each of
SS, TT and FF, and copies of the GDS, the netlist and the three SDC files.
The worst slacks that each session printed, with the function constraints
less the pin drivers and the SPEF it had just written:

.. code-block:: text

   SS: worst slack max 107.9
   SS: worst slack min 24.1
   TT: worst slack max 213.3
   TT: worst slack min 13.7
   FF: worst slack max 266.9
   FF: worst slack min 8.3

.. list-table::
   :header-rows: 1

   * - File in ``build/views/vlsu``
     - Bytes
   * - ``vlsu.gds`` (same bytes as ``12_final.gds``)
     - 111,804,450
   * - ``vlsu.v`` (same bytes as ``12_final.v``)
     - 8,048,227
   * - ``vlsu.lef``
     - 338,892
   * - ``vlsu_SS.lib``, ``vlsu_TT.lib``, ``vlsu_FF.lib``
     - 5,481,445, 5,597,967, 5,531,514
   * - ``vlsu_SS.spef``, ``vlsu_TT.spef``, ``vlsu_FF.spef``
     - 86,585,097, 86,585,153, 86,585,151
   * - ``sdc/vlsu_common.sdc``, ``vlsu_func.sdc``, ``vlsu_shift.sdc``
     - 842, 2,207, 764

The first abstract was written with the default bloat factor. It came to
2.6 MB, with 54,500 obstruction shapes (17,900 of them on M2 to M7) that left
gaps between the block's own wires, so the script now blocks every used layer over the whole
outline (``-bloat_occupied_layers``, as the stock flow does).

Reading the views back
----------------------

The LEF was read in openroad with the kit's LEFs and compared, pin by pin,
with the pins of ``12_final.def``:

.. code-block:: tcl

   read_lef build/views/vlsu/vlsu.lef    ;# after the technology, cell and bank LEFs
   set master [[ord::get_db] findMaster vlsu]
   # count the pins by use, direction and layer, then read_def build/pnr/12_final.def
   # and compare each bterm's box with the master's mterm of the same name

.. code-block:: text

   master vlsu: BLOCK, 158.652 x 189.54 um, 2085 pins, 15 obstruction shapes
     179 SIGNAL INPUT M7      396 SIGNAL INPUT M4     306 SIGNAL INPUT M6     251 SIGNAL INPUT M5
     136 SIGNAL OUTPUT M7     372 SIGNAL OUTPUT M4    252 SIGNAL OUTPUT M6    191 SIGNAL OUTPUT M5
     1 POWER INOUT M9         1 GROUND INOUT M9
   DEF: 2085 pins, 0 missing from the LEF, 0 with another box

On a copy of the LEF with ``l2_idle`` removed and the ``clk`` pin made taller
the same script printed ``1 missing from the LEF, 1 with another box``. The
obstructions are one rectangle over the outline on each of M1 to M9 and the
six threshold implant layers. The supply pins are the 26 straps of each rail
on M9. M8 carries straps too, but the grid puts its pins on M9 only.

Each Liberty file was read in OpenSTA (``sta``) on its own, with a wrapper
that connects ``clk`` and ``l2_req_valid`` and loads the output with 5 fF:

.. code-block:: tcl

   read_liberty build/views/vlsu/vlsu_SS.lib
   read_verilog wrap.v                    ;# module wrap (input clk, output q); vlsu u (.clk(clk), .l2_req_valid(q));
   link_design wrap
   create_clock -name clk -period 1250 [get_ports clk]
   set_load 5 [get_ports q]
   report_edges -from u/clk -to u/l2_req_valid

Each file holds 2,083 pins in 33 buses, 4,144 timing groups, 1,119 setup
and 1,119 hold arcs, and an early and a late clock-to-output arc at each of
the 951 outputs. The inputs without arcs are ``clk``, ``scan_en`` and the 11
bits that the block does not read.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` to ``l2_req_valid``, late, rise and fall
     - 592.3, 592.6
     - 432.7, 435.1
     - 339.8, 342.8
   * - The same, early
     - 453.7, 457.5
     - 330.8, 335.6
     - 259.6, 265.0
   * - Clock tree arcs of ``clk``, rising, at zero slew
     - 257.3 to 292.3
     - 195.7 to 222.8
     - 158.6 to 185.5
   * - Minimum period of ``clk``
     - 1,142.1
     - 830.6
     - 667.1

The fast view has the fast figures, 58% of the slow ones at the late
clock-to-output. The same path in the block's own timing, in a layout session
with the same constraints and SPEF (``report_checks -to [get_ports
l2_req_valid]``), arrives at 622.07 ps late and 431.33 ps early at SS, and at
359.59 and 246.68 ps at FF. Divided by the 1.05 and 0.95 derates of the
constraints these are 592.4, 454.0, 342.5 and 259.7 ps, the model's figures
within 0.4 ps, so the models carry no derate.

Two probes ran against the traps that the models are written to avoid. A TT
model written from the unchanged constraints, drivers included, and an FF
model written with all three corners loaded (``write_timing_model -corner
FF``) were compared with the views, on the first entry of every table of the
8,288 in each file. The TT model with drivers matched in every one to 0.01 ps.
The three-corner FF model matched too, but for the minimum period, which was
the slow corner's 1,142.1 ps against 667.1.

Each SPEF was checked by its header (``*DESIGN "vlsu"``, units of 1 ns, 1 pF
and 1 ohm, names local) and by its nets:

.. code-block:: text

   vlsu_SS.spef nets 65978 total 100.042497 pF
   vlsu_TT.spef nets 65978 total 100.042497 pF
   vlsu_FF.spef nets 65978 total 100.042497 pF

Every net has the same total at the three corners, because the kit's one set
of extraction rules serves every corner. The 481 of 3,194,476 lines that
differ between SS and FF do so in the last digit of a value or in the order of
a net's capacitors. The SS file was read in OpenSTA on the netlist with the SS cell
libraries and the bank's Liberty (``read_spef``, then
``report_parasitic_annotation -report_unannotated``). The netlist has 66,029
nets, and 51 drivers were reported without parasitics, all ``CON`` outputs of
full adders. A search of the netlist found each of their 51 nets on one pin
only, the driver, so every net with a load is annotated.

The banks' pins were traced in a layout session (``get_fanout -from`` the
1,024 bank output pins ``-endpoints_only``, ``get_fanin -to`` the 2,304 bank
inputs other than the clocks ``-startpoints_only``). The fan-out ends at 824
endpoints and the fan-in starts at 1,261 startpoints, with no port in either. The same test from a register known to drive
``l2_req_valid`` found that port and five other outputs, so the port test
works.

Failed and open
---------------

* ``sta`` crashed (segmentation fault) in each of three runs in which
  ``report_lib_cell`` had run before ``link_design``. Without that command
  the same script ran, and the arc counts above were taken from the files.
* The ECO revision's views were not built, since its final database does not
  exist. The target stops at once on the missing ``build/eco2/pnr/final.odb``.
* The views are not checked by the sign-off command, which judges the block's
  own layout. No top has read them yet, so the routing of a top against this
  abstract and the use of the models at the top are untried.
* The three SPEF files hold one extraction. Slow and fast wires at ASAP7
  differ only by the cell libraries read beside them.
* The models leave out the derates, so the top sets its own. Any figure at a
  bank is an estimate on the bank's typical view, but none of the models'
  port arcs passes through a bank.
