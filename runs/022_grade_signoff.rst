Sign-off of the 900 MHz grade
=============================

Run record 021 took the grade (``vlsu_900``) to the GDS with the base's pins
and found no class of path that needs the RTL. This record has the two
sign-off runs on that layout, the hold pad that followed the first, and the
release run of 1.2.

First sign-off
--------------

``signoff run signoff/vlsu_900.toml -j 8`` on the layout of record 021 (last
repair padding hold to 3 ps, as in the base) passed every check but one:

.. code-block:: text

   figures: bench_load_cycles_per_register=2 synth_cells=46222 die_area_um2=30071 core_area_um2=28585 cell_area_um2=9757.7 wire_length_um=5.4173e+05 power_mw=113.49 period_ns=1.111 setup_slack_ns=0.045696 hold_slack_ns=0.00012 timed_endpoints=67062 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL vlsu_900 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` had no row for the new
level yet. The frozen check, which holds the grade's ports, pins, pin order,
outline and the supply layers above M7 to the base's final DEF, passed 8 of
8 items.

Hold was met by 0.1 ps. The ten worst hold ends at FF were nine bank inputs
and one scan link, as in the base:

.. code-block:: text

   0.1  u_l2_if.response[190]$_DFF_P_/QN        -> u_load_buf.g_bank[2].u_bank.u_macro/wdata_in[62]
   0.9  u_store_align.write_data[219]$_DFF_P_/QN -> u_store_buf.g_bank[3].u_bank.u_macro/wdata_in[27]
   1.4  u_store_align.write_data[470]$_DFF_P_/QN -> u_store_buf.g_bank[7].u_bank.u_macro/wdata_in[22]

The flow's last repair pads the ends under 3 ps on its own extraction, and
its last round read +3.0 ps. Sign-off, which extracts the layout again and
times one corner a session, read the worst bank input 2.9 ps lower. In the
base the same gap is 1.6 ps (+2.9 ps in the flow, +1.3 ps at sign-off). The
faster cells did not make hold harder as such. Before repair at the tree
stage the grade had fewer ends short of hold than the base in every class:

.. list-table::
   :header-rows: 1

   * - Ends short of hold before repair, tree stage, FF
     - Base
     - Grade
   * - Input port registers
     - 2,671
     - 2,489
   * - Other flop data inputs
     - 8
     - 2
   * - Scan links
     - 855
     - 770
   * - Bank inputs
     - 779
     - 674

Hold pad
--------

The grade's last repair now pads to 5 ps (``HOLD_PAD``, a setting of
``flow/eco.tcl`` whose default of 3 ps keeps the base and ECO levels as they
were). That stage inserted 967 hold buffers instead of 195, and sign-off's
timing (``--only slack``) then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pad 3 ps
     - Pad 5 ps
   * - Worst setup, func, SS
     - +45.7 ps
     - +45.7 ps
   * - Worst hold, FF
     - +0.1 ps
     - +2.2 ps
   * - Hold buffers in the final database
     - 4,528
     - 5,300 (423.8 um2)

We kept the 5 ps pad. The 772 buffers cost 0.2% of the core, and the margin
at the banks, whose view is typical-only, is no longer a fraction of a
picosecond.

Release run of 1.2
------------------

``make signoff SIGNOFF_LEVELS=vlsu_900 SIGNOFF_FLAGS=--record CORES=7-14
THREADS=8 SIGNOFF_CORES=7-14 SIGNOFF_THREADS=8 SIGNOFF_JOBS=1`` ran in a clone
of commit ``dc0cc11`` whose build folder started empty. ``make signoff``
builds every level first, so it rebuilt the base, ECO one and the ECO
revision as well as the grade. It then ran ``make checks`` and the sign-off
command on the grade alone, and wrote the grade's first figures into
``runs/signoff.csv``. For most of its length the release run of 1.1 ran
beside it, sharing cores 7 to 13.

.. code-block:: text

   SIGNOFF PASS vlsu_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_load_cycles_per_register=2 synth_cells=46222 die_area_um2=30071 core_area_um2=28585 cell_area_um2=9802.7 wire_length_um=5.4204e+05 power_mw=113.5 period_ns=1.111 setup_slack_ns=0.045655 hold_slack_ns=0.002215 timed_endpoints=67062 exceptions=2 excepted_endpoints=0

The record check had no figures to compare yet. The frozen check held the
grade's ports, pins, pin order and outline, and the V7, M8, V8 and M9
layers, to the base's final DEF, with 0 changes in each.

.. code-block:: text

   checks of vlsu_900
   pass  floorplan   floorplan check: all passed; utilization 50.6% at the final database, not judged (macros 15.7, scan flops 19.1, other synthesized logic 11.7, taps 0.6, clock tree 0.7, port buffers 0.5, setup repair 0.8, hold buffers 1.5, ECO logic 0.0), die 158.652 x 189.540 um, 30070.9 um2, chains of 935 to 935 flops
   pass  slvt        SLVT share: pass, 659 of 57036 cells SLVT (1.2%), limit 32%; LVT 51380, RVT 4997; fillers, taps and macros not counted
   pass  clock_SS    clock report: SS passed, skew 35.8 ps, insertion 257.6 to 293.4 ps, slew 37.6 ps
   pass  clock_TT    clock report: TT passed, skew 26.9 ps, insertion 196.9 to 223.8 ps, slew 28.2 ps
   pass  clock_FF    clock report: FF passed, skew 23.2 ps, insertion 160.5 to 183.7 ps, slew 25.4 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 935 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/vlsu_900/pnr/12_final.v
   pass  drop_in     drop-in: pass, die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same

The placed grade fills 48.4% of the core, within 46 +- 3 (the floorplan
check on ``6_detail_place.odb``).

.. list-table:: The grade at sign-off
   :header-rows: 1

   * - Figure
     - ECO revision at 1.25 ns (record 020)
     - Grade at 1.111 ns
   * - Worst setup, func, at SS / TT / FF
     - +83.3 ps at SS
     - +45.7 / +168.8 / +209.0 ps
   * - Worst hold, func and shift, at SS / TT / FF
     - +1.4 ps at FF
     - +10.9 / +6.5 / +2.2 ps
   * - C2, compare and reduction to the verdict, SS
     - +332.8 ps
     - +286.8 ps
   * - Clock skew and port register skew (sign-off)
     - 21.7 ps, 11.3 ps
     - 35.5 ps, 10.8 ps
   * - SLVT share
     - 0.6%
     - 1.2%
   * - Hold buffers
     - 5,129 (414.0 um2)
     - 5,300 (423.8 um2)
   * - Static drop, VDD and VSS
     - 1.75%, 2.18%
     - 1.91%, 2.38%
   * - Power, workload at TT
     - 104.23 mW at 800 MHz
     - 113.5 mW at 900 MHz
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Lines and branches
     - 100%
     - 100%

Sign-off notes that the workload ran its clock at 1.112 ns against the
mode's 1.111 ns, so the power and the drop are at the grade's own activity
and frequency. The survivor among the mutants is the
one that every level has, bit 1 of the mask pool count's sum stuck at 0.

The worst setup ends are the L2 interface's pending counts and the line
generator's first walk stage, as at placement (record 021):

.. code-block:: text

   45.7  u_l2_if.response[512]$_DFF_P_/QN   -> u_l2_if.pending[6][7]$_DFF_P_/D
   48.0  u_extent.op_cmd[10]$_DFF_P_/QN     -> u_line_gen.w1[0]$_DFFE_PP_/D
   48.1  u_line_gen.w1[221]$_DFF_P_/QN      -> u_l2_if.pending[3][7]$_DFF_P_/D

The other levels
~~~~~~~~~~~~~~~~

The grade's changes reach the base's files in three places: the functional
constraints take a grade's period and budgets when one is set, the floorplan
writes its pin list, and the last repair's hold pad became a setting. None
changes what the base builds. The rebuilt levels were compared with the
release run of 1.1 (record 020) by ``scripts/same_layout.py``, and their
synthesized and final netlists by their hashes:

.. code-block:: text

   same layout: pass, DEF equal (sha256 df93ed0f09bd), GDS equal apart from header dates (11718031 records)
   same layout: pass, DEF equal (sha256 ce81389814fe), GDS equal apart from header dates (11910636 records)
   same layout: pass, DEF equal (sha256 62b8f4752224), GDS equal apart from header dates (12015125 records)

These are the base, ECO one and the ECO revision, in that order, and the
six netlists had equal hashes. The three levels keep the sign-off of record
020. The grade's own layout was the same as the one whose views record 023
read back (``same_layout.py`` against that build: DEF ``c86e79079ebc``).

What was not done
-----------------

- No whole ``make signoff`` of all four levels in one run was made. The base
  and ECO levels were signed off by the release run of 1.1 (record 020), and
  the release run of 1.2 rebuilt them and found the same layouts and
  netlists.
- The bank figures (timing, power and drop) rest on the typical-only bank
  view and are estimates.
- The flow's extraction and sign-off's differ by up to 2.9 ps of hold at the
  bank inputs. We padded for the gap and did not find its cause.
