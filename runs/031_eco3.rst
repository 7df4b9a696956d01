ECO three in metal only
=======================

ECO three adds configuration bit 9, which turns off forwarding from the
mirror. It was made on the low-power revision's routed database, as it would
be once that revision's base layers are taped out: ``flow/eco3.tcl`` wires
the patched netlist's change into spare cells and routes only the nets that
it touches. We built ``vlsu_lp`` and then ``make vlsu_lp_eco3`` at commit
``9da3bfb`` with the bench patch of ``6a69218`` (8 threads, cores 0 to 7),
and ran ``sh scripts/signoff_level.sh vlsu_lp_eco3`` with
``SIGNOFF_FLAGS=--record`` at 7 threads, the level's first recorded run.

.. code-block:: text

   pass  floorplan   floorplan check: all passed; utilization 50.8% at the final database, not judged (macros 15.7, scan flops 19.1, other synthesized logic 11.6, taps 0.6, clock tree 0.8, port buffers 0.5, setup repair 0.8, hold buffers 1.4, ECO logic 0.0, spare cells 0.2), die 158.652 x 189.540 um, 30070.9 um2, chains of 937 to 938 flops
   pass  slvt        SLVT share: pass, 583 of 57637 cells SLVT (1.0%), limit 32%; LVT 52222, RVT 4832; fillers, taps and macros not counted
   pass  clock_SS    clock report: SS passed, skew 26.2 ps, insertion 266.1 to 292.3 ps, slew 45.1 ps
   pass  clock_TT    clock report: TT passed, skew 26.9 ps, insertion 197.3 to 224.2 ps, slew 30.0 ps
   pass  clock_FF    clock report: FF passed, skew 27.0 ps, insertion 158.2 to 185.2 ps, slew 25.4 ps
   pass  scan_shift  scan shift: pass, 16 chains shifted, longest 938 flops
   pass  reset_x     reset X: pass, 9 control outputs known after reset on the RTL and build/vlsu_lp_eco3/pnr/final.v
   pass  grid_frozen grid frozen: pass, VDD and VSS in build/vlsu_lp_eco3/pnr/final.def as in build/vlsu_lp/pnr/12_final.def: 75085 segments, 19798 wires and 55287 vias on M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8
   pass  drop_in     drop-in: pass, die, 2087 pins, 16 banks and 75089 lines of grid against build/pnr/12_final.def: the same
   ...
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vlsu_lp_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ECO moves: pass, 0 moved and 0 removed of 63457 instances (0.00%), limit 2.0%

The mutants of the ECO three logic (``scripts/eco3_mutants.sh``, now part of
``make checks LEVEL=vlsu_lp_eco3``) ran on their own at 7 threads after the
checks above: ``eco3 mutants: pass, 30 of 30 killed with the bench in
build/vlsu_lp_eco3/tb, runs +test=config;+test=reset, in 751 s``.

The change
----------

The patched RTL adds three registers in the line generator, each loaded
through an enable on the free-running clock, and a gate on the mirror's merge
start (see ECO three in the specification). The stage anchors each new cell
at the logic it joins and takes the nearest free spare of its kind:

.. code-block:: text

   eco3: u_line_gen.buffered_forwarding_off on spare16_flop, 12.0 um from its anchor
   eco3: u_line_gen.w1_forwarding_off on spare19_flop, 10.5 um from its anchor
   eco3: u_line_gen.forwarding_off on spare18_flop, 13.5 um from its anchor
   eco3: eco3_walker_next on spare17_aoi22, 17.3 um from its anchor
   eco3: eco3_merging_next_n on spare25_oai21, 4.7 um from its anchor
   ...   (17 cells in all)
   eco3: 30 nets routed again
   eco3: 0 markers after the detailed route
   eco three: 0 cells added, 0 resized, 0 moved, 0 removed of 487764 (0.00% moved or removed)

``make spares LEVEL=vlsu_lp_eco3`` gives the spares used and left:

.. code-block:: text

   kind       ordering       control        store channel  buffer control load channel   L2
   SDFHx1    0 / 12         3 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   INVx1     0 / 36         8 / 63         0 / 9          0 / 6          0 / 9          0 / 9
   NAND2x1   0 / 12         1 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   NOR2x1    0 / 12         0 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   AOI21x1   0 / 12         0 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   OAI21x1   0 / 12         1 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   AOI22x1   0 / 12         4 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   OAI22x1   0 / 12         0 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   XNOR2x1   0 / 12         0 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   BUFx2     0 / 12         0 / 21         0 / 3          0 / 2          0 / 3          0 / 3
   HB1xp67   0 / 11         0 / 22         0 / 3          0 / 2          0 / 3          0 / 3
   used: spare16_aoi22 spare16_flop spare16_inv0 spare16_inv1 spare16_inv2 spare17_aoi22 spare18_aoi22 spare18_flop spare19_aoi22 spare19_flop spare19_inv0 spare19_inv1 spare19_inv2 spare19_nand2 spare25_inv0 spare25_inv1 spare25_oai21
   spares: 17 of 572 used, 555 left

All 17 come from five groups of the control band, four beside the line
generator and one beside the mirror's merge register. The change needed no
buffer or delay cell: no net is long, and hold is met at FF without one.

``python3 scripts/eco_layers.py build/vlsu_lp/pnr/12_final.def
build/vlsu_lp_eco3/pnr/final.def`` compares the two final DEFs' routing:

.. code-block:: text

   eco layers: 30 nets rerouted
     M1                       126 segments added or removed
     M2                       373 segments added or removed
     M3                       223 segments added or removed
     M4                       160 segments added or removed
     M5                       105 segments added or removed
     M6                       48 segments added or removed
     M7                       11 segments added or removed
     via VIA12                126 segments added or removed
     via VIA23                159 segments added or removed
     via VIA34                79 segments added or removed
     via VIA45                70 segments added or removed
     via VIA56                26 segments added or removed
     via VIA67                22 segments added or removed

The 30 nets are the 14 new ones of the change (``eco3_*``), the tie nets of
the five groups whose cells left them, the scan nets of the three flops,
whose outputs now also drive the change's gates, and eight nets of the
existing logic that now feed a spare or are fed by one (for example the
output of ``u_extent.op_cmd[80]``, which now also feeds ``spare16_aoi22``
and ``spare19_aoi22``). Sign-off's frozen check also reads 30 nets
rerouted.

Frozen check
------------

Sign-off's frozen check compares the final DEF with ``vlsu_lp``'s, on every
item of the keep list of ``signoff/vlsu_lp_eco3.toml``:

.. code-block:: text

   frozen base_layers 0 changes
   frozen placement 0 changes
   frozen ports 0 changes
   frozen pins 0 changes
   frozen pin_order 0 changes
   frozen outline 0 changes
   frozen clock_tree 0 changes
   frozen layer/V7 0 changes
   frozen layer/M8 0 changes
   frozen layer/V8 0 changes
   frozen layer/M9 0 changes

Its figures read 0 cells added, 0 removed, 0 resized and 0 moved, and 30
nets rerouted. The keep list has no exception. ``scripts/eco_moved.py``
counts 0 moved and 0 removed of 63,457 instances, and the grid check of
``make checks`` finds VDD and VSS unchanged on every layer.

Timing, power and drop
----------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``vlsu_lp`` (record 030)
     - ``vlsu_lp_eco3``
   * - Setup, func, SS / TT / FF (ps)
     - +108.9 / +221.4 / +260.7
     - +108.9 / +221.9 / +261.0
   * - Hold, func and shift, SS / TT / FF (ps)
     - +10.7 / +6.0 / +3.0
     - +10.7 / +6.0 / +3.0
   * - Setup, shift, SS (ps)
     - +4,537
     - +4,537
   * - Power at TT, workload (mW)
     - 39.13
     - 39.13
   * - Drop, VDD / VSS
     - 0.72% / 0.75%
     - 0.72% / 0.75%
   * - Clock skew / port register skew (ps)
     - 28.3 / 19.1
     - 28.3 / 19.1
   * - Scalar compare C2, routed, at SS (ps)
     - +421.9
     - +421.9

The worst setup and hold paths are those of ``vlsu_lp``, and no path through
the change is among them. The C2 rows come from ``make path-classes
CLASS_STAGE=final CLASS_LEVEL=vlsu_lp_eco3`` and its ``12_final`` run on
``vlsu_lp``. The workload's random packets set bit 9 about half the time,
yet the run takes the same 9,244.3 ns, and its power moves from 39.1297 to
39.1302 mW.

Equivalence
-----------

Sign-off's equiv check proved the final netlist's 935 outputs and 15,036
register next states equal to the synthesized netlist of the patched RTL, and
its rtl check proved that equal to the patched RTL. The equivalence tool
(``make equivalence-vlsu_lp_eco3``, 23 s at 8 threads) proved the final netlist equal
to the patched RTL, with ``scan_en`` held at 0. It maps the three new
registers to their spare flops through ``registers.txt``, which the ECO stage
writes (see the tools README).

The bench
---------

The level's bench is the locked one with ``eco/eco3_bench.patch`` applied to
a copy. It passed its 12 runs, with coverage of 100% of lines and branches
and 29 of 30 and 20 of 20 of sign-off's mutants caught, as at ``vlsu_lp``.
The patch judges every line read under bit 9: no older store may be left in
the mirror in its line, and the read may not come before f + 3 after the last
such store is freed. Its directed cases, in the config and reset runs, are:

* forwarding off with a hit. ``sd`` to 0x1008 and a store at 0x1030 outside
  the load's extent, a packet setting bit 9, then ``vle64.v`` of 0x1000 to
  0x101F. The last store was freed in cycle 7724 and the read came in cycle
  7727, which is f + 3, checked exactly. A younger store in the line does
  not hold the read.
* the bit changed while ops are in flight. A packet setting the bit and one
  clearing it are each held in the line generator while the L2 holds back
  the older load's last line request, with a younger load behind. The older
  load keeps the old value, the younger takes the new, and no packet
  completes before the older request is accepted.
* a reset of the block in mid-traffic with the bit set, and one right after
  a packet setting it completes. After each, the bit is 0 and loads forward
  again.
* an access on ``vi_cmd``, ``l2_rsp``, ``sc_sb_alloc`` and ``sc_chk`` in the
  first cycle that each is ready after that reset.
* a store older by more than half the sequence space (design review T2),
  added after the sign-off above (``bfee619``). ``sd`` to 0x6E0018 with
  ``vseq`` 50 stays in the mirror while 70 ops and 7 packets pass and the
  numbers wrap, then a packet sets bit 9 and ``vle64.v`` 0 reads the store's
  line, 78 numbers past it. No read of the line is accepted while the store
  is in the mirror, and after the free in cycle 10087 the read comes in
  cycle 10090. On an RTL copy whose mirror counted an entry older only within
  64 numbers, the check failed at cycle 10069 with the read under bit 9
  while the older store was in the mirror. The bench with this case passed
  ``signoff run --only lock,design,bench`` on main after the merge (all 12
  runs), and the 30 mutants of the ECO three logic were again all killed.

Each check failed once on a broken RTL copy or a broken stimulus. The
mutants of the ECO three logic (30, over the enables, data, select, reset and
write condition of the three registers, the mirror's merge gate and both port
connections) are all killed by the config and reset runs.

The locked bench, run unchanged on this level's RTL, passes all 12 runs. Its
random packets set bit 9 about half the time, but its reference model
judges data, order and limits, not when a read leaves, and forwarding off
returns the same data because a store is in the L2 before its entry is freed.
So it cannot tell the bit's effect, and it kills none of the 30 mutants.

Still open here: the exact f + 3 check covers two directed cases, and
random traffic is held only to "not before f + 3". The wrap case tests one
distance (78), so a compare with a wider window, say 96, would pass it. In
that case the test frees the store by setting its drain cycle, not through
the drain delay. ``sc_sb_free`` gets no access in the first cycle after the
reset, since the store buffer is empty then. Sign-off's coverage, mutants
and power ran with the bench of ``6a69218``, before the wrap case.

Not run here: ``make signoff`` over all six levels, which the release run of
1.4 is to be. The bank figures rest on the typical-only view and are
estimates.
