Hand-off views of the 900 MHz grade
===================================

``make views VIEW_LEVEL=vlsu_900`` was run on the grade's final layout of
commit ``278f6ba`` (``build/vlsu_900/pnr/12_final.odb``, ``.gds`` and
``.v``). For this level the target copies the grade's function constraints
into the views' ``sdc/`` folder beside the base's three files, and into the
model folder beside the base's function file and the common file less its
pin drivers. In each folder ``vlsu_900_func.sdc`` then sources its
neighbours. We did not run the target again. We read its output back with
the scripts of records 013 and 019, extended so that each comparison prints
its verdict and fails on a mismatch.

The layout that the views were built from has these hashes (sha256):

.. code-block:: text

   c86e79079ebc6f5aa4239a0f4ed27c6423315a7788c5e199c1680b9f3ab583b0  vlsu_900/pnr/12_final.def
   a54ad6111c98ac1c71a5d950a740c141b6bee790c33a8c0cb303731a1cd4e572  vlsu_900/pnr/12_final.gds
   d686848cc05c9ff71de4dd4546176eea77a2e82d25fb91b852b886e29c20cbf8  vlsu_900/pnr/12_final.odb
   506f18aeb28e9e06296fdf41942264aa27c60f4d1e0e965a2f522fc793b3e27f  vlsu_900/pnr/12_final.v

The ECO revision's views of record 019 and its final DEF (``62b8f475...``)
and the release base's final DEF (``df93ed0f...``) served for comparison.
Their hashes are those of record 019.

The worst slacks that each views session printed, with its level's function
constraints less the pin drivers and the SPEF it had just written:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - ECO revision at 1.25 ns, record 019
     - Grade at 1.111 ns
   * - SS, setup and hold
     - 72.9, 8.6
     - 37.3, 9.3
   * - TT, setup and hold
     - 232.2, 6.6
     - 175.2, 7.7
   * - FF, setup and hold
     - 256.6, 3.1
     - 214.3, 4.9

Reading the views back
----------------------

The LEF was read in openroad after the kit's LEFs and compared pin by pin,
by layer and box, with the grade's final DEF, and then with the ECO
revision's and the release base's:

.. code-block:: text

   master vlsu: BLOCK, 158.652 x 189.540 um, 2087 pins, 15 obstruction shapes
     412 SIGNAL INPUT M4     257 SIGNAL INPUT M5     290 SIGNAL INPUT M6     175 SIGNAL INPUT M7
     369 SIGNAL OUTPUT M4    196 SIGNAL OUTPUT M5    255 SIGNAL OUTPUT M6    131 SIGNAL OUTPUT M7
     1 POWER INOUT M9        1 GROUND INOUT M9
   VDD: 26 DEF boxes, 26 LEF boxes
   VSS: 26 DEF boxes, 26 LEF boxes
   DEF: 2087 pins, 0 missing from the LEF, 0 with another box

All three DEF files gave these lines. The grade's LEF has the same bytes
as the ECO revision's (sha256 ``4584d153...``), which record 019 found equal
to the base's, so the grade has the pins and outline of both revisions.

Each Liberty file was parsed pin by pin and compared with the ECO
revision's model at the same corner, on every pin's direction and on its
arcs by type, related pin and early or late. The clock-to-output arcs of
``l2_req_valid`` were read in OpenSTA through the wrapper of record 013,
now with a 1,111 ps clock. The minimum period was compared with the period
less the worst register-to-register setup slack of the block's own timing,
taken in a layout session with the views' constraints and SPEF.

.. list-table::
   :header-rows: 1

   * - View and figure
     - ECO revision
     - Grade
   * - LEF outline (um), signal and supply pins
     - 158.652 x 189.540, 2,085 and 2
     - the same file
   * - Liberty pins and buses
     - 2,085 in 34
     - 2,085 in 34
   * - Setup arcs and hold arcs, each
     - 1,123
     - 1,123
   * - Timing groups
     - 4,152
     - 4,152, the same arcs pin by pin at every corner
   * - Input bits without an arc, besides ``clk`` and ``scan_en``
     - 9
     - the same 9
   * - Netlist instances (cells and banks), flops
     - 58,435, 14,960
     - 57,052, 14,960
   * - SLVT and RVT instances
     - 373 (0.6%), 4,610 (7.9%)
     - 659 (1.2%), 4,997 (8.8%)
   * - Netlist nets
     - 61,417
     - 60,016
   * - SPEF nets and total capacitance, at each corner
     - 61,363, 98.02 pF
     - 59,965, 92.64 pF
   * - GDS top cell and bounding box (um)
     - ``vlsu``, 158.652 x 189.540
     - ``vlsu``, 158.652 x 189.540
   * - GDS cells and bytes
     - 179, 110,995,920
     - 190, 108,653,518

The grade has the ECO revision's RTL, so its ports, its flops and the set
of its model arcs are the ECO revision's. It has 1,383 fewer instances, 1,401
fewer nets and 5.38 pF less wire, with 286 more SLVT cells and 387 more RVT
cells, which the flow uses for hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Corner
     - ECO revision
     - Grade
   * - ``clk`` to ``l2_req_valid``, late, rise and fall
     - SS
     - 549.2, 550.8
     - 584.2, 586.0
   * -
     - TT
     - 400.5, 402.6
     - 422.8, 426.6
   * -
     - FF
     - 313.6, 316.0
     - 329.2, 333.5
   * - The same, early
     - SS
     - 448.8, 456.3
     - 427.4, 420.7
   * -
     - TT
     - 325.9, 332.1
     - 314.5, 313.6
   * -
     - FF
     - 253.8, 259.7
     - 249.6, 250.2
   * - Clock tree arcs of ``clk``, rising, at zero slew
     - SS
     - 245.3 to 279.7
     - 240.6 to 287.8
   * -
     - TT
     - 187.4 to 212.8
     - 185.4 to 220.5
   * -
     - FF
     - 151.7 to 177.3
     - 152.8 to 181.7
   * - Minimum period of ``clk``
     - SS, TT, FF
     - 1,177.1, 838.9, 659.4
     - 1,073.7, 773.4, 609.9

The minimum period is below 1,111 ps at every corner, by 37.3 ps at SS. At
SS the worst path runs from ``u_line_gen.w1[221]`` to
``u_l2_if.pending[3][7]``, with 37.31 ps of slack and no bank on it. At TT
and FF an input path sets the worst slack (``sc_sb_alloc_valid`` to the
mirror's allocation clock gate, 175.2 and 214.3 ps), and the model takes its
period from the worst register-to-register slack instead (337.59 and 501.06
ps). The ECO revision's models follow the same rule (411.08 and 590.64 ps of
register slack give 838.9 and 659.4 ps), so the integration notes, which
said that the period came from the block's worst slack, now name the
register-to-register slack.

The faster cells show in the minimum period and in the early arcs, but not
in every late arc. The late arc to ``l2_req_valid`` is 35 ps longer than the
ECO revision's at SS. In the block's own timing the path starts at
``port_open``, as in the ECO revision, and arrives at 614.72 ps late against
578.19. Its register sits on a clock branch 8.4 ps later, and three inverters
and an AND gate stand ahead of the output buffer where the ECO revision has
two inverters and a NOR gate. That output keeps 157.1 ps of slack
against the grade's budget at SS. The spread of the clock tree arcs is 47 ps
at SS against 34 ps. Divided by the 1.05 and 0.95 derates the block's own
arrivals are 585.4 and 421.0 ps at SS, 426.2 and 313.8 at TT, and 333.2
and 249.7 at FF, the model's figures within 0.6 ps, so the grade's models
carry no derate.

The bank pins traced as in record 013 gave the ECO revision's counts, 824
endpoints after the 1,024 bank outputs and 1,261 startpoints before the
2,304 bank inputs other than the clocks, with no port in either. The probe
from the two registers that start the paths to ``l2_req_valid`` found six
output ports, that one included.

Each SPEF has ``*DESIGN "vlsu"``, units of 1 ns, 1 pF and 1 ohm, and local
names, and its ``*D_NET`` lines, each with the net's total, are the same at the
three corners. In OpenSTA the SS file on the netlist with the SS cell
libraries and the bank's Liberty left 51 drivers without parasitics, all
``CON`` outputs of full adders, and the netlist has each of their nets on
the driver's pin alone. The other 59,965 nets are annotated.

The GDS and the netlist of the folder have the same bytes as the layout's
``12_final.gds`` and ``12_final.v``. The GDS has the one top cell ``vlsu``,
its box runs from (0, 0) to (158.652, 189.540), the frozen die, and it holds
16 instances of the empty ``fakeregfile_128x64`` cell. The four SDC files
(``vlsu_900_func.sdc``, ``vlsu_func.sdc``, ``vlsu_common.sdc`` and
``vlsu_shift.sdc``) have the same bytes as those in ``constraints/``. The
model folder's grade and function files are the same bytes too, and its
common file lacks only the ``set_driving_cell`` line. The constraints that
the views sessions read were also written back from a layout session
(``read_sdc`` of the model folder's ``vlsu_900_func.sdc``, then
``write_sdc``):

.. code-block:: text

   clock ['1111.0000'], 2084 port delays, 951 loads, 0 driving cells
       524 input l2 555.6
       291 input rf 444.5
         1 input rst 555.6
       178 input sc 722.2
        17 input scan 555.6
       122 input vi 497.8
       621 output l2 555.6
       302 output rf 444.5
         3 output sc 722.2
        16 output scan 555.6
         9 output vi 497.8

Every minimum delay is 0, so the models were written at the grade's period
and budgets and with no driver at any pin.

Each check was seen to fail once on a damaged input: a wrong layout hash; a
views folder with the ECO revision's GDS and netlist, an altered LEF, SDC
copies changed and the common file with its driver; the constraints of
``constraints/``, whose common file sets the driver (1,134
``set_driving_cell`` lines); a LEF without ``l2_idle`` and with the ``clk``
pin 0.5 um taller; an SS model without the setup arc of ``l2_idle`` and
with a minimum period of 1,120 ps; an SS SPEF in fF with one net's total
doubled; a driver with a load among the unannotated ones; a netlist with a
port renamed and one flop's master changed; and a die height of 189.600.
The read-back scripts stay in the build folder (``readback/run.sh``), as in
records 013 and 019, and are not project checks.

Failed and open
---------------

* Nothing failed, and no view had to be built again.
* A session that reads ``vlsu_900_func.sdc`` keeps the Tcl variable
  ``vlsu_grade``. The base's ``vlsu_func.sdc`` read after it in the same
  session took the grade's 1,111 ps period and budgets. The integration
  notes now say so, and the constraints are unchanged.
* ``make views`` was not run a second time, so whether it writes the same
  bytes again for the grade was not checked.
* The views session's worst setup slack at SS, 37.3 ps, is 8.4 ps below
  the +45.7 ps that the sign-off command's slack check gave on the same
  DEF. As in record 019, the difference was not examined, and the models'
  minimum period rests on the views session's figure.
* The SPEF files were compared by their ``*D_NET`` totals only. The lines
  that differ between corners were not counted, and the annotation was
  checked at SS alone.
* The bank paths rest on the typical-only view and are estimates, although
  no model arc passes through a bank. The sign-off command does not judge the
  views, and no top has read them yet.
