Low-power revision trial
========================

The low-power revision (``vlsu_lp``) is the ECO revision's RTL with the bank
wrapper's two clock gates applied by ``eco/lp.patch``. We synthesized it and
took it through placement and the clock tree with the base's stage scripts
and pins (``make vlsu_lp-place``, then the tree stage), at 8 threads on
cores 0 to 7 from commit ``c5d0ba5``. Synthesis gave 46,646 cells and 402
clock gates, 32 more than the base's 370, and 14,960 flops, the ECO
revision's.

The first tree put each gate straight on its pin
--------------------------------------------------

The first version of the tree stage placed each gate beside its pin and let
it drive the 25 fF pin itself. The tree builder then hung a buffer below
some gates and not below others, and every gate that drove its pin directly
came out late, even at ``ICGx5``:

.. code-block:: text

   cts: u_load_buf.g_bank\[0\].u_bank.u_macro/wclk on ICGx5 after 0 delay buffers, 14.5 ps from the register mean at SS
   cts: u_load_buf.g_bank\[1\].u_bank.u_macro/rclk on ICGx5 after 0 delay buffers, 12.0 ps from the register mean at SS
   cts: u_store_buf.g_bank\[5\].u_bank.u_macro/wclk on ICGx5 after 0 delay buffers, 13.9 ps from the register mean at SS
   [INFO CTS-0901]  Latency 285.3 - 318.6 ps, skew 33.3 ps, largest slew at a register 40.7 ps, wire 39950 um

An ``ICGx5`` takes about 55 ps to drive the pin at SS, and its large clock
input also slows the buffer in front of it, so its pin landed up to 15 ps
after the register mean. The tree builder also deepened the register tree to
match the gated branches, and its estimate of the latest insertion, 318.6 ps,
was over the 312 ps that the clock report allows. Gates that drove a buffer
landed on the mean.

So each gate now drives a leaf buffer of its own, made in the tree stage
before the tree is built, and the leaf is sized as the base's leaves are. A
pin still more than 8 ps late would take its gate's clock one level up the
tree. No pin needed that in this run.

.. code-block:: text

   [INFO CTS-0901]  Latency 284.8 - 306.6 ps, skew 21.8 ps, largest slew at a register 39.2 ps, wire 39666 um
   cts: u_store_buf.g_bank\[2\].u_bank.u_macro/rclk on BUFx8 after 0 delay buffers, -5.0 ps from the register mean at SS
   cts: u_store_buf.g_bank\[0\].u_bank.u_macro/wclk on BUFx16f after 0 delay buffers, 1.0 ps from the register mean at SS

Every bank pin came out within -5.0 to +1.0 ps of the register mean. The base
rebuilt with the changed tree script gave the same final DEF as release 1.1
(sha256 ``df93ed0f...``), because the new steps act only on pins that a gate
drives.

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - Base (release 1.1)
     - ``vlsu_lp``, gate on the pin
     - ``vlsu_lp``, gate and leaf
   * - Insertion estimate at SS (ps)
     - 265.1 to 300.5
     - 285.3 to 318.6
     - 284.8 to 306.6
   * - Skew estimate (ps)
     - 35.4
     - 33.3
     - 21.8
   * - Worst setup, SS (ps)
     - +64.2
     - +62.5
     - +90.0
   * - Ends short of hold before repair: port, data, scan, bank
     - 2,671, 8, 855, 779
     - 2,679, 6, 1,436, 846
     - 2,518, 2, 817, 646
   * - Hold buffers after the tree stage
     - 3,766
     - 4,422
     - 3,499

Path classes
------------

``make path-classes CLASS_LEVEL=vlsu_lp`` gives the worst setup path of each
class at SS. The bank gate enables are a class of their own. Their worst path
is a store line read enable from the line generator's walk register, and at
placement it had 38.4 ps less slack at the gate than the same path at the
macro's ``ren_in``, which the specification's section Enable timing derives.

.. list-table::
   :header-rows: 1

   * - Class (ps)
     - Base, placed (record 021)
     - ``vlsu_lp``, placed
     - ``vlsu_lp``, routed and extracted
   * - Line generator, first walk stage
     - +99.1
     - +119.4
     - +90.3
   * - L2 interface, pending counts
     - +168.9
     - +171.7
     - +117.4
   * - C2 compare and reduction
     - +431.5
     - +445.6
     - +418.4
   * - Bank inputs
     - +498.3
     - +470.2
     - +388.3
   * - Bank gate enables (32 ends)
     - none
     - +431.8
     - +371.1
   * - Bank outputs (typical-only view)
     - +762.3
     - +765.5
     - +743.3
   * - Input ports
     - +275.4
     - +280.5
     - +155.9
   * - Output ports
     - +252.3
     - +231.0
     - +164.0

To the GDS
----------

``make vlsu_lp`` then ran every stage to the GDS. The global route had no
overflow, the detailed route ended with 0 violations, and the last repair on
the flow's extraction ended at +90.3 ps of setup and +2.8 ps of hold, against
+72.8 and +2.9 ps in the base's last repair. The sign-off of this layout is
run record 026.

Not checked here: timing at FF and hold after routing by sign-off's own
extraction, power and the drop, which the sign-off run gives.
