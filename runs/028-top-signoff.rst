028 The top signs off after its cell ECO
=======================================

Run 027 left the top with slew misses on 5 pins. Two changes to the cell ECO followed, and ``make signoff SIGNOFF_STEPS="signoff-top check-layout scan-flush checks"`` ran at commit f45f0b5 from run 026's routed top, whose stages up to routing had unchanged inputs. The tile was not run again: its stages and views are those of run 026, and its sign-off of run 027 stands.

Changes
-------

- The ECO's session sets the flow's excluded cells (``DONT_USE_CELLS``) before any repair (f45f0b5). ORFS sets them in each stage's script and not in ``load_design``, so in runs 026 and 027 the ECO's slew repair placed ``HB1xp67`` delay cells as wire buffers.
- A tree buffer that lies over 20 um from all its loads, where a load pin reads over 280 ps, moves to the centre of its loads (2751b9b).

A first start at 2751b9b also turned delay cells that drive long nets into buffers before the slew repair. It found none, because the delay cells came from the same session's repair that followed, and it was stopped during its routing. That step was taken out again, and the excluded cells put in.

The ECO
-------

.. code-block:: text

   eco_clock: clkbuf_3_4_0_u_convert.gated_clk moved 117.5 um to the centre of its loads, worst load slew 322.5 ps
   eco_clock: u_rf_capture.port1_data[997]$_DFF_P_/CLK from net26975 to clknet_leaf_17_u_rf_capture.port1_clk, 9.4 um from its driver
   eco_clock: 3 clock pins of clknet_4_15_0_clk_regs moved to eco_clock_buffer_0
   eco_clock: 1 clock pins of net26974 moved to eco_clock_buffer_1
   [INFO RSZ-0038] Inserted 44 buffers in 85 nets.
   [INFO RSZ-0032] Inserted 560 hold buffers.
   eco_hold: round 1, 0 endpoints under 10 ps, 0 delay cells to add
   eco_hold: 607 cells added or resized
   eco_hold: 3 pins over the slew limit, 2 hold endpoints under 10 ps     (shift pass)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: pass 1, 3 pins over the slew limit, 3 drivers to SLVT
   eco: 0 pins over the slew limit left
   eco: pass 1, 16 setup endpoints under 50 ps, 85 cells to SLVT
   worst slack max 55.14
   worst slack min 10.71

With only the flow's cells allowed, the slew repair left 3 pins over the limit on the extracted wires where run 027 had left 16, and the threshold ECO cleared them. The hold repair needed no delay cells of its own after it. The first cell pass took 40 minutes and the shift pass 30, each mostly detailed routing.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 251 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  clocks       16 of 16 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 2603 s
   figures: ... cell_area_um2=6497.3 wire_length_um=1.162e+06 power_mw=165.16 period_ns=1 setup_slack_ns=0.053192 hold_slack_ns=0.010707 timed_endpoints=37541 exceptions=14 excepted_endpoints=354 max_delays_ns=11
   SIGNOFF PASS dibbler_shf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Run 026
     - Run 027
     - Run 028
   * - setup at SS
     - +39.3 ps
     - +38.2 ps
     - +53.2 ps
   * - hold, worst corner and mode
     - -3.6 ps (shift, FF)
     - +10.7 ps (FF)
     - +10.7 ps (FF)
   * - slew, worst pin
     - 0.344 ns (SS), 4 pins over
     - 0.344 ns (SS), 5 pins over
     - 0.3192 ns (SS), none over
   * - port skew
     - 88.0 ps (SS)
     - 35.0 ps (FF)
     - 37.9 ps (SS)
   * - clock-pin slew at TT
     - 92.7 ps
     - 33.6 ps
     - 33.6 ps
   * - static drop, VDD
     - 0.93%
     - 0.93%
     - 0.93%
   * - verdict
     - FAIL
     - FAIL (stale rows), electrical open
     - PASS

The worst slew is 0.8 ps under the limit (``place21463/Y`` at SS), so a later change to the top's logic needs the slew repair to keep its margin.

Own checks
----------

``check-layout`` passes on the final layouts of both levels, and ``scan-flush`` on both tile chains and all 18 top chains. The SLVT share is 0.3% of 302,304 cells (the top 0.7% of 61,912). Flat timing passes with setup +33.7 ps at SS, hold +19.4 ps at SS and +3.3 ps at FF.

``port_clock`` passes for the top's port registers (37.3 ps from their mean at SS) and fails in func for the tile copies, as in run 027:

.. code-block:: text

   port_clock: tile clk      SS  mean  630.2 ps,  4752 port registers  578.8 to  661.0 ps, skew  82.3 ps,  51.4 ps from the mean (at most 50.0)  FAIL
   port_clock: clk SS  tile copies' mean 602.8 to 646.1 ps, top's mean 599.4 ps
   checks: FAIL in port_clock/func
   signoff: FAIL in checks

The ECO does not touch the tiles' clock buffers, so the copies' spread is that of run 026. A probe of an ECO step that hangs each tile's clock buffer on the tap that brings its pin nearest the tiles' mean, on run 026's routed top, moved tile 3 (+21 ps from the mean) to a tap 4.5 ps from it, but found no tap within 80 um of tile 7's buffer that is later than its own: tile 7 lies at the east end of the row, 35.6 ps before the mean. The step was not committed. Closing the miss needs a tap further away, with its wire counted, or a delay stage in front of tile 7's clock buffer.

Time
----

The run took 2 hours 20 minutes with a peak resident memory of 31.6 GB (GNU time): 40 minutes for the first cell pass, 30 for the shift pass, 2 for the threshold ECO, 8 for the final report and GDS, 43 for sign-off with eight jobs and 17 for ``check-layout``, ``scan-flush`` and the own checks. ``make handoff-top`` then wrote and read back every view of the top from this run in 15 minutes, and ``make pictures-top`` and ``make drop-map`` drew the committed pictures from it. ``signoff run signoff/dibbler_shf.toml --release`` on this layout, at commit c7c707e, gave ``SIGNOFF PASS dibbler_shf: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` in 53 minutes. The release bars do not read the own checks, so ``port_clock`` still keeps the design from being signed off.
