Whole sign-off of the frozen RTL
================================

``make signoff SIGNOFF_FLAGS=--record CORES=0-7 THREADS=8`` ran in a clean
checkout of commit ``60c931f``, which holds the RTL frozen at ``f0c170e``
(``vi_cmd_emul``, and ``sc_ready`` held after reset until the L2 is idle), the
frozen outline and the free south end of the load channel. It rebuilt the
flow from synthesis to the GDS, ran the project's checks and then the whole
sign-off, which took 57 minutes with 8 threads. The sign-off command passed
every check, and the project's floorplan check failed on utilization.

.. code-block:: text

   FAIL  floorplan   floorplan check: 1 failed: utilization 50.7% of the core, target 46 +- 3
   pass  slvt        SLVT share: pass, 433 of 60928 cells SLVT (0.7%), limit 32%
   pass  clock_SS    clock report: SS passed, skew 23.3 ps, insertion 276.6 to 300.0 ps, slew 41.1 ps
   pass  clock_TT    clock report: TT passed, skew 17.6 ps, insertion 206.5 to 224.1 ps, slew 29.3 ps
   pass  clock_FF    clock report: FF passed, skew 18.3 ps, insertion 165.4 to 183.7 ps, slew 24.2 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 927 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/synth/vlsu.v

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vlsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record of figures, ``runs/signoff.csv``, was written by this run.

Utilization
-----------

The floorplan fills 46.0% of the core with the synthesized cells (flops at
their scan twins' area) and the macros, and placement reaches 48.0% with the
port buffers and repair. The clock tree and the hold repair then add about
800 um2, and 9,458 of the 60,928 cells are hold buffers. The plan counted
9,000 um2 of cells after the tree and repair, and the final database holds
9,838 um2, so the final utilization is 50.7% against the 46% target. The
item stays open in ``signoff/pending``.

To see where the hold buffers go, the tree stage of the same commit was run
once more with a count of the endpoints within the 5 ps hold margin just
before its main hold repair (a print added for the run and not kept):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Short of hold
     - Met, within 5 ps
   * - Flop data inputs (D)
     - 2,697
     - 89
   * - Scan inputs (SI)
     - 446
     - 1,728
   * - Bank inputs
     - 743
     - 125

That repair inserted 6,169 buffers for these 5,828 endpoints, and the repair
on the global routes added most of the rest. Nearly all of the data inputs
short of hold belong to input port registers: the register file response
entries (1,049), the L2 response register and its skid buffer (1,033), the
command queue entries (484) and the scalar port registers. Their minimum
input delay of 0 counts from the mean clock arrival, so a port register
clocked later than the mean by more than its input buffer's delay misses hold
at FF. ``l2_rsp_data[5]``, for example, reaches ``response_skid[5]`` through
14 ps of input buffer, and that flop is clocked 26.5 ps after the reference
register. Clocking the input port registers ahead of the mean, within the
30 ps that sign-off's clock check allows, would remove most of these
buffers, and is the next step. The 1,728 scan inputs that meet hold by less
than the margin cost about as many buffers again. Neither has been tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 010 (``7dc6471``)
     - This run (``60c931f``)
   * - Worst setup, SS, func
     - +110.4 ps
     - +113.1 ps
   * - Worst hold, FF, func and shift
     - +8.2 ps
     - +6.2 ps
   * - Static drop, VDD and VSS
     - 1.75%, 2.18%
     - 1.75%, 2.18%
   * - Power, workload
     - 104.5 mW
     - 103.8 mW (95.0 mW in the banks)
   * - Cells after routing, utilization
     - 63,050, 51.3%
     - 60,928, 50.7%
   * - Wire length
     - 576,093 um
     - 533,921 um
   * - Port skew, clock skew
     - 13.0 ps, 24.4 ps
     - 11.3 ps, 22.3 ps
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 90%, 90%
     - 96.7%, 95%

Two mutants survive. One forces a push into entry 5 of the store mask pool,
which only matters when all 16 masks are held, and a completing line write
waits while 15 are. The other starts the load slot pointer at slot 1 after
reset, which changes only the slot number in ``l2_req_tag``, and the
interface specification leaves that free.

The DRC deck ran on 61 of the die's 304 windows, as it draws them, and the
bank timing, power and drop rest on the typical-only bank view and the
estimated 1.5 mW per bank.
