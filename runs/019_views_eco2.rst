Hand-off views of the ECO revision
==================================

``make views VIEW_LEVEL=vlsu_eco2 CORES=12-14 THREADS=3`` ran on the ECO
revision's release layout, which ``make final gds eco1 eco2`` had built at
commit ``5ea670b`` in a build folder that started empty. That commit has the
sources of the release commit ``2f49d0c`` with documents added. The target
reads ``build/eco2/pnr/final.odb``, ``.gds`` and ``.v``, which the ECO stages
write under those names, and the function constraints, which the ECO levels
share with the base. It needed no change. It took 55 s on three cores, and a
second run wrote the same bytes in every file.

The layout that the views were built from has these hashes (sha256):

.. code-block:: text

   62b8f47522249f695980bb6688473a8303fc2a489ce068369cd26147558cc9a2  eco2/pnr/final.def
   1c95f8dbcc66138788bc2d9ebf5fb3a0205cb8b7d369f5fcb84d10944abf0e20  eco2/pnr/final.gds
   dd1052f3029534eb8309dafd713144dcb93721de489c33babbd1b439aec04180  eco2/pnr/final.odb
   1a2d732e6ec6922ee62a0f2de84416c3c5c63f55d78b5b9b61ed9a4cc7f8e921  eco2/pnr/final.v
   df93ed0f09bd5a8dc7c0e0e77b778e175d6d8c3ed9af2778128c6cd3ee9640ff  pnr/12_final.def
   e92e4b8f3ac41211ad5360e26cc424499725aea2e1d1b5a6e89730192a545f57  pnr/12_final.gds

The ECO revision's layout has 58,419 cells and the base below it 56,144,
the counts of the release run (record 017).

The base layout that record 013 read is older than the release. It has the
hold buffers from before record 014, and its pin counts fit a port list
without the two bits of ``vi_cmd_emul``, so that layout must have been built
from a netlist older than the RTL of its commit. For a comparison on equal
terms we also ran ``make views VIEW_LEVEL=vlsu`` on the release base of the
same build (``pnr/12_final`` above) and read its views back in part.

The worst slacks that each session printed, with the function constraints
less the pin drivers and the SPEF it had just written:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Base, record 013
     - Base, release
     - ECO revision
   * - SS, setup and hold
     - 107.9, 24.1
     - 72.8, 8.6
     - 72.9, 8.6
   * - TT, setup and hold
     - 213.3, 13.7
     - 234.4, 6.3
     - 232.2, 6.6
   * - FF, setup and hold
     - 266.9, 8.3
     - 271.8, 2.9
     - 256.6, 3.1

Reading the views back
----------------------

The views were read back as in record 013. The LEF was read in openroad
after the kit's LEFs and compared pin by pin, by layer and box, with the
final DEF. Each Liberty file was counted by group and timing type and read in
OpenSTA through a wrapper that connects ``clk`` and ``l2_req_valid``. The
SPEF files were counted by their ``*D_NET`` entries, the netlist by its
instances, and the GDS was opened with the klayout module.

.. code-block:: text

   master vlsu: BLOCK, 158.652 x 189.540 um, 2087 pins, 15 obstruction shapes
     412 SIGNAL INPUT M4     257 SIGNAL INPUT M5     290 SIGNAL INPUT M6     175 SIGNAL INPUT M7
     369 SIGNAL OUTPUT M4    196 SIGNAL OUTPUT M5    255 SIGNAL OUTPUT M6    131 SIGNAL OUTPUT M7
     1 POWER INOUT M9        1 GROUND INOUT M9
   VDD: 26 DEF boxes, 26 LEF boxes
   VSS: 26 DEF boxes, 26 LEF boxes
   DEF: 2087 pins, 0 missing from the LEF, 0 with another box

The same LEF gave the same lines against the release base's
``12_final.def``, and the base's own LEF has the same bytes, so both
revisions have the same pins and outline. On a copy with ``l2_idle`` removed
and the ``clk`` pin 0.5 um taller, the comparison printed ``1 missing from
the LEF, 1 with another box`` and failed.

.. list-table::
   :header-rows: 1

   * - View and figure
     - Base, record 013
     - Base, release
     - ECO revision
   * - LEF outline (um)
     - 158.652 x 189.54
     - the same file as the ECO revision's
     - 158.652 x 189.540
   * - LEF signal and supply pins
     - 2,083 and 2
     - the same file
     - 2,085 and 2
   * - Liberty pins and buses
     - 2,083 in 33
     - 2,085 in 34
     - 2,085 in 34
   * - Setup arcs and hold arcs, each
     - 1,119
     - 1,121
     - 1,123
   * - Timing groups
     - 4,144
     - 4,148
     - 4,152
   * - Input bits without an arc, besides ``clk`` and ``scan_en``
     - 11
     - 11
     - 9
   * - Netlist instances (cells and banks), flops
     - not counted
     - 56,160, 14,820
     - 58,435, 14,960
   * - Netlist nets
     - 66,029
     - 59,138
     - 61,417
   * - SPEF nets and total capacitance, at each corner
     - 65,978, 100.04 pF
     - 59,086, 93.06 pF
     - 61,363, 98.02 pF
   * - GDS top cell and bounding box (um)
     - not read
     - ``vlsu``, 158.652 x 189.540
     - ``vlsu``, 158.652 x 189.540
   * - GDS bytes
     - 111,804,450
     - 108,494,256
     - 110,995,920

The ECO revision has 2,275 instances more than the release base, which are
the 1,806 cells of ECO one and the 469 of ECO two (records 015 and 016),
with 140 more flops, 2,279 more nets and 4.96 pF more wire capacitance. It has fewer nets than the base of record 013, whose hold
buffers record 014 cut from 9,458 to 3,537. ECO one reads
``sc_chk_addr[5:4]`` for the chunk of an extent's end line, so the ECO
revision's model has setup and hold arcs on those two bits too. The nine
bits without arcs are ``sc_chk_addr[3:0]``, ``sc_chk_size[1:0]`` and
``sc_sb_alloc_addr[2:0]``. Every one of the 951 outputs has an early and a
late clock-to-output arc in all three models.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Corner
     - Base, record 013
     - Base, release
     - ECO revision
   * - ``clk`` to ``l2_req_valid``, late, rise and fall
     - SS
     - 592.3, 592.6
     - 547.7, 549.3
     - 549.2, 550.8
   * -
     - TT
     - 432.7, 435.1
     - 399.4, 401.6
     - 400.5, 402.6
   * -
     - FF
     - 339.8, 342.8
     - 312.9, 315.2
     - 313.6, 316.0
   * - The same, early
     - SS
     - 453.7, 457.5
     - 448.7, 456.2
     - 448.8, 456.3
   * -
     - TT
     - 330.8, 335.6
     - 325.8, 332.1
     - 325.9, 332.1
   * -
     - FF
     - 259.6, 265.0
     - 253.8, 259.6
     - 253.8, 259.7
   * - Clock tree arcs of ``clk``, rising, at zero slew
     - SS
     - 257.3 to 292.3
     - 244.8 to 279.6
     - 245.3 to 279.7
   * -
     - TT
     - 195.7 to 222.8
     - 186.0 to 212.8
     - 187.4 to 212.8
   * -
     - FF
     - 158.6 to 185.5
     - 150.8 to 177.3
     - 151.7 to 177.3
   * - Minimum period of ``clk``
     - SS, TT, FF
     - 1,142.1, 830.6, 667.1
     - 1,177.2, 838.8, 659.2
     - 1,177.1, 838.9, 659.4

The arcs of the two revisions agree within 1.6 ps. Against record 013 the
release layouts are 7 to 13 ps faster in the clock tree arcs and 27 to 45 ps
faster on the late path to ``l2_req_valid``, which starts at the register
``port_open`` in the ECO revision. The same path in the ECO revision's own
timing, in a layout session with the same constraints and SPEF, arrives at
578.19 ps late and 426.59 ps early at SS, and at 331.42 and 241.27 ps at
FF. Divided by the derates of 1.05 and 0.95 these are 550.7, 449.0, 315.6
and 254.0 ps, the model's figures within 0.4 ps, so the ECO revision's
models carry no derate either.

The minimum period at SS follows from the worst slack of 72.9 ps. That path
runs from ``u_extent.op_cmd[8]`` to ``u_line_gen.w1[236]`` and through no
bank. The bank pins traced as in record 013 gave the same counts, 824
endpoints after the 1,024 bank outputs and 1,261 startpoints before the
2,304 bank inputs other than the clocks, with no port in either. The probe
from the two registers that start the paths to ``l2_req_valid`` found six
output ports, that one included.

Each SPEF has ``*DESIGN "vlsu"``, units of 1 ns, 1 pF and 1 ohm, and local
names. The ``*D_NET`` lines, with each net's total, are the same at the three
corners, and 335 of the 3,092,806 lines differ between SS and FF. In
OpenSTA the SS file on the netlist with the SS cell libraries and the bank's
Liberty left 54 drivers without parasitics, all ``CON`` outputs of full
adders (two of them added by ECO one), and each of their nets has the driver
as its only pin. The other 61,363 nets are annotated.

The GDS and netlist of the folder have the same bytes as ``final.gds`` and
``final.v``. The GDS has the one top cell ``vlsu``, its box runs from (0, 0)
to (158.652, 189.540), which is the frozen die, and it holds 16 instances of
the empty ``fakeregfile_128x64`` cell. With a die height of 189.600 given
instead, the check failed. The three SDC files have the same bytes as those
in ``constraints/`` (842, 2,207 and 764 bytes), and the model's copy of the
common file differs only by the ``set_driving_cell`` line.

Failed and open
---------------

* Nothing failed. The read-back scripts stay in the build folder, as in
  record 013, and are not project checks. The LEF and GDS comparisons were
  each seen to fail on the damaged input described above.
* The release base's views were read back only in the figures of the tables.
  Its SPEF annotation, bank trace and comparison with its own timing were
  not run.
* The views session's worst setup slack at SS, 72.9 ps, is 10.4 ps below
  sign-off's +83.3 ps of record 017 (record 013 had 107.9 ps against the
  113.1 ps of record 012).
  The difference was not examined. The minimum period of the models rests
  on the views session's figure.
* The hashes identify the layout that was read. Record 017 gave no hashes,
  so that this layout equals the one signed off there rests on the equal
  cell counts. No second build from ``5ea670b`` was made, so the flow's
  repeatability was not checked here. The views repeat on the same layout.
* As in record 013, the sign-off command does not judge the views, and no
  top has read them yet.
