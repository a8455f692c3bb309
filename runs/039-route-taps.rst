039 Release 1.1's top: clock branches moved by measured arrival on the global route
===================================================================================

Run 038's global route left the west corner of the top (the core reset synchronizer, ``u_config``'s holding gate, the stall counters) 48 to 94 ps after the mean clock arrival. The core reset synchronizer now launches ``cmd_ready``, ``rf0_req`` and ``rf1_req``, and sign-off holds registers on port paths to 50 ps from the mean, so that layout could not sign off. This run keeps run 038's synthesis, placement and clock tree (their stamps were unchanged) and changes only the balance on the global route.

Cause
-----

The balance (``gate_clock::balance``) picks for a branch the tap whose driver's arrival is closest to the branch's need, and leaves out the wire from the tap to the branch. Every tap near the west corner arrives late, because the tree reaches the edge last, and the tap that the balance chose there lay about 150 um away, where its wire added 80 ps at FF. The balance also moved 21 to 25 branches in each of its four passes without settling, because each move changes the wires it did not count.

Fix
---

``flow/dibbler_shf/route_taps.tcl`` (commit e0a66e5) runs after the balance, in the same session on the same global route. It groups the branches still more than 20 ps off the mean by tap, by side and within 60 um, ranks candidate taps with the group's present delay from its tap added to each tap driver's arrival, and routes and times the best five. A first version judged a move by the group alone: it took the west corner's gates from 53.6 to 5.8 ps off and its leaves from 102.2 to 2.2 ps off, but it loaded the delay chains that it moved them to, and the read sequencer's stage gates on those chains went from within 20 ps to 46 to 48 ps late. A move is now kept only if it lowers the sum over every branch of its distance beyond 20 ps from the mean.

.. code-block:: text

   route_taps: pass 1, 12 groups beyond 20 ps of the mean 639.8 ps, 641.6 ps beyond in all
   route_taps: 5 branches (u_stall_count.g_counter[0..3].u_gate.u_icg u_config.u_holding_gate.u_icg), 131 registers,
               +55.9 ps on clknet_1_0_1_clk_regs, +9.1 ps on clknet_1_0_0_clk_regs, 641.6 to 449.1 ps beyond in all
   route_taps: 5 branches (clkbuf_4_0_0_clk_regs_split_1 wire27052 wire27053_split_2 wire27053 clkbuf_4_0_0_clk_regs), 21 registers,
               +70.2 ps on clknet_3_1_0_clk_regs, -13.2 ps on clknet_1_0_1_clk_regs, 378.0 to 151.6 ps beyond in all
   route_taps: pass 1 moved 9 of 12 groups
   route_taps: pass 2, 10 groups beyond 20 ps of the mean 638.3 ps, 78.3 ps beyond in all
   route_taps: pass 2 moved 5 of 10 groups (34.6 ps beyond in all at the end)

The balance step took 70 minutes, against 39 in run 038, most of it in the 10 to 30 s that each routed and timed try costs.

Global route
------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1243835 um          Total overflow 0
   repair_design: 23 slew violations, 44 buffers
   repair_timing -setup: 299 endpoints, -87.969 ps at the start, final WNS +0.234 ps, 0 violating endpoints
   hold_mend: round 1, 1001 hold endpoints under the margin, worst -25.9 ps
   hold_mend: round 2, 261 hold endpoints under the margin, worst 8.3 ps
   hold_mend: round 3, 2 hold endpoints under the margin, worst 17.8 ps
   hold_mend: 1260 delay cells at hold endpoints

The global routing step took 23.7 minutes. The figures below come from ``scripts/reset_timing.tcl`` on ``5_1_grt.odb``, one corner in each session, with the global route's parasitics and the committed constraints read again in the functional mode, so that the port budgets count from the mean arrival on these wires. They are the flow's estimate, not sign-off's. Run 038's column is the same script on run 038's ``5_1_grt.odb``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (SS / FF)
     - run 038
     - run 039
   * - worst setup slack
     - -19.7 ps (ENA of the upper operand gate) / +113.9 ps
     - -1.8 ps (``opd_last``, total -3.3 ps) / +113.7 ps
   * - worst hold slack
     - +22.8 / +15.3 ps
     - +18.4 / +2.7 ps (an SRAM's ``wd_in``)
   * - ``cmd_ready``, against 500 ps
     - +51.5 / +190.7 ps
     - +134.8 / +249.8 ps
   * - ``rf0_req``, ``rf1_req``, against 400 ps
     - +40.4, +36.2 / +233.7, +232.8 ps
     - +145.3, +141.1 / +294.1, +293.9 ps
   * - ``rst_n`` into ``u_core_reset_sync``, 300 ps bound
     - +166.5 / +220.4 ps
     - +166.2 / +219.9 ps (data 92.9 / 59.4 ps)
   * - ``ring_rst_n`` into ``u_ring_reset_seen_sync``, 400 ps bound
     - +83.7 / +210.0 ps
     - +83.4 / +209.4 ps
   * - clock at the core reset synchronizer, early to late
     - 660.2 to 750.2 / 438.9 to 500.3 ps
     - 549.2 to 623.0 / 359.7 to 409.2 ps
   * - mean late arrival of the 4,773 registers on ``clk``
     - 640.0 / 422.3 ps
     - 638.5 / 421.5 ps
   * - port registers on ``clk`` more than 50 ps from the mean
     - 113 / 14, from -55.8 to +110.7 ps at SS
     - 44 / 11, from -51.8 to +59.8 ps at SS

The early and late figures at one corner differ by sign-off's 5% derates. ``cmd_ready`` now starts at ``u_cmd_queue.cmd_ready_q`` at SS, no longer at the synchronizer.

What is left at the port registers are leaves inside two gated branches whose means are within 20 ps:

.. code-block:: text

   reset_timing:   leaf clknet_leaf_46_u_rf_capture.port1_clk 17 beyond, -51.6 to -50.7 ps   (SS)
   reset_timing:   leaf clknet_leaf_47_u_rf_capture.port1_clk 14 beyond, -51.8 to -51.1 ps   (SS)
   reset_timing:   leaf clknet_leaf_48_u_rf_capture.port1_clk 1 beyond, -50.2 to -50.2 ps    (SS)
   reset_timing:   leaf clknet_leaf_37_u_operand_out.u_upper_gate.gated_clk 11 beyond, +59.4 to +59.8 ps (SS), +52.6 to +53.1 ps (FF)
   reset_timing:   leaf net27050 1 beyond, +56.4 to +56.4 ps                                  (SS)

The operand leaf drives ``opd_tag``, ``opd_index`` and ``opd_last``, which the clock tree step moved to the north side of the tile row. They sit at x = 259 to 266 um, about 100 um west of the rest of their branch, behind a repair buffer at (354.3, 315.1) um whose net reaches the leaf's input at 649.7 ps. Commit 9cb118f gives the top's cell ECO two clock steps for such leaves: a delay buffer for an early one and an earlier tap of its own tree for a late one.

Detailed routing
----------------

``make top-route`` (12 threads) routed the global route clean in 1 hour 43 minutes, with a peak of 28.4 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17785.     (iterations 0 to 7: 17785, 3143, 2111, 63, 15, 12, 12, 0)
   [INFO DRT-0267] cpu time = 17:39:07, elapsed time = 01:42:46, memory = 24018.87 (MB), peak = 28444.50 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The same script on ``5_route.odb``, with its wires extracted (``flow/scripts/eco_extract.tcl``) and read for the one corner loaded, gives the state that the cell ECO starts from. These are the flow's extraction and constraints, not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - SS
     - FF
   * - worst setup slack
     - -39.6 ps (``opd_index[1]``), total -152.5 ps
     - +75.9 ps
   * - worst hold slack
     - +6.4 ps
     - -6.6 ps (an SRAM's ``wd_in``)
   * - ``cmd_ready``, ``rf0_req``, ``rf1_req``
     - +154.7, +193.9, +188.3 ps
     - +280.2, +329.8, +328.3 ps
   * - ``rst_n`` into ``u_core_reset_sync``, 300 ps bound
     - +203.2 ps (data 60.2 ps)
     - +247.4 ps (data 35.8 ps)
   * - ``ring_rst_n`` into ``u_ring_reset_seen_sync``, 400 ps bound
     - +133.1 ps
     - +240.2 ps
   * - clock at the core reset synchronizer, early to late
     - 477.4 to 543.6 ps
     - 315.2 to 359.8 ps
   * - mean late arrival of the registers on ``clk``
     - 562.0 ps
     - 373.8 ps
   * - port registers on ``clk`` more than 50 ps from the mean
     - 204, from -61.7 to +47.7 ps
     - 0, from -46.8 to +40.6 ps

Routing brought the clock in by 76 ps at SS against the global route's estimate, and it brought in the read port's capture branch more than the rest: 17 of its leaves are now 50 to 62 ps early at SS. The operand tag registers' leaf is at +47.7 ps, and its registers start the worst setup paths, to ``opd_index`` and ``opd_tag``.

Cell ECO, first pass
--------------------

``make top-eco`` started from the routed top at 07:22 and ran its first pass (clock steps, slew repair, hold delay cells, incremental routing) in 90 minutes:

.. code-block:: text

   eco_hold: 20 pins over the slew limit, 268 hold endpoints under 15 ps
   eco_clock: 4757 port registers on clk, mean arrival of clk 562.0 ps, 363 beyond 45 ps
   eco_clock: clkbuf_leaf_45_u_rf_capture.port1_clk delayed by BUFx4_ASAP7_75t_R, its 16 port registers about -32.5 ps from the mean
   eco_clock: clkbuf_leaf_37_u_operand_out.u_upper_gate.gated_clk from net27049 to clknet_1_1_0_u_operand_out.u_upper_gate.gated_clk,
              its 11 port registers +46.2 ps from the mean, about -10.7 ps on the new tap
   eco_hold: round 1, 220 endpoints under 15 ps, 220 delay cells to add
   eco_hold: round 2, 2 endpoints under 15 ps, 2 delay cells to add
   eco_hold: 300 cells added or resized
   eco_hold: 2950 cells beside them, 4430 nets to route again
   [INFO DRT-0199]   Number of violations = 0.         (iteration 0: 7659)
   eco_hold: 2 pins over the slew limit left

The step delayed 27 leaves of the read port's capture branch, each by BUFx4 RVT, to about -12 to -33 ps from the mean by its estimate, and moved the operand tag registers' leaf. The flow-mode count of 4,757 port registers includes the scan paths. Its incremental detailed routing took 81 minutes, because the nets of the cells beside the changed ones are routed again too. The shift-mode pass added one delay cell and was routing its 54 nets when the run was stopped for this record's commit, at 09:10, so the threshold swaps, the final report and sign-off have not run.

Run 038's routed top
--------------------

Run 038's own global route was routed in detail beside this run's balance, on 12 threads: iterations 0 to 6 left 17,632, 3,077, 2,189, 41, 5, 5 and 0 violations, in 1 hour 42 minutes with a peak of 29.1 GB. Its extracted wires served to try the cell ECO's clock steps of commit 9cb118f in a session of their own, without routing after them. On those wires the mean arrival at SS is 565.2 ps, 75 ps below the global route's estimate, and 502 port registers lay more than 45 ps from it, most of them the west corner's. The steps put a BUFx4 RVT, the slowest of the eight candidates, in front of 26 early leaves, which brought them to about -13 to -33 ps by estimate, and moved 7 late leaves of the west corner to register-tree nets. A first version had also taken the SRAMs' own clock nets and other leaves' nets as taps, and those are now barred.

Open
----

- The cell ECO with its new clock steps, the final report, sign-off with ``--record`` and then ``--release``, the own checks and the hand-off views.
- The interface's sampling windows for both reset pins, and the run record's reset delays, clock arrivals and port slacks, are to come from the signed-off layout.
