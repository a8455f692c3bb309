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

Detailed routing of the third attempt took about 46 minutes at 29 GB, as before. On the extracted wires the threshold ECO left no pin over the slew limit, but hold at -61.3 ps at FF: the converter's leaves took up to 117 ps at FF with the clock on M4 to M7 as well, so the routing layers were not the whole cause. The level-3 net that feeds the worst leaf runs 155 um to eleven leaf buffers, and its estimate at placement is far below the routed delay.

.. code-block:: text

   eco: 0 pins over the slew limit left
   worst slack max -5.47
   worst slack min -61.28
   117.18  476.83 ^ clkbuf_leaf_0_u_convert.gated_clk/Y (BUFx12_ASAP7_75t_L)

A cell ECO on this database (``TOP_ECO_CELLS=1``: 2,408 hold buffers and 47 slew buffers on the extracted wires, 4,878 nets to route again) was killed by the kernel at 28.3 GB during its incremental detailed routing, because the sign-off of the same database ran beside it. It was not run again in this run.

Sign-off
--------

``signoff run`` on a copy of the third attempt's final database (``build/runc``, under the name ``dibbler_shf``), with ``-j 6``:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.005468 ns, scan_lockup_14/Q to g_tile[7].u_tile/scan_in[0]
   FAIL  slack        hold/func/FF: -0.06128 ns, g_tile[4].u_tile/xbar_data[12] to u_convert.high_q[48]$_DFF_P_/D; 594 of 17669 endpoints miss
   FAIL  slack        hold/func/TT: -0.03289 ns; 113 of 17669 endpoints miss
   FAIL  electrical   port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10] ...
   OPEN  clocks       port_skew/func/SS/clk: 0.0586 ns; 270 of 3287 port registers over
   OPEN  clocks       slew/func/TT: 139.62 ps, scan_lockup_15/CLK; 73 of 4907 pins over
   PASS  equiv, rtl   macros: every tile input equal, with the tiles' scan inputs held at 0 beside scan_en
   PASS  electrical   slew at every corner, in both modes
   note: each shf_tile counts with the 5.35 mW of its own run
   SIGNOFF FAIL dibbler_shf (not signed off): 23 passed; failed: equiv, rtl, slack, electrical, levels, record; open: clocks

The failures of ``equiv``, ``rtl`` and ``levels`` are only their rows of ``signoff/pending``, which nothing fails under any more (``levels`` reads the tile's PASS), and they are removed. ``record`` fails on power alone, 162.6 mW against the 120.2 mW recorded in run 021, because each tile now counts with its own run's 5.35 mW. Its power was recorded again (``--only power --record``). The other rows of ``signoff/pending`` carry these figures. The top's DRC ran on 333 of the die's 1,664 windows, as the command chooses them. Hold at SS now passes. The ``scan_out`` ports lost their buffers because placement's port buffering skips an output that the flow's mode holds constant, and ``scan_mode`` is held at 0 there since run 021.

Own checks (``make checks``, ``make scan-flush`` on the same files): every tile copy's port registers lie within 34.3 ps of their mean, and the copies' mean (578.3 ps at SS) equals the top's (579.0 ps), against a spread of 573.1 to 622.0 ps in run 021. The top's port registers lie 59.3 ps from their mean at SS (TT 46.1, FF 40.2). Flat timing gives setup -50.1 ps at SS (``u_read_seq.stage_set`` into tile 7, where the top's view reads +6.7 ps on the same interface) and hold -65.0 ps at FF and +0.8 ps at SS. SLVT is 0.2% of 294,091 cells. All 18 top chains and both tile chains flush.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - This run
   * - hold slack, SS / TT / FF
     - -31.6 / met / -48.6 ps
     - met / -32.9 / -61.3 ps
   * - hold endpoints missed at FF
     - 858
     - 594
   * - pins over the slew limit
     - 59 (0.985 ns)
     - 0
   * - port skew at SS; registers over
     - 94.5 ps; 102
     - 58.6 ps; 270
   * - clock pins over 60 ps at TT
     - 13 (142.6 ps)
     - 73 (139.6 ps)
   * - tile copies' mean arrival against the top's, SS
     - 573.1 to 622.0 ps against 568.6
     - 578.3 ps against 579.0 (mean of all copies)
   * - equiv and rtl, tile inputs that differ
     - 16 and 1,552
     - 0 and 0
   * - setup slack, func, SS
     - +9.4 ps
     - -5.5 ps (lockup latch into tile 7)

What is left and the fixes that it calls for, none of them run: the converter's leaves need their routed delay in the balance (balance after global routing, or estimate the tree's upper nets on the layers that they take); the cell ECO must run alone (or on fewer threads) for the hold misses; the free leaves and tiles must not hang on taps far away, which raised clock slew at 73 pins; ``scan_out[0]`` to ``[15]`` need port buffers placed with ``scan_mode`` released; and the lockup latches' setup into tile 7 needs the latch at SLVT, which ``flow/scripts/eco.tcl`` now allows for latches (committed after this run, not yet run).
