030 Both levels sign off and every own check passes
===================================================

Run 029 closed ``port_clock`` but left one pin over the slew limit, which the threshold step of the cell ECO had made by slowing a buffer for hold. Two fixes followed: that step keeps a cell's flavor where the slower one raises the count of pins over the slew limit (commit 5ac1767), and the cell ECO repairs hold to 15 ps instead of 10 (commit 464b053). ``make signoff`` ran from a fresh clone at 464b053, with ``build/`` linked to the build folder of the runs before it. Every stage up to the top's routing found its inputs unchanged, so the tile's and the top's databases up to routing are those of run 026, which built them from an empty build folder at commit a286295. The tile's ECO and final stages ran again, because ``flow/scripts/eco.tcl`` is an input of both levels' ECO, and gave the same views as before (the Liberty views, the LEF and the netlist are equal byte for byte to run 026's). This run is also the first with the steps of ``make signoff`` side by side.

The ECO
-------

.. code-block:: text

   eco_hold: 19 pins over the slew limit, 933 hold endpoints under 15 ps
   eco_clock: g_tile\[7\].u_tile delayed by BUFx2_ASAP7_75t_L, about 0.6 ps from the other tiles' mean
   eco_clock: 1 clock pins of tile_clock_7 moved to eco_clock_buffer_0
   [INFO RSZ-0038] Inserted 44 buffers in 85 nets.
   [INFO RSZ-0032] Inserted 1032 hold buffers.
   eco_hold: 1081 cells added or resized
   eco_hold: 7471 cells beside them, 9745 nets to route again
   [INFO RSZ-0032] Inserted 5 hold buffers.                     (shift pass)
   eco: place23083 keeps BUFx5_ASAP7_75t_L, since its slower flavor breaks the slew limit
   eco: pass 1, 137 hold endpoints under 20 ps, 6 cells slowed
   eco: 0 pins over the slew limit after the hold repair
   worst slack max 51.47
   worst slack min 7.84

At 15 ps the cell pass added 1,032 hold buffers where run 029 added 562 at 10 ps, and its detailed routing cleared 7,571 violations in seven iterations. The first pass took 51 minutes and the shift pass 49, whose router stood at 180 violations for two iterations before it cleared them.

Sign-off
--------

The tile gave SIGNOFF PASS with the figures of run 026. The top passed every check but the record of its figures:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 375 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  ir           2 of 2 items passed, 1480 s
   PASS  clocks       16 of 16 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 3141 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 1.1635e+06, recorded as 1.1401e+06 (within 2.28e+04)
   figures: ... cell_area_um2=6532.1 wire_length_um=1.1635e+06 power_mw=165.34 period_ns=1 setup_slack_ns=0.049119 hold_slack_ns=0.007842 timed_endpoints=37541 exceptions=14 excepted_endpoints=354 max_delays_ns=11
   SIGNOFF FAIL dibbler_shf (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

``runs/signoff.csv`` still held the top's figures of run 024, and the 470 more hold buffers of this ECO put the wire length 2.05% over the recorded one, beyond the record's 2%. The top's figures of this run were recorded (commit 35b44b2), and sign-off ran again on the same layout from the project's checkout, where the lock is compared too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2604 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibbler_shf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That run took 46 minutes (``signoff run signoff/dibbler_shf.toml --out build/signoff-run030/dibbler_shf -j 8``, commit 35b44b2).

Own checks
----------

``check-layout`` passes on the final layouts of both levels, and ``scan-flush`` on both tile chains and all 18 top chains. ``port_clock`` passes in both modes. The tile copies' port registers lie within 40.4 ps of the mean of all copies at SS, against 51.4 ps in run 028:

.. code-block:: text

   port_clock: tile clk      SS  mean  637.3 ps,  4752 port registers  596.9 to  675.4 ps, skew  78.5 ps,  40.4 ps from the mean (at most 50.0)  pass
   port_clock: clk SS  tile copies' mean 621.0 to 660.5 ps, top's mean 599.5 ps
   port_clock: PASS in mode func
   port_clock: PASS in mode shift

Flat timing passes with setup +23.3 ps at SS (``cmd_data[5]`` into its capture register), hold +19.2 ps at SS and +3.3 ps at FF, the last inside tile 7 on a scan path (``output_q[1][127]`` to ``select_q[1][164]/SI``), as in the other tiles. Hold into tile 7's select inputs reads +10.6 ps flat at FF, against +1.3 ps in run 029, and +7.8 ps in sign-off, where it is the top's worst hold path. Every interface meets its budget in flat timing, the closest being ``cmd_data[5]`` (+23.3 ps of setup at SS) and ``ring_in_data[19]`` (+19.5 ps of hold at FF).

.. code-block:: text

   flat_timing: PASS, every corner at or above 0 ps
   vt_share: total  302780 cells, SLVT    823 (  0.3%), LVT 217088, RVT 84869, SRAM 0  pass
   port_clock: PASS in mode func
   port_clock: PASS in mode shift
   checks: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 028
     - Run 030
   * - setup at SS (sign-off)
     - +53.2 ps
     - +49.1 ps
   * - hold at FF (sign-off)
     - +10.7 ps
     - +7.8 ps, into tile 7's selects
   * - slew, worst pin
     - 0.3192 ns
     - 0.3192 ns
   * - tile copies from the mean of all copies at SS
     - 51.4 ps
     - 40.4 ps
   * - flat timing, setup at SS and hold at FF
     - +33.7 ps, +3.3 ps
     - +23.3 ps, +3.3 ps
   * - static drop, VDD
     - 0.93%
     - 0.93%
   * - ``make signoff``
     - FAIL (``port_clock``)
     - FAIL (``record`` of the top only), then SIGNOFF PASS with the figures recorded

Time
----

``make signoff`` took 3 hours 5 minutes with a peak resident memory of 32.0 GB (GNU time). The steps ran side by side as planned: the tile's final stages and its sign-off (11 minutes) beside the top's cell ECO, and ``check-layout`` (32 s) and ``scan-flush`` (3.5 minutes) beside the top's sign-off (53 minutes). The top's cell ECO took 105 minutes and its final report and GDS 13, and the own checks 11 minutes. ``make handoff-top`` then wrote and read back every view of the top from this run, and ``make pictures-top`` and ``make drop-map`` drew the committed pictures from it. ``signoff run --release`` was not run on this layout.
