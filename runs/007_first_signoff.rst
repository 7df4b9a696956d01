First whole sign-off
====================

``signoff run signoff/vlsu.toml --out build/signoff/full`` ran on the layout
of commit ``da622ed`` (RTL and testbench of ``3f3b6d1``), in both modes at SS,
TT and FF, with the supply fed at the 60 VDD and 54 VSS points of the
generated ``[power]`` block. It took 56 minutes on four cores and ended in
SIGNOFF FAIL.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.8457 % (at most 3), 26.9 mV at u_store_buf.g_bank[5].u_bank.u_macro (46.624, 52.704)
         fail drop/VSS: 7.4834 % (at most 3), 52.4 mV at u_store_buf.g_bank[0].u_bank.u_macro (6.34, 18.72)
   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 62 pins over; worst output5485/A 0.7228 ns (at most 0.32), _047820_/Y 0.6381 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _047820_/Y 48.93 fF (at most 46.08)
   FAIL  structure    5 of 6 items passed
         fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  bench, coverage, mutants, gatesim: run test=limits fails at cycle 6306 on the RTL
   ERROR record       runs/signoff.csv has no row for vlsu

Timing met everywhere: worst setup slack +88.3 ps (func, SS), worst hold
slack +4.0 ps (func, FF), and the port registers within the clock check's
bounds. The placement, grid, macros, routing, DRC and LVS checks passed.

Causes
------

``ir``: power at the workload was 104.1 mW, of which 95.0 mW are the 16 banks.
Sign-off adds the 1.5 mW per bank of the specification to the 4.4 mW that the
bank's timing view gives for two clock pins at 800 MHz, so each bank draws
about 5.9 mW. The drop maps show the banks far from their rail's bumps: the
west store column (x 2 to 10 um) is 36 um from the nearest VSS bump column
and the east store column 24 um from the nearest VDD bump column. The current
crosses that distance on M8 and M9 straps 1.6 um wide every 20 um, at 0.4 ohm
a square.

``electrical``: the flow ran its last slew and load repair on placement
estimates. Long routes to the output port buffers and a few wide fanouts then
broke the 320 ps slew limit.

``structure``: the unread inputs are the offset and size bits of the scalar
check (``sc_chk_addr[5:0]``, ``sc_chk_size``) and the low three bits of the
store buffer address (``sc_sb_alloc_addr[2:0]``). The RTL compares whole lines
and keeps a store's word and byte enables, so these bits are unread by design.

The bench failure is in the RTL's ordering logic and is outside the layout.
The record check waits for ``runs/signoff.csv``.

Fixes
-----

* The grid's M8 and M9 straps are now 2 um wide, the deck's widest, every
  6 um, so each 16 um pad feeds two or three straps of its rail (160 VDD and
  144 VSS points).
* The global route stage repairs slew and load on the routes with a 10%
  margin before its timing repair.
* The unread inputs are listed under ``[[allow]]`` with their reason.
* Each bank clock pin's buffer is sized to the register mean and padded when
  early (commit ``56c908e``).

Record 008 gives the figures after these fixes.
