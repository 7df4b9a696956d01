Scan shift timing with every flop clocked
=========================================

Sign-off times the shift mode from ``constraints/vlsu_shift.sdc``, which
holds ``scan_en`` at 1 by case analysis on the port. The kit's ICG has a
``when`` condition on two of its three CLK to GCLK arcs, and under the
constant on its test pin openroad takes the plain rising arc out, so no
rising clock edge leaves any gate. In shift, then, only the flops behind no
gate have a clock: 554 of the base's 14,820 scan inputs have a hold check,
and the rest are unconstrained. Sign-off's shift figures all passed (record
029) but covered only those 554. In openroad on the base's final DEF, with
the shift constraints:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 18.46:20.41
     v -> v 18.98:20.92
   PROBE port case 1: SI pins with a hold check 554 of 14820

The flow has repaired shift hold since the first layout with the flops' scan
enables held instead (design review R12), so the gated flops were repaired
but not signed off in shift. ``scripts/shift_timing.tcl`` now times a level's
final DEF in openroad, the timer that sign-off runs: it extracts the routes
with the same rules and via resistances as the last repair, reads the shift
constraints, takes the case analysis off the port, holds the SE pins of the
scan flops at 1, and fails unless every scan input has a hold check and
hold and setup are met. ``make checks`` runs it at SS and FF as
``shift_SS`` and ``shift_FF``.

Results
-------

The check ran on release 1.4's six layouts (record 034), on core 14 with one
thread, about 110 s per corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan inputs timed (with the port's case analysis)
     - Hold SS / FF (ps)
     - Hold FF on scan inputs (ps)
     - Setup SS (ps)
   * - ``vlsu``
     - 14,820 of 14,820 (554)
     - +9.5 / +1.3
     - +1.6
     - +3,981.8
   * - ``vlsu_eco1``
     - 14,894 of 14,894 (556)
     - +9.5 / +1.2
     - +1.6
     - +3,981.1
   * - ``vlsu_eco2``
     - 14,960 of 14,960 (616)
     - +9.5 / +1.4
     - +1.6
     - +3,984.1
   * - ``vlsu_900``
     - 14,960 of 14,960 (620)
     - +10.9 / +2.2
     - +3.5
     - +3,758.4
   * - ``vlsu_lp``
     - 15,004 of 15,004 (598)
     - +10.7 / +3.0
     - +3.0
     - +3,628.0
   * - ``vlsu_lp_eco3``
     - 15,004 of 15,004 (598)
     - +10.7 / +3.0
     - +3.0
     - +3,628.4

Every level passes. In the base the worst hold in shift is at a bank input
and equals sign-off's hold at FF in record 029 (+1.3 ps), as it does at the
other levels, and the worst scan input, between two ``u_rf_if`` response
registers, has +1.6 ps at FF.

The check failed as it should on the base's clock tree stage, written as
DEF before the shift hold repair and timed on placement parasitics:

.. code-block:: text

   shift timing at FF (placement): 14820 of 14820 scan inputs timed (554 with the case analysis on scan_en), hold -30.3 ps (scan inputs -25.1) with 2420 ends under 0, setup +4335.0 ps: FAIL

``make checks LEVEL=vlsu`` and ``LEVEL=vlsu_lp`` at commit ``0c92032``, on
the same layouts, ran the check as ``shift_SS`` and ``shift_FF`` and gave the
same lines, with every other check passing as in record 034.

What is open
------------

Sign-off's own shift mode still reads the port's case analysis, so its
shift hold and setup cover 554 to 620 scan inputs a level. Holding the SE
pins in ``constraints/vlsu_shift.sdc`` would let sign-off time them all, but
it changes the constraints of every released level and the figures that
sign-off records for them (``timed_endpoints`` at least), so it needs a
release of its own. Until then this check stands in, and it runs only in
``make checks``, not in CI.

Correction
----------

The premise above is wrong for sign-off. The counts of 554 to 620 came from
openroad reading the kit's Liberty as it ships, through the flow's own view
setup, which is what ``scripts/shift_timing.tcl`` did. The sign-off command
times with its own copy of the kit's sequential Liberty, in which the
condition ``(ENA) + (!ENA * SE)`` on the ICG's CLK to GCLK falling arc is
removed. The case analysis on ``scan_en`` then leaves the rising arc in
place, and the clock reaches every gated flop in shift.

Record 017 already showed it. Its table of sign-off's worst shift hold ends
at FF, read from sign-off's own shift timing, lists paths whose flops sit
behind clock gates:

.. code-block:: text

   1.6  u_rf_if.g_response[3].response_value[287]$_DFF_P_/QN -> u_rf_if.g_response[2].response_value[287]$_DFF_P_/SI
   2.0  u_store_buf.g_store.g_pool[9].value[63]$_DFF_P_/QN   -> u_store_buf.g_store.g_pool[6].value[63]$_DFF_P_/SI

The shift constraints have not changed since. Sign-off's shift checks
therefore cover every scan input at every level, and this check repeated
one of them. It has been taken out of ``make checks`` and the tree at
``8c3edb6`` and ``80b8723``. The figures above stand as openroad's on those
layouts with the SE pins held, and no sign-off figure changes. The
integration notes keep the advice to hold the flops' SE pins at 1, which
is right for a timer that reads the kit's Liberty unchanged.
