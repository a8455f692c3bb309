026 Build from an empty build folder, with the top's cell ECO
==============================================================

``make signoff`` was started at commit a286295 on an empty ``build/`` folder at 12:46, on 15 cores and 47 GB, to rebuild both levels from the sources, sign them off and give the build's time and peak memory. It is the first run of the top's routing stage at the flow's 20 ps hold margin (commit 98dcaa1) and of its cell ECO with the clock and port-register repair and the delay cells for the last hold endpoints (commits 06a639b and a286295).

The tile
--------

The tile's stages repeat run 022 exactly on 8 threads. It reached its GDS and views in 45 minutes and its sign-off took 7.5 minutes with eight jobs, with the figures of run 022:

.. code-block:: text

   SIGNOFF PASS shf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=3094.8 ... power_mw=5.3503 period_ns=1 setup_slack_ns=0.10133 hold_slack_ns=0.005123

``make handoff-tile`` then wrote and read back every view of the tile beside the top's placement.

The top up to routing
---------------------

Synthesis to detailed placement took 11 minutes and the clock tree 6.5. The tree step's repair added 10,087 hold buffers on the placement's estimate, to 20 ps. The balance on the global route moved the tile taps in four passes. The repair on the global route then fixed 93 setup endpoints and went on to hold at 20 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 2536 endpoints with hold violations.
       final |       0 |    1080 |            0 |    +0.6% |  20.009 |   0.000 | u_rf_capture.port1_data[967]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1080 hold buffers.
   Took 4575 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose

At run 025's margin of 30 ps the same repair had found 5,036 endpoints and stalled. The stage took 81 minutes, and detailed routing 60 minutes on 12 threads at a peak of 29.2 GB, with no violation left.

The cell ECO
------------

On the extracted wires of the routed top the ECO found little to do:

.. code-block:: text

   eco_hold: 19 pins over the slew limit, 561 hold endpoints under 10 ps
   worst slack min -3.91
   eco_clock: 4899 port registers, mean arrival 612.4 ps, 404 beyond 45 ps
   eco_clock: 4 register clock pins over 75 ps at the slow corner
   eco_clock:   u_convert.saturate_q$_DFF_P_/CLK 96.8 ps, driver wire26975 (BUFx16f_ASAP7_75t_SL), 4 pins on net26974
   eco_clock:   u_convert.out_valid$_SDFF_PN0_/CLK 95.6 ps, driver clkbuf_4_15_0_clk_regs (BUFx12_ASAP7_75t_L), 5 pins on clknet_4_15_0_clk_regs
   eco_clock: 61 leaf drivers of port registers swapped
   eco_clock: 4 register clock pins over the limit left, 192 port registers beyond it
   [INFO RSZ-0038] Inserted 42 buffers in 85 nets.
   [INFO RSZ-0032] Inserted 554 hold buffers.
   eco_hold: round 1, 7 endpoints under 10 ps, 7 delay cells to add
   eco_hold: round 2, 3 endpoints under 10 ps, 3 delay cells to add
   eco_hold: round 3, 0 endpoints under 10 ps, 0 delay cells to add
   eco_hold: 608 cells added or resized
   eco_hold: 5708 cells beside them, 7600 nets to route again

The swaps of port-register leaf drivers halved the registers beyond 45 ps. The four slow clock pins did not move: larger or faster drivers do not help, because the slew comes from the wire. A converter register and three lockup latches hang on the long leaf nets of the free tree at the north edge, which need a buffer near their registers.

Its detailed routing of the 7,600 nets took 50 minutes on 12 threads at a peak of about 29.5 GB, from 6,657 violations after its first pass to 786, 568, 75 and, after eight passes, none. The threshold-voltage ECO that follows moved 9 slew drivers and 37 gates on setup paths to SLVT and left the flow's reading at +53.8 ps of setup and +5.9 ps of hold.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 458 s
           fail slew/func/SS: 4 pins over; worst _43153_/C 0.3435 ns (at most 0.32), _43165_/B 0.3427 ns (at most 0.32)
   FAIL  slack        34 of 37 items passed, 461 s
           fail pending/hold/func/*: nothing fails under the pending row dibbler_shf:slack:hold/func/*: remove the row
           fail hold/shift/TT: -0.000687 ns (at least 0), scan_in[17] to u_ring_node.out_valid$_SDFF_PN0_/SI; 1 of 17582 endpoints miss
           fail hold/shift/FF: -0.003582 ns (at least 0), scan_in[17] to u_ring_node.out_valid$_SDFF_PN0_/SI; 1 of 17582 endpoints miss
   OPEN  clocks       11 of 16 items passed, 1740 s
           fail port_skew/func/SS/clk: 0.087947 ns (at most 0.05), u_rf_capture.port1_data[997]$_DFF_P_/CLK at 0.6738, mean 0.5858; 1 of 3286 port registers over
           fail slew/func/TT: 92.653 ps (at most 60), u_convert.saturate_q$_DFF_P_/CLK; 4 of 4907 pins over
   figures: ... cell_area_um2=6513.2 ... power_mw=165.16 period_ns=1 setup_slack_ns=0.039292 hold_slack_ns=-0.003582 timed_endpoints=37541
   SIGNOFF FAIL dibbler_shf (not signed off): 27 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Hold in func now passes at every corner, so the pending row for it no longer matched anything and the check failed on the row itself; the row is removed. Every other item that failed stands in ``signoff/pending``. DRC, LVS, routing, equivalence, IR drop and the level check against the tile pass. Static drop from the 60 bumps is 0.93% on VDD (6.48 mV) and 0.77% on VSS, so with the tile's 0.14% the levels add to 1.34% at 1.25 times the workload's power, against 3%.

What each miss comes from
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Run 026
     - Cause and the fix that it calls for
   * - slew, 4 pins
     - 0.344 ns at SS against 0.32
     - The cell ECO's slew repair used ``HB1xp67`` delay cells as wire buffers (``wire49149``, ``wire49151``) in front of two OR5 gates of the round preparation. Its ``repair_design`` should leave the delay cells out.
   * - hold in shift, 1 endpoint
     - -3.6 ps at FF, -0.7 ps at TT
     - ``scan_in[17]`` feeds the ring chain, but the flow's mode gives it an input delay on ``clk``, which is asynchronous to ``ring_clk``, so no repair timed the path. The flow's mode should constrain it on ``ring_clk`` as shift does.
   * - port skew, 1 register
     - 88.0 ps at SS against 50
     - ``u_rf_capture.port1_data[997]`` hangs alone behind a long-wire buffer of ``repair_design`` (``wire26976``, ``BUFx12f``) on its leaf net. Repair should not buffer clock leaves, or the ECO should take such buffers out.
   * - clock slew, 4 pins
     - 92.7 ps at TT against 60
     - The leaves of ``u_convert.saturate_q``, ``u_convert.out_valid`` and two lockup latches are long wires at the north edge. More drive did not help, so each needs a buffer beside its registers.

Own checks
----------

``check-layout`` and ``scan-flush`` pass (18 of 18 top chains, both tile chains), as does the SLVT share (0.2% of 302,302 cells, the top 0.6% of 61,910). Flat timing across both levels now passes: setup +9.4 ps at SS (``cmd_valid`` into ``u_cmd_queue.cmd_ready``), hold +11.8 ps at SS and +3.3 ps at FF, against run 024's -2.8 ps at FF. ``port_clock`` fails in func on the same register as sign-off (88.5 ps from the mean of 585.3 ps at SS), and the tile copies' port registers now spread 51.3 ps from their mean at SS against run 024's 43.0.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step, run 026
     - Wall time
   * - tile, synthesis to GDS and views (8 threads)
     - 45 min
   * - tile sign-off, eight jobs
     - 7.5 min
   * - top, synthesis to placement
     - 11 min
   * - top, clock tree and repair
     - 6.5 min
   * - top, balance on the global route
     - 6 min
   * - top, global route and repair
     - 81 min
   * - top, detailed routing (12 threads, 29.2 GB)
     - 60 min
   * - top, cell ECO, its routing and the threshold ECO
     - 57 min
   * - top, final report and GDS
     - 15 min
   * - top sign-off, eight jobs
     - 50 min
   * - own checks
     - 15 min
   * - ``make signoff`` in all (peak resident memory 31.7 GB, GNU time)
     - 5 h 56 min

``make handoff-tile`` and ``make handoff-top`` wrote and read back every view of both levels beside the top's run, on three threads. ``make pictures`` and ``make drop-map`` drew the committed pictures from this run's GDS and sign-off. ``signoff run --release`` was not run on the top, because it cannot pass with items open. The four fixes in the table above are not made, and each calls for the top's ECO stage to run again.
