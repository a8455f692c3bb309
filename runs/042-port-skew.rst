042 Port skew at the read port's capture registers
==================================================

Sign-off of commit e49ef9e's build (``make signoff`` from a clean checkout, run 041's files) failed on four items that ``signoff/pending`` did not list:

.. code-block:: text

   dibbler_shf:clocks:port_skew/func/SS/clk: 0.051455 ns (at most 0.05), u_rf_capture.port1_data[714]$_DFF_P_/CLK at 0.4776, mean 0.5291; 17 of 3288 port registers over
   dibbler_shf:record:cell_area_um2: 6096.8, recorded as 6532.1 (within 131)
   dibbler_shf:record:excepted_endpoints: 357, recorded as 354 (within 0.02)
   dibbler_shf:record:exceptions: 15, recorded as 14 (within 0.02)

Cause
-----

The port skew is the miss that run 041's first ECO pass showed with the flow's extraction: 63 registers under leaves 60, 62, 64 and 65 of the read port's capture branch, 50 to 55 ps before the mean at SS. The cell ECO judges every leaf once, before its first step, and delays a leaf whose port registers are more than 45 ps early. These four lay inside 45 ps then. The 27 leaves that it delayed beside them raised the mean by 3 ps, and rerouting the input nets that they share moved the four by up to 10 ps in all. Sign-off's extraction, after the whole ECO, puts 17 registers over 50 ps.

The three ``record`` items compare the build with ``runs/signoff.csv``, which holds release 1.0's top. Release 1.1 is a new implementation of the top, and its constraints bound both reset pins into the core (one exception more than release 1.0), so its figures differ. They are recorded with ``signoff run --record`` once the new top signs off.

Fix
---

The cell ECO now delays a leaf of port registers that is more than 35 ps early (``ECO_EARLY_LEAF_PS`` in ``flow/flow.mk``, commit e485c6c). That leaves room inside the 50 ps limit for the 10 ps that the other delays took from an untouched leaf. The late side keeps its 45 ps limit. Each delayed leaf still gets the buffer that brings its port registers nearest the mean.

Run
---

``build/`` was empty on this machine, so the layout was rebuilt: ``make -j2 top-route`` from 17:08 on the files of commit e49ef9e, then ``make top-final`` with the changed ECO. This machine took about 0.4 times run 041's time for each stage. The stages up to the routed top repeat run 041 exactly: route_taps' first pass (641.6 ps beyond in all), 1,260 hold delay cells on the global route, and detailed routing's violations from 17,785 down to 0. The top was routed at 19:39, after 50 minutes of detailed routing (peak 29.1 GB).

The ECO's first pass judged the leaves against 35 ps and delayed 32 leaves of the read port's capture branch, five more than run 041 and among them leaves 60, 62, 64 and 65. Its own estimate left 11 port registers beyond 45 ps, against 102 in run 041:

.. code-block:: text

   eco_clock: 4757 port registers on clk, mean arrival of clk 562.0 ps, 806 beyond 35 ps
   eco_clock: clkbuf_leaf_60_u_rf_capture.port1_clk delayed by BUFx4_ASAP7_75t_R, its 17 port registers about -15.8 ps from the mean
   eco_clock: 4757 port registers on clk, mean arrival of clk 563.4 ps, 11 beyond 45 ps
   eco_hold: 317 cells added or resized
   eco_hold: 3087 cells beside them, 4613 nets to route again
   [INFO DRT-0199]   Number of violations = 0.     (iterations 0 to 5: 8092, 655, 46, 2, 2, 0)
   eco_hold: 2 pins over the slew limit left

The first pass ran from 19:40 to 20:26. ``scripts/reset_timing.tcl`` read its database with the wires that the shift-mode pass extracted from it, one corner in each session. These are the flow's extraction and the functional mode, not sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - SS, run 041
     - SS, this run
     - FF, run 041
     - FF, this run
   * - port registers on ``clk`` from the mean
     - -54.8 to +43.5 ps
     - -42.2 to +42.8 ps
     - -38.9 to +39.7 ps
     - -32.6 to +39.4 ps
   * - port registers beyond 50 ps
     - 63
     - 0
     - 0
     - 0
   * - worst setup slack
     - +11.3 ps
     - +11.9 ps
     - +130.9 ps
     - +129.4 ps
   * - worst hold slack
     - +12.9 ps
     - +13.7 ps
     - +1.5 ps
     - +5.0 ps
   * - ``cmd_ready``, ``rf0_req``, ``rf1_req``
     - +153.2, +198.2, +192.7 ps
     - +153.8, +197.1, +191.5 ps
     - +284.1, +333.7, +332.2 ps
     - +281.0, +330.6, +329.0 ps

The earliest port registers are now u_rf_capture.port1_data[504] and its neighbours at -42.2 ps, and the latest u_rf_capture.port0_data[1], [2] and [7] at +42.8 ps. The reset pins' arrivals and slacks equal run 041's to 0.1 ps.

The shift-mode pass added one delay cell and routed 54 nets again (violations 314, 194, 194, 0), and the threshold swaps took 204 cells to SLVT for setup and 2 drivers for slew. The final database and GDS were written at 21:15.

Sign-off
--------

``make signoff-top SIGNOFF_ARGS=--record`` ran from 21:19 to 22:16 on this layout, with ``signoff/pending`` as commit 4aeff65 left it. Every item of every check passed. The verdict was FAIL only because the four pending rows no longer had a failing item under them:

.. code-block:: text

   port_skew/func/SS/clk: 0.039977 ns (at most 0.05), u_rf_capture.port1_data[504]$_DFF_P_/CLK at 0.4898, mean 0.5297; 0 of 3288 port registers over
   port_skew/func/TT/clk: 0.036658 ns (at most 0.05), u_rf_capture.port0_data[7]$_DFF_P_/CLK at 0.4523, mean 0.4157; 0 of 3288 port registers over
   port_skew/func/FF/clk: 0.035995 ns (at most 0.05), u_rf_capture.port0_data[7]$_DFF_P_/CLK at 0.3879, mean 0.3519; 0 of 3288 port registers over
   FAIL  clocks       16 of 17 items passed, 1186 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row dibbler_shf:clocks:port_skew/func/SS/clk: remove the row
   FAIL  record       0 of 3 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row dibbler_shf:record:cell_area_um2: remove the row
   figures: ... cell_area_um2=6098.5 wire_length_um=1.1493e+06 power_mw=162.23 period_ns=1 setup_slack_ns=0.029783 hold_slack_ns=0.005028 timed_endpoints=37542 exceptions=15 excepted_endpoints=357 max_delays_ns=11.7
   SIGNOFF FAIL dibbler_shf (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

``--record`` wrote the new top's figures into ``runs/signoff.csv`` in place of release 1.0's, and the four rows are removed from ``signoff/pending``. ``check-layout`` and ``scan-flush`` passed beside it (18 top chains and 2 tile chains, every SRAM enable at 0 in all 1,478 shift cycles). The tile's sign-off passed on the same build at 18:24. ``make checks`` passed on these sign-off runs: flat timing setup +26.0 ps at SS, hold +13.7 ps at SS and +3.0 ps at FF, SLVT 0.3% of 296,258 cells, and port clocks in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 031)
     - This run
   * - port skew at SS, TT, FF
     - 38.1 ps at most
     - 40.0, 36.7, 36.0 ps
   * - setup slack, func, SS
     - +49.1 ps
     - +29.8 ps
   * - hold slack, SS, TT, FF (both modes)
     - +19.2, +18.9, +7.8 ps
     - +13.7, +8.0, +5.0 ps
   * - setup slack, shift, SS
     - met
     - +4,629 ps
   * - worst slew, clock pin slew at TT
     - 0.3192 ns, 33.6 ps
     - 0.3164 ns, 28.1 ps
   * - static drop, VDD and VSS
     - 0.93% (VDD)
     - 0.95%, 0.89%
   * - power at the workload (TT)
     - 165.3 mW
     - 162.2 mW
   * - cell area, exceptions, excepted endpoints
     - 6,532.1 um2, 14, 354
     - 6,098.5 um2, 15, 357

A second sign-off run of the same layout, from 22:19 to 23:07 with the empty pending list and the new record (the files of commit c7a6a1d, into its own folder), gave the verdict on its own:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1087 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dibbler_shf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Open
----

- Sign-off with the release bars (``--release``) and the top's hand-off views.
