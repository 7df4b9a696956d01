Spare cells in the low-power revision
=====================================

From release 1.4 the low-power revision ``vlsu_lp`` carries 44 groups of spare
cells, placed after global placement by ``flow/spares.tcl`` (see Spare cells
under Floorplan in the specification for the count and the mix). We built the
base and the revision at commit ``9da3bfb`` (``make gds`` and ``make vlsu_lp``,
8 threads on cores 0 to 7), then ran ``sh scripts/signoff_level.sh vlsu_lp``
with ``SIGNOFF_FLAGS=--record`` at 7 threads. The same commit's base and grade
rebuilt to their release DEFs (``df93ed0f09bd`` and ``c86e79079ebc``), and so
did ECO one and the ECO revision (``ce81389814fe`` and ``62b8f4752224``),
built later in the same folder at ``f6abd68``, whose flow inputs are those of
``9da3bfb``. So nothing moved at the released levels. A clean clone of
release 1.3 (``15f56a5``) rebuilt ``vlsu_lp`` to its release
DEF (``4920e40850f8``), which served as the layout before the spares.

.. code-block:: text

   pass  floorplan   floorplan check: all passed; utilization 50.8% at the final database, not judged (macros 15.7, scan flops 19.1, other synthesized logic 11.6, taps 0.6, clock tree 0.8, port buffers 0.5, setup repair 0.8, hold buffers 1.4, ECO logic 0.0, spare cells 0.2), die 158.652 x 189.540 um, 30070.9 um2, chains of 937 to 938 flops
   pass  slvt        SLVT share: pass, 583 of 57637 cells SLVT (1.0%), limit 32%; LVT 52222, RVT 4832; fillers, taps and macros not counted
   pass  clock_SS    clock report: SS passed, skew 26.2 ps, insertion 266.1 to 292.3 ps, slew 45.1 ps
   pass  clock_TT    clock report: TT passed, skew 26.9 ps, insertion 197.3 to 224.2 ps, slew 30.0 ps
   pass  clock_FF    clock report: FF passed, skew 27.0 ps, insertion 158.2 to 185.2 ps, slew 25.4 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 938 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/vlsu_lp/pnr/12_final.v
   pass  drop_in     drop-in: pass, die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vlsu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals item for power reads 39.13 mW (at most 70). The final DEF's sha256
begins ``f88237f06e3f``.

The spares
----------

``make spares LEVEL=vlsu_lp`` counts them by kind and by the floorplan's
regions, each group counted where its cells stand. The 44 tie cells, one a
group, are left out of the table.

.. code-block:: text

   kind       ordering       control        store channel  buffer control load channel   L2
   SDFHx1    0 / 12         0 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   INVx1     0 / 36         0 / 63         0 / 9          0 / 6          0 / 9          0 / 9
   NAND2x1   0 / 12         0 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   ...        (NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XNOR2x1, BUFx2: as NAND2x1)
   HB1xp67   0 / 11         0 / 22         0 / 3          0 / 2          0 / 3          0 / 3
   spares: 0 of 572 used, 572 left

So 33 groups stand in the band above the banks (12 over the ordering
region, 21 over control, with one group's delay cell across the line between
them), 3, 2 and 3 in the store channel, buffer control and load channel, and
3 in the L2 region. The 616 cells take 68.0 um2, 0.2% of the core at the final
database. The floorplan check on the placed database gives 48.6% utilization
with the spares, against 48.3% for release 1.3's rebuilt ``vlsu_lp``, both
within 46 +- 3%. The final fill report has the spares as a class of their
own (``spare cells 0.2``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - ``vlsu_lp``
     - Release 1.3 (records 027, 029)
     - With spares
   * - Setup, func, SS / TT / FF (ps)
     - +107.8 / +230.9 / +270.2
     - +108.9 / +221.4 / +260.7
   * - Hold, func and shift, SS / TT / FF (ps)
     - +9.8 / +5.3 / +3.0
     - +10.7 / +6.0 / +3.0
   * - Power at TT, workload (mW)
     - 39.00
     - 39.13
   * - Clock / sequential / combinational / macros (mW)
     - 2.43 / 3.11 / 2.79 / 30.68
     - 2.41 / 3.14 / 2.90 / 30.68
   * - Drop, VDD / VSS
     - 0.75% / 0.71%
     - 0.72% / 0.75%
   * - Cells at synthesis / placed at sign-off
     - 46,646 / 56,293
     - 46,646 / 57,637
   * - Cell area at sign-off (um2)
     - 9,696.9
     - 9,851.4
   * - Utilization, placed / final
     - 48.3% / 50.2%
     - 48.6% / 50.8%
   * - Clock skew SS / TT / FF (ps)
     - 25.6 / 24.4 / 24.0
     - 26.2 / 26.9 / 27.0
   * - Port register skew (ps)
     - 8.6
     - 19.1
   * - Hold buffers (bank / port / data / scan)
     - 4,293 (1,141 / 1,121 / 16 / 2,015)
     - 4,816 (997 / 1,474 / 225 / 2,120)
   * - Scalar compare C2, routed, at SS (ps)
     - +418.4
     - +421.9

The C2 rows come from ``make path-classes CLASS_STAGE=12_final
CLASS_LEVEL=vlsu_lp`` on each final database, on the flow's extraction. The
README's earlier C2 figure for this revision, +418.4 ps, is the third column
of record 025's table, which was taken on the trial's routed and extracted
layout, not at placement, and release 1.3's final database gives the same. Of
the 1,344 more placed cells, 616 are spares, and most of the rest are hold
buffers (523 more) and clock cells. The spares moved the placement of the
control band, and with it the clock arrivals of the port registers, which
the last repair padded with more buffers. We did not trace the data class's
rise from 16 to 225 buffers further.

The clock tree at FF
--------------------

The first build with the spares (at ``95bad05``) failed ``clock_FF``: three
clock pins of store banks 6 and 7 arrived 0.1 to 0.8 ps before the earliest
register at FF, outside the span of register arrivals that the check holds
every bank pin to. The tree stage sizes each gated bank's leaf to the
register mean at SS, and the gate and its leaf speed up more at FF than the
register leaves do. No LVT leaf size kept those pins after the earliest
register. The tree stage now gives a pin behind a clock gate the leaf, LVT or
RVT, nearest the mean at SS among those whose early arrival stays 3 ps after
the earliest register, and keeps the old choice where none does
(``flow/cts.tcl``). In this build the bank pins lie -6.5 to -0.8 ps from the
register mean at FF, inside the span of -9.3 to +17.7 ps, and -0.9 to +13.8
ps at SS. The base and the grade, which have no gated bank pins, rebuilt byte
for byte.

The stamps hash each stage's command line, which names the cores, so a make
of the unit picture on cores 8 to 11 at 4 threads rebuilt every stage of the
revision. Its final DEF came out byte-equal (``f88237f06e3f``), and the
sign-off above stands on it.

Not run here: ``make signoff`` over all six levels, which the release run of
1.4 is to be. The bank figures rest on the typical-only view and are
estimates.
