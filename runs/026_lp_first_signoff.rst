Low-power revision, first sign-off
==================================

The first sign-off of the low-power revision (``vlsu_lp``), on the layout of
the trial (run record 025, commit ``c5d0ba5``), failed hold at FF by 4.3 ps at
port registers that the flow read as met. Finding the cause of that, and of
the older gap at the bank inputs, changed the last repair stage of this
revision. This record also holds the count of bank accesses whose data is not
used, and the one enable change that we built and then left out. The second
sign-off is run record 027.

First sign-off
--------------

``sh scripts/signoff_level.sh vlsu_lp`` (the project's checks, then the
sign-off command at 8 threads on cores 0 to 7) ran on the trial's layout.

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 1188 s
           fail hold/func/FF: -0.004255 ns (at least 0), rf_rsp_be[15] to u_rf_if.g_response[2].response_value[15]$_DFF_P_/D; 25 of 32612 endpoints miss, by 0.03415 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vlsu_lp: run once with --record, and commit it
   SIGNOFF FAIL vlsu_lp (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, the power goal among them, at 38.99 mW. The record
check fails on any first run of a level, which needs ``--record``.

Why sign-off reads hold lower than the flow
-------------------------------------------

The flow's last repair stage (``flow/eco.tcl``) extracts the routed layout
in the router's own session, with SS, TT and FF loaded together, and pads
every end under 3 ps. Sign-off extracts with OpenROAD's extractor and times
each corner in a session of its own. We timed the worst ends both ways on the
same databases and changed one thing at a time.

At the bank inputs two causes add up. The router's extraction reads about 9%
more capacitance than OpenROAD's on the same wires (8.9% in all, 10% at the
median net), which slows the data path more than the clock and makes hold
look better. And where a bank's last clock buffer stands at the pin, the
router's timer takes a shielded load of 21.6 fF where OpenROAD's takes the
pin's whole 25.2 fF, so sign-off's capture clock comes 0.8 ps later. For the
base's worst end (store bank 3, ``wdata_in[53]``) the first is 1.3 ps and the
second 0.8 ps of the 2.1 ps gap, and in the 900 MHz grade 3.0 and 0.85 ps.
Loading one corner and reading the SPEF once for each corner changed nothing
at these ends, and the macro's 10% derate acts on its cell delays, not on its
hold check, which is 50.0 ps in both.

.. list-table::
   :header-rows: 1

   * - Worst bank ends at FF, base (ps)
     - Flow
     - OpenROAD's extraction and timing
     - Sign-off
   * - store bank 3, ``wdata_in[53]``
     - 3.45
     - 1.32
     - 1.32
   * - load bank 2, ``wdata_in[13]``
     - 3.51
     - 1.63
     - 1.63
   * - store bank 3, ``wdata_in[20]``
     - 3.71
     - 1.77
     - 1.77
   * - grade, store bank 3, ``wdata_in[30]``
     - 6.05
     - 2.21
     - 2.21

At the port registers a third cause is larger. Each port delay counts from
the register whose clock arrives nearest the mean, which the constraints pick
when they are read. With three corners loaded that register is picked once,
and at FF it is not the one nearest the FF mean. In the trial's last repair
the reference register was ``u_rf_if.write_out[101]`` at 164.0 ps at FF; a
session with FF alone takes ``u_rf_if.g_response[2].response_value[103]`` at
161.0 ps, and sign-off, on its own extraction, ``u_mirror.g_entry[1].line_q[27]``
at 157.9 ps. Every input path thus launched up to 6 ps later in the flow than
at sign-off. Before the last repair OpenROAD read 368 ends under the 3 ps pad,
the worst at -14.0 ps, where the flow read none. The base and the grade kept
their port registers clear of this by chance, since their worst hold ends
were bank inputs.

The fix: OpenROAD's extraction in the last repair
-------------------------------------------------

The released levels keep the stage as they were built. A level that sets
``EXTRACTION=openroad``, as ``vlsu_lp`` does, writes its layout as DEF in each
round of the last repair, and an OpenROAD session (``flow/eco_extract.tcl``)
extracts it with the platform's cut resistances, times it at FF alone, and
writes the SPEF, the worst hold and every end under the pad. The repair reads
that SPEF back, stops on OpenROAD's worst hold, and puts a delay cell in front
of each listed end before its own hold repair, since its own timer can still
read a port register several ps better. Each round takes about two minutes
more.

.. code-block:: text

   eco: round 1, 0 nets over a limit, worst setup 102.3 ps, worst hold -14.0 ps
   eco: 368 ends under the pad at FF in OpenROAD's timing get a delay cell
   eco: round 2, 0 nets over a limit, worst setup 102.3 ps, worst hold 1.5 ps
   eco: 4 ends under the pad at FF in OpenROAD's timing get a delay cell
   eco: round 3, 0 nets over a limit, worst setup 102.3 ps, worst hold 1.7 ps
   eco: 4 ends under the pad at FF in OpenROAD's timing get a delay cell
   eco: round 4, 0 nets over a limit, worst setup 102.3 ps, worst hold 3.0 ps

The released levels do not set ``EXTRACTION``, and their stage runs as before:
the base, ECO one, the ECO revision and the grade rebuilt at commit
``713df8e`` gave final DEFs equal to release 1.2's byte for byte, and GDS files
equal apart from header dates (``scripts/same_layout.py``).

Bank accesses whose data is not used
------------------------------------

``scripts/bank_use.sh`` builds the locked testbench with a monitor bound into
every bank wrapper, runs one bench run and tables each bank port: the cycles
it is enabled, and the writes that are overwritten or never read before the
run ends. It failed as it should on a design description without
``vlsu_line_buf.sv``. On the ECO revision's workload run (7,395 cycles) it
gave:

.. code-block:: text

   bank     port   enabled  percent  wasted overwr.  unread partial  empty w.part. unwrit.  repeat
   load all read      4290    7.25%                                                      0    1397
            write     5816    9.83%    2923    2161     762       0      0       0
   store all read     3680    6.22%                                                   1440    1041
            write     1749    2.96%      36      36       0      19      0    1112

In the load streams alone (the first 514 cycles) every load bank reads in
37.35% and writes in 45.14% of the cycles, and the store banks are idle. The
same run on ``vlsu_lp`` gives the same table, since the revision keeps the
ECO revision's enables.

- Store line reads. A line read enables all eight banks (``store_read_enable``
  in the line generator), and 2,481 of the 3,680 store bank reads fetch a
  word with no byte in the line's mask (1,440 of a row not written since the
  bank's last read, and 1,041 repeats of one). The L2 ignores those words.
- Load fills. A fill writes all eight words of its line, and 2,923 of the
  5,816 load bank writes are overwritten or never read: the words before a
  misaligned op's first byte and after its last (320 in the load streams,
  eight for each of the 40 ops at offset 24), and in the mixed traffic also
  the words that strided and segment ops skip.
- Store writes overwritten before the line leaves: 36, from elements of
  strided stores that land on bytes that an earlier element wrote.

The fills could write only the wanted words with a word mask kept for each of
the 128 load slots, since a fill knows only its slot: 768 flops for the first
and last word of a line, 1,024 for a full mask. That is more area than the
0.85 mW that the 2,923 writes take is worth. The store overwrites follow from
the program. Neither was changed.

The store line read enable
--------------------------

The store read waste has a cheap cure. The line's mask is already read in
the same cycle for ``l2_req_be``, so each bank's read enable can take the OR
of its byte group:

.. code-block:: systemverilog

   assign read_mask = slot_full[line_slot] ? {64{1'b1}} : pool[pool_read];
   assign bank_read_enable[w] = read_enable[w] & (|read_mask[8*w +: 8]);

We built the revision with it (commit ``c0d1c19``) at the same thread count.
The placement then put 1,699 nets across the east load column on M6, 91% of
its 1,875 tracks, against 1,525 (81%) in the trial and 1,543 (82%) in the
base. The global route had no overflow, but the detailed route left 1,563
markers over that column, most of them shorts and end-of-line faults on M6
beside load bank 5, and the last repair's route left 1,093. The nets that
moved were store bank words whose line register the placer put east of the
column (463 of 512 registers, against 370), load bank words taken by logic
east of it (308 nets, against 231), and the line's byte enables (58 more).

Four tries did not bring it back:

- The router's own mending of the markers (``finish_route``) left 1,576.
- Wires between tracks (``detailed_route -spread_off_track``) left 1,948.
- Keeping the load crossbar's registers in the load channel by a region at
  global placement kept other cells out of the channel as well, and the
  global route then overflowed by 185 tracks.
- A 10% reserve of M6 over the bank columns in the global route overflowed
  it by 1,009 tracks, since the crossings could not spread.

The change would save about 0.7 mW of 39 mW. It was taken out again (commit
``713df8e``), and the revision keeps the ECO revision's enables. It waits for
a placement that holds the east load column's M6 below about 85%, which
needs the floorplan to keep the store line register and the load crossbar
west of that column.

Figures
-------

.. list-table::
   :header-rows: 1

   * - ``vlsu_lp``, first sign-off
     - Figure
   * - Setup, func at SS
     - +107.8 ps
   * - Hold, FF (func and shift)
     - -4.3 ps at ``u_rf_if.g_response[2].response_value[15]``, 25 ends
   * - Power on the workload
     - 38.99 mW
   * - Static drop
     - 0.77% (5.39 mV)
   * - Every other check
     - pass
