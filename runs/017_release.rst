Release sign-off of the three revisions
========================================

``make signoff SIGNOFF_FLAGS=--record CORES=0-7 THREADS=8 SIGNOFF_CORES=0-13
SIGNOFF_THREADS=7 SIGNOFF_JOBS=2`` ran in a checkout of ``2f49d0c`` whose build
folder started empty. It built the base from the RTL to the GDS, both ECO
levels on it, ran the project's checks of each level and then the sign-off
command on each, two levels at a time, and wrote the figures of all three
into ``runs/signoff.csv``. The base is the frozen RTL with the pool fix of
``2dead07``. The bench files were those of ``412e308``; the case that fills
the whole mask pool joined ``+test=review`` later, in ``b3cdec0``.

.. code-block:: text

   SIGNOFF PASS vlsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vlsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks, per level:

.. code-block:: text

   vlsu
   FAIL  floorplan   floorplan check: 1 failed: utilization 50.0% of the core, target 46 +- 3
   pass  slvt        SLVT share: pass, 337 of 56144 cells SLVT (0.6%), limit 32%
   pass  clock_SS    clock report: SS passed, skew 22.1 ps, insertion 261.1 to 283.2 ps, slew 44.0 ps
   pass  clock_TT    clock report: TT passed, skew 17.8 ps, insertion 197.0 to 214.8 ps, slew 29.8 ps
   pass  clock_FF    clock report: FF passed, skew 19.6 ps, insertion 158.7 to 178.3 ps, slew 24.8 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 927 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/pnr/12_final.v
   vlsu_eco1
   FAIL  floorplan   floorplan check: 1 failed: utilization 50.9% of the core, target 46 +- 3
   pass  slvt        SLVT share: pass, 357 of 57950 cells SLVT (0.6%), limit 32%
   pass  clock_SS    clock report: SS passed, skew 22.6 ps, insertion 261.2 to 283.8 ps, slew 44.0 ps
   pass  clock_TT    clock report: TT passed, skew 17.7 ps, insertion 197.2 to 214.8 ps, slew 29.8 ps
   pass  clock_FF    clock report: FF passed, skew 19.5 ps, insertion 158.8 to 178.4 ps, slew 24.8 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 943 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/eco1/pnr/final.v
   ECO moves: pass, 0 moved and 0 removed of 61964 instances (0.00%), limit 2.0%
   vlsu_eco2
   FAIL  floorplan   floorplan check: 1 failed: utilization 51.2% of the core, target 46 +- 3
   pass  slvt        SLVT share: pass, 373 of 58419 cells SLVT (0.6%), limit 32%
   pass  clock_SS    clock report: SS passed, skew 23.1 ps, insertion 261.6 to 284.7 ps, slew 44.0 ps
   pass  clock_TT    clock report: TT passed, skew 16.7 ps, insertion 198.6 to 215.3 ps, slew 29.8 ps
   pass  clock_FF    clock report: FF passed, skew 18.7 ps, insertion 159.7 to 178.4 ps, slew 24.8 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 943 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/eco2/pnr/final.v
   ECO moves: pass, 0 moved and 0 removed of 63770 instances (0.00%), limit 2.0%

Against record 012
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 012 (``60c931f``)
     - Base, this run
     - ECO one
     - ECO revision
   * - Worst setup, func, SS
     - +113.1 ps
     - +83.3 ps
     - +83.1 ps
     - +83.3 ps
   * - C2, compare and reduction to the verdict, SS
     - not recorded
     - +443.1 ps
     - +372.2 ps
     - +332.8 ps
   * - Worst hold, FF, func and shift
     - +6.2 ps
     - +1.3 ps
     - +1.2 ps
     - +1.4 ps
   * - Static drop, VDD and VSS
     - 1.75%, 2.18%
     - 1.75%, 2.18%
     - 1.75%, 2.18%
     - 1.75%, 2.18%
   * - Power, workload at TT
     - 103.8 mW
     - 103.84 mW
     - 104.24 mW
     - 104.23 mW
   * - Placed cells, utilization
     - 60,928, 50.7%
     - 56,144, 50.0%
     - 57,950, 50.9%
     - 58,419, 51.2%
   * - Hold buffers
     - 9,458 (614 um2)
     - 5,094 (412 um2)
     - 
     - 
   * - Port skew, clock skew (sign-off)
     - 11.3 ps, 22.3 ps
     - 11.5 ps, 21.9 ps
     - 11.4 ps, 21.9 ps
     - 11.3 ps, 21.7 ps
   * - Mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 100%
     - 93.3%, 100%
     - 93.3%, 100%

Setup is 30 ps below record 012 at every level. The worst paths end in the
line generator's first walk stage and the L2 interface's pending counts
(below), and the C2 path keeps over 370 ps at every level, against the 100 ps
that the specification kept for ECO one. Hold is met by 1.2 to 1.3 ps, the
margin that the last stage's 3 ps pad leaves after sign-off's extraction.

Worst paths of the base
-----------------------

From the sign-off's slack tables (``scripts/worst_paths.py``):

.. list-table:: Worst setup endpoints, func, SS
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit of the end
   * - 83.3
     - ``u_extent.op_cmd[8]$_DFF_P_/QN``
     - ``u_line_gen.w1[236]$_DFF_P_/D``
     - line generator
   * - 85.6
     - ``u_line_gen.u_load_walk.position[5]$_DFFE_PP_/QN``
     - ``u_line_gen.load_queue_count[4]$_DFF_P_/D``
     - line generator
   * - 85.9
     - ``u_extent.op_cmd[11]$_DFF_P_/QN``
     - ``u_line_gen.w1[1]$_DFFE_PP_/D``
     - line generator
   * - 89.3
     - ``u_line_gen.u_load_walk.position[5]$_DFFE_PP_/QN``
     - ``u_line_gen.load_queue_count[3]$_DFF_P_/D``
     - line generator
   * - 90.9
     - ``u_l2_if.response[514]$_DFF_P_/QN``
     - ``u_l2_if.pending[15][7]$_DFF_P_/D``
     - L2 interface
   * - 94.4
     - ``u_extent.op_cmd[10]$_DFF_P_/QN``
     - ``u_line_gen.w1[0]$_DFFE_PP_/D``
     - line generator
   * - 96.6
     - ``u_extent.op_cmd[8]$_DFF_P_/QN``
     - ``u_line_gen.w1[234]$_DFF_P_/D``
     - line generator
   * - 99.6
     - ``u_line_gen.u_load_walk.op[48]$_DFF_P_/QN``
     - ``u_line_gen.u_load_walk.u_gate_position.u_cell/ENA``
     - line generator
   * - 101.3
     - ``u_line_gen.w1[216]$_DFF_P_/QN``
     - ``u_l2_if.pending[7][7]$_DFF_P_/D``
     - L2 interface
   * - 102.1
     - ``u_l2_if.response[514]$_DFF_P_/QN``
     - ``u_l2_if.pending[15][6]$_DFF_P_/D``
     - L2 interface

.. list-table:: Worst hold endpoints, func, FF
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit of the end
   * - 1.3
     - ``u_store_align.write_data[245]$_DFF_P_/QN``
     - ``u_store_buf.g_bank[3].u_bank.u_macro/wdata_in[53]``
     - store line buffer
   * - 1.6
     - ``u_rf_if.g_response[3].response_value[287]$_DFF_P_/QN``
     - ``u_rf_if.g_response[2].response_value[287]$_DFF_P_/SI``
     - register file interface
   * - 1.6
     - ``u_l2_if.response[141]$_DFF_P_/QN``
     - ``u_load_buf.g_bank[2].u_bank.u_macro/wdata_in[13]``
     - load line buffer
   * - 1.8
     - ``u_store_align.write_data[212]$_DFF_P_/QN``
     - ``u_store_buf.g_bank[3].u_bank.u_macro/wdata_in[20]``
     - store line buffer
   * - 1.8
     - ``u_l2_if.request_skid[438]$_DFF_P_/QN``
     - ``u_l2_if.request_out[437]$_DFF_P_/SI``
     - L2 interface
   * - 1.9
     - ``u_order.g_entry[7].first_q[25]$_DFF_P_/QN``
     - ``u_rf_if.g_response[3].response_value[175]$_DFF_P_/SI``
     - register file interface
   * - 1.9
     - ``u_store_align.write_data[244]$_DFF_P_/QN``
     - ``u_store_buf.g_bank[3].u_bank.u_macro/wdata_in[52]``
     - store line buffer
   * - 2.0
     - ``u_store_buf.g_store.g_pool[9].value[63]$_DFF_P_/QN``
     - ``u_store_buf.g_store.g_pool[6].value[63]$_DFF_P_/SI``
     - store line buffer
   * - 2.0
     - ``u_l2_if.response[142]$_DFF_P_/QN``
     - ``u_load_buf.g_bank[2].u_bank.u_macro/wdata_in[14]``
     - load line buffer
   * - 2.0
     - ``u_l2_if.request_skid[420]$_DFF_P_/QN``
     - ``u_l2_if.request_out[148]$_DFF_P_/SI``
     - L2 interface

.. list-table:: Worst hold endpoints, shift, FF
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit of the end
   * - 1.3
     - ``u_store_align.write_data[245]$_DFF_P_/QN``
     - ``u_store_buf.g_bank[3].u_bank.u_macro/wdata_in[53]``
     - store line buffer
   * - 1.6
     - ``u_rf_if.g_response[3].response_value[287]$_DFF_P_/QN``
     - ``u_rf_if.g_response[2].response_value[287]$_DFF_P_/SI``
     - register file interface
   * - 1.6
     - ``u_l2_if.response[141]$_DFF_P_/QN``
     - ``u_load_buf.g_bank[2].u_bank.u_macro/wdata_in[13]``
     - load line buffer
   * - 1.8
     - ``u_store_align.write_data[212]$_DFF_P_/QN``
     - ``u_store_buf.g_bank[3].u_bank.u_macro/wdata_in[20]``
     - store line buffer
   * - 1.8
     - ``u_l2_if.request_skid[438]$_DFF_P_/QN``
     - ``u_l2_if.request_out[437]$_DFF_P_/SI``
     - L2 interface
   * - 1.9
     - ``u_order.g_entry[7].first_q[25]$_DFF_P_/QN``
     - ``u_rf_if.g_response[3].response_value[175]$_DFF_P_/SI``
     - register file interface
   * - 1.9
     - ``u_store_align.write_data[244]$_DFF_P_/QN``
     - ``u_store_buf.g_bank[3].u_bank.u_macro/wdata_in[52]``
     - store line buffer
   * - 2.0
     - ``u_store_buf.g_store.g_pool[9].value[63]$_DFF_P_/QN``
     - ``u_store_buf.g_store.g_pool[6].value[63]$_DFF_P_/SI``
     - store line buffer
   * - 2.0
     - ``u_l2_if.response[142]$_DFF_P_/QN``
     - ``u_load_buf.g_bank[2].u_bank.u_macro/wdata_in[14]``
     - load line buffer
   * - 2.0
     - ``u_l2_if.request_skid[420]$_DFF_P_/QN``
     - ``u_l2_if.request_out[148]$_DFF_P_/SI``
     - L2 interface

C2 (scalar compare and reduction to the verdict), func, SS: 443.1 ps, from ``u_order.g_group[1].line[25]$_DFF_P_/QN``

What is open
------------

- Utilization misses at every level (``signoff/pending``, record 014).
- Mutant survivors: at every level, bit 1 of the pool count's sum in the
  line buffer's write ready (``rtl/vlsu_line_buf.sv`` line 156) stuck at 0.
  The count never exceeds 16, so that bit only matters for a sum of 18 or
  more, which no input reaches; the proof that would replace the mutant did
  not finish. ECO one's draw also leaves bit 27 of a carry row of the
  extent's first stage stuck at 0; no test yet makes that carry.
- The bank figures (timing, power, drop) rest on the typical-only bank view
  and are estimates.
- The DRC deck ran on the windows that it draws, as in record 012.
