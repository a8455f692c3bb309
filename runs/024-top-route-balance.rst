024 Top tree balanced on the global route
==========================================

Run 023 left the top with hold misses at FF and TT on the converter, clock slew on 73 pins, port skew of 58.6 ps, 16 ``scan_out`` ports without a buffer and one half-cycle scan path into tile 7 short by 5.5 ps. This run first tried the cell ECO on run 023's routed database, then measured the tree on the global route's wires, and rebuilt the top from the clock tree on (12 threads) with the fixes that the measurements called for. Synthesis and placement are run 023's.

Cell ECO on run 023
-------------------

The cell ECO (``TOP_ECO_CELLS=1``) ran alone this time. It added or resized 2,477 cells on the extracted wires, 2,408 of them hold buffers, and its incremental detailed routing of their 4,910 nets took 15.6 and 16.3 minutes for its first two rounds at a peak of 30.0 GB, from 8,027 to 687 violations, before it stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 687.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_read_seq.tag4_q\[5\]$_DFF_P_/SI does not have access point

The cell step therefore stays off for the top too, and hold is repaired before detailed routing.

Where the estimate fails
------------------------

The tree is balanced on the placement's estimate, whose clock wires run straight on M5. The same tree on the global route's wires (``estimate_parasitics -global_routing``, slow corner) told a different story for run 023:

.. list-table::
   :header-rows: 1

   * - Branch, run 023
     - Placement estimate, mean (range)
     - Global route, mean (range)
   * - converter leaves
     - 637.9 ps (599.3 to 727.9)
     - 708.4 ps (653.7 to 803.8)
   * - operand register leaves
     - 646.9 ps (634.4 to 657.5)
     - 706.7 ps (693.3 to 719.3)
   * - every register of the core clock
     - 656.0 ps
     - 698.1 ps

The tiles' registers lie one fixed tile latency behind their clock pins, so they do not share this shift, and the converter's registers end up clocked after the tiles' outputs change. On the global route, hold at FF was -45.7 ps (773 endpoints below 0), against -61.3 ps once routed. The tiles occupy M1 to M6, so a clock net that crosses the tile row can only do so on M7 and must turn outside the tiles, which the straight estimate leaves out.

The slow clock pins of run 023 sat on leaf nets of the ungated tree, whose 143 registers are scattered and which the tree builder clusters by load alone: ``clknet_4_14_0_clk_regs`` drove 12 registers over 173 by 14 um, and on the placement's estimate its far pins reached 106.6 ps at the slow corner from a driver at 55.4 ps. Others had compact registers but a leaf buffer far from them. Those leaves were not split at first, because an SRAM's buffer still hung on them when the split ran. Once the SRAM and tile buffers were left out of the count, 17 leaf nets were split:

.. code-block:: text

   gate_clock: split 17 leaf nets wider than 40 um, 34 leaf buffers added, 11 leaf buffers moved to their registers
   post_cts: 4 register clock pins over 60 ps at the slow corner, worst 102.9 ps

Trials on copies of the placed top measured the rest on the global route. Balancing each leaf inside a gated branch on the placement's estimate made hold there worse: -77.7 ps on 1,132 endpoints against run 023's -45.7 ps on 773, and with the full split the repair on the global route still stood at -39.4 ps (TNS -15.6 ns) after 130 rounds, where the same tree without that step stood at -23.4 ps (TNS -6.2 ns) after 140. The leaves had moved to taps whose wires the estimate reads short, so that step was dropped. A buffer distance of 60 um in the tree builder (``CTS_BUF_DISTANCE``) made the step after the tree stop with an error (invalid command name "NULL"), and was not pursued.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause in run 023
     - Change
   * - free leaf nets up to 173 um, and leaf buffers far from their registers
     - ``gate_clock::split_leaves`` splits leaf nets into groups of at most 40 um, each with a leaf buffer at its center, and moves a leaf buffer more than 10 um from its registers to them
   * - the converter's and operand register's branches later on the global route than on the estimate
     - ``flow/dibbler_shf/route_balance.tcl`` balances the gates, free leaves and tiles again on a global route, in a session of its own before the routing stage
   * - hold repaired only on the placement's estimate
     - the routing stage repairs timing again on its global route (``SKIP_INCREMENTAL_REPAIR = 0``), to a hold margin of 30 ps
   * - ``scan_out`` ports without a buffer
     - ``post_cts.tcl`` buffers every output port that logic drives directly, beside its pin
   * - the view of the tiles reads +6.7 ps where flat timing reads -50.1 ps into tile 7
     - the top's threshold ECO swaps every cell on a path within 50 ps of setup to SLVT, latches included

The balance on the global route first ran inside the routing stage's own session, where the repair after it stopped at once:

.. code-block:: text

   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

In its own session it writes ``4_cts.odb`` from the tree builder's ``4_1_cts.odb``, and the routing stage routes the balanced tree again from the start. On the global route it brought every gate within 20 ps of the mean but the ring holding gate (+28.5 ps), and the tiles within -8.4 and +9.8 ps:

.. code-block:: text

   gate_clock: 4766 registers, mean arrival 719.0 ps, 143 on free branches at 722.0 ps
   gate_clock: g_tile\[2\].u_tile pin 480.2 ps, registers about 701.1 ps, -8.4 ps from the mean, tap delaynet_68_clk
   gate_clock: g_tile\[7\].u_tile pin 498.4 ps, registers about 719.3 ps, +9.8 ps from the mean, tap delaynet_31_clk

Seventeen small free leaves (one to eleven registers, the lockup latches among them) stayed 20 to 94 ps from the mean for want of a better tap within 200 um. The repair on the global route then took 59 minutes and added 2,590 hold buffers, until every endpoint had 30 ps of hold on its wires:

.. code-block:: text

       final |       0 |    2590 |            0 |    +0.5% |  30.003 |   0.000 | u_convert.saturate_q$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2590 hold buffers.
   Took 3535 seconds: repair_timing -setup_margin 0 -hold_margin 30 -repair_tns 100 -verbose

Detailed routing took 43 minutes at a peak of 29.2 GB and ended with no violations. The threshold ECO then swapped 178 cells on 34 paths within 50 ps of setup to SLVT, and left 13 pins over the slew limit and one hold endpoint under 0 on its extraction:

.. code-block:: text

   eco: pass 1, 34 setup endpoints under 50 ps, 178 cells to SLVT
   eco: 13 pins over the slew limit left
   worst slack max 64.00
   worst slack min -18.01

The 13 pins are the inputs of the new ``scan_out`` port buffers. ``post_cts.tcl`` added them beside the west pins after its slew repair, the only repair that releases ``scan_mode`` from case analysis, so no repair ever saw the long nets from the ``scan_mode`` gates to them. The fix is to add the buffers before that repair. It is committed after this run and has not been run. The hold endpoint is the scan input ``scan_in[2]`` into a command queue entry, whose gated branch the routed clock reached later than the global route did.

The tree took 10 minutes. From there to GDS took 2 hours 1 minute: 5 minutes of balance on the global route, 64 of global routing and repair (59 of them repair), 43 of detailed routing, and about 9 of ECO, final report and GDS.

Sign-off
--------

``signoff run signoff/dibbler_shf.toml --out build/signoff/dibbler_shf -j 8`` (41 minutes):

.. code-block:: text

   PASS  slack        setup/func/SS 0.051235 ns, rf1_gnt to u_cmd_queue.start_q[2]$_SDFF_PN0_/D
   FAIL  slack        hold/func/SS: -0.002453 ns, scan_in[2] to u_cmd_queue.g_entry[3].entry_q[10]$_DFF_P_/SI; 1 of 17669 endpoints miss
   PASS  slack        hold/func/FF 0.002294 ns, g_tile[6].u_tile/xbar_data[8] to u_convert.high_q[40]$_DFF_P_/D
   FAIL  electrical   slew/func/SS: 13 pins over; worst port_buffer_1427080/A 0.9637 ns (at most 0.32)
   PASS  electrical   port_buffers 0 ports meet logic with no buffer or pad between
   FAIL  clocks       port_skew/func/SS/clk: 0.050525 ns (at most 0.05), u_rf_capture.port0_data[989]$_DFF_P_/CLK at 0.6345, mean 0.584; 3 of 3287 port registers over
   FAIL  clocks       slew/func/TT: 87.319 ps (at most 60), u_convert.out_valid$_SDFF_PN0_/CLK; 4 of 4907 pins over
   FAIL  levels       shf_tile: no run of its own has judged this GDS
   FAIL  record       cell_area_um2: 6435.4, recorded as 5909; hold_slack_ns: -0.002453, recorded as -0.0486; power_mw: 122.25, recorded as 162.64; setup_slack_ns: 0.051235, recorded as 0.009447
   SIGNOFF FAIL dibbler_shf (not signed off): 25 passed; failed: levels, record; open: slack, clocks, electrical

Every failing item of slack, clocks and electrical stands in ``signoff/pending`` with these figures. ``levels`` failed because the tile's GDS was written again in this session from the same database (its ECO stage ran again after a script in its hash changed and changed back), and only the GDS's time stamps differ. The tile's sign-off was therefore run again on that GDS with ``--release``, and the top's changed figures were recorded with ``--only``, as the next section gives. Power reads 122.3 mW here, against 162.6 mW in run 023 with each tile counted at its run's 5.35 mW. IR drop at the workload is 0.86% (VDD) and 0.76% (VSS) of the top's 1.9%. DRC, LVS, routing, equivalence and the RTL checks pass, and all 18 top chains and both tile chains flush.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - This run
   * - setup slack, func, SS / TT / FF
     - -5.5 / +137.2 / +211.8 ps
     - +51.2 / +180.4 / +234.0 ps
   * - hold slack, func, SS / TT / FF
     - +0.8 / -32.9 / -61.3 ps
     - -2.5 / +14.4 / +2.3 ps
   * - hold endpoints missed
     - 594 at FF, 113 at TT
     - 1 at SS
   * - port skew at SS; registers over
     - 58.6 ps; 270
     - 50.5 ps; 3
   * - clock pins over 60 ps at TT (worst)
     - 73 (139.6 ps)
     - 4 (87.3 ps)
   * - ports without a buffer
     - 16
     - 0
   * - pins over the slew limit
     - 0
     - 13 (the new port buffers' inputs)
   * - hold buffers on the global route
     - none (no repair there)
     - 2,590
   * - cell area
     - 5,882.3 um2
     - 6,435.4 um2

Tile run and record
-------------------

``signoff run signoff/shf_tile.toml --release --out build/signoff/shf_tile-release -j 4`` on the tile's GDS of this session gave ``SIGNOFF PASS shf_tile: 28 passed``. The top's changed figures were then recorded with ``signoff run signoff/dibbler_shf.toml --only levels,power,slack,size,placement,design --record``, in which ``levels`` passes and each tile counts with its run's 5.35 mW again:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6435.4 power_mw=165.06 period_ns=1 setup_slack_ns=0.051235 hold_slack_ns=-0.002453

The full run's 122.3 mW lacked the tiles (its notes have no line for the tiles' power). IR drop with the tiles counted (``--only power,ir``) is 0.87% on VDD (6.06 mV at ``hold33458``, at the south-east corner) and 0.76% on VSS, so the two levels add to 1.25% at 1.25 times the workload's power against 3%.

Own checks on the sign-off run's files (``make checks``, ``make scan-flush``, ``make check-layout``): flat timing gives setup +29.4 ps at SS, hold +15.8 ps at SS and -2.8 ps at FF on one endpoint (tile 6's ``output_q[0][8]`` into ``u_convert.high_q[40]``, +2.3 ps through the tile's view); the top's port registers lie 51.2 ps from their mean at SS against 50 ps (35.1 TT, 27.1 FF), and the tile copies' port registers within 43.0 ps; SLVT is 0.3% of 301,523 cells; all 18 top chains and both tile chains flush; the final layout passes the floorplan check.

What is left: the port buffers must come before the slew repair (committed, not run); the last hold endpoint and the three port registers over 50 ps call for the balance of leaves inside the gated branches, now on the global route's wires rather than the placement's estimate; the four slow clock pins were not traced. The cell ECO after routing cannot serve until its incremental detailed routing stops failing on pin access.
