023 Top clock tree balanced to the tiles, and its routing layers
================================================================

The top was taken from synthesis to GDS three times on the signed-off tile of run 022 (12 threads). Each attempt fixed what the one before it showed. Synthesis and placement did not change between them.

Changes before the first attempt
--------------------------------

Run 021 left hold (-48.6 ps at FF), slew at the SE pins of cloned clock gates, port skew (94.5 ps) and clock slew at the lockup latches open. Its causes and the changes that answer them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause in run 021
     - Change
   * - the tree builder cloned a clock gate for a lockup latch on its gated net, and the clone's SE pin lay 330 um from its ``scan_en`` branch
     - each lockup latch hangs on the ungated clock; a clone's SE pin moves to the nearest ``scan_en`` net
   * - hold repair after the tree spent 8,000 rounds on one SE pin behind ``scan_en``, which sign-off holds constant
     - no hold check from ``scan_en`` in the flow's mode; HB4 delay cells mend what repair leaves
   * - ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132), and the free leaves lay 72 ps after the mean
     - ``gate_clock.tcl`` balances the free leaves as it does the gates
   * - the tiles sat on the macro tree, and their registers were clocked about 100 ps before the converter's at FF
     - each tile hangs on a buffer of its own at the tap that brings its registers, one tile latency (220.9 ps at SS, from the tile's view) after its pin, to the top's mean; taps are tried where the estimate misses

With these, hold repair after the tree reached its 20 ps margin but for the endpoints that the delay cells then took:

.. code-block:: text

   gate_clock: 4766 registers, mean arrival 656.0 ps, 143 on free branches at 677.9 ps
   gate_clock: g_tile\[7\].u_tile tried 8 taps, 9.6 ps from its aim
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2436 hold buffers.
   post_cts: round 1, 312 hold endpoints under the margin, worst -45.1 ps
   post_cts: round 2, 11 hold endpoints under the margin, worst -10.9 ps

Every tile's registers lay within -4.6 and +17.2 ps of the top's mean on the estimate, against -23.9 to +89.4 ps before the trial of taps.

First attempt: clock wires on M2 to M4
--------------------------------------

Detailed routing took 46 minutes at 29.0 GB. On the extracted wires the threshold ECO left 41 pins over the slew limit and hold at -42.7 ps at FF:

.. code-block:: text

   eco: 41 pins over the slew limit left
   worst slack min -42.72
   u_convert.high_q[844]$_DFF_P_/D   469.76  427.04  -42.72 (VIOLATED)
   119.25  473.62 ^ clkbuf_leaf_76_u_convert.gated_clk/Y (BUFx12_ASAP7_75t_L)
   _40068_/A                         320.00 2339.80 -2019.80 (VIOLATED)

The converter's leaf took 119 ps at FF, where the estimate had it well inside the tree's balance. The router had put the clock nets mostly on M2 to M4, at 46 and 36 ohm/um on M2 and M3, while the tree is estimated and balanced on M5 at 19 ohm/um. The worst slew lay on ``scan_mode``, which drove 29 loads across the die from its port unbuffered: the flow's mode holds it at 0, and repair skips a net under case analysis. The other slew misses sat on enable and SE nets of clock gates that the tree builder had moved.

The second attempt routed the clock on M4 to M7 (``flow/dibbler_shf/pre_route.tcl``) and was stopped during detailed routing once the ``scan_mode`` net was found, because the ECO could not have repaired it either.

Third attempt
-------------

The routing layers of the second attempt stay, and ``post_cts.tcl`` repairs slew and fanout over the whole top after the tree with ``scan_mode`` released from its case analysis (21 nets, 51 buffers, ``scan_mode`` now drives one buffer).
