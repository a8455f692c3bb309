037 Release 1.1: the ports in a core reset's third cycle, the ring reset's bound, and a release run short of the ECO
====================================================================================================================

Three faults of the ECO as run 036 signed it off are mended in the same ECO, on the same layout. The ECO is extended (its RTL patch, its constraint patch and its script on the database); no new implementation is made.

- ``cmd_ready_q`` in the command queue and ``request_q`` in the scheduler are loaded at the edge that ends the second cycle in which ``rst_n`` is low, from state that has not seen the reset, and are cleared at the edge that ends the third. That edge is also the first whose ``cmd_valid`` and grants the reset discards, so a command or a grant in the third cycle completed its handshake and was lost. ``eco/rtl.patch`` now gates ``cmd_ready``, ``rf0_req`` and ``rf1_req`` with the core's synchronized reset (commit 5a586c6). ``opd_valid`` keeps its cycle, the fourth, since the operand port accepts nothing. The ring ports have no handshake that accepts a transfer, so no other port has this cause.
- The top's SDC bounded every path from ``ring_rst_n`` to 10 ns, and its comment said that the pin reaches only the ring reset synchronizer. It also reaches the core's synchronizer ``u_ring_reset_seen_sync`` and the scan bypass beside it. ``eco/constraints.patch`` bounds those paths to 400 ps and keeps 10 ns into the ring reset synchronizer (704d46e). Release 1.0's ``constraints/`` stay as they are, sign-off's modes moved from the shared settings into each top configuration, and the ECO's sign-off and hand-off views read the patched SDC.
- The unread-input allowance named ``cmd_data*``, which in sign-off means every bit, so it also waived bits 19:0. It now names bits 20 to 63 (6e89529), in the settings that both top configurations share.

Bench
-----

The ``core_reset`` run gained a sweep (commit 9025fdd): ``rst_n`` falls at 0.04 to 0.94 of a period in steps of 0.1, at each of the four cycles of the full-rate traffic pattern, is held 16 cycles with ``cmd_valid`` high and grants following the requests, and each of the 40 steps fails when ``cmd_ready``, ``rf0_req`` or ``rf1_req`` is high from the third cycle of the reset to the second after its release. The every-test check on those three outputs in reset now starts at the third cycle in which ``rst_n`` is low. On the patched copy without the gates (``signoff --only design,bench -j 3``), four of the twelve runs failed:

.. code-block:: text

   BENCH FAIL cycle 1389: in core reset, cycle 3 of it, cmd_ready 1 rf0_req 1 rf1_req 1, expected all low from cycle 3
   BENCH FAIL cycle 15390: core_reset full-rate sweep: rst_n fell 0.04 ns into cycle 15372, phase 0, cmd_ready 0 rf0_req 1 rf1_req 1 in cycle 15374 (cycle 3 of the reset), expected all 0 from cycle 3 to cycle 18, the second after the release, and a port was high in 1 of these 16 cycles
   BENCH FAIL cycle 62694: in core reset, cycle 3 of it, cmd_ready 1 rf0_req 0 rf1_req 0, expected all low from cycle 3   (ring_reset)

All 40 steps failed on the requests, and the 10 with ``cmd_ready`` high four cycles before the reset's third cycle on ``cmd_ready`` too. In every step the third cycle was the only one with a port high. Copies that gated only ``cmd_ready``, or only the requests, still failed. With the gates committed, the twelve runs pass (bench 16 of 16 items, 72 s) and so does ``make xcheck-eco``. Release 1.0's bench and RTL are unchanged.

``signoff run signoff/dibbler_shf_eco.toml --only mutants,coverage,gatesim,size -j 6`` on the patched copy and its synthesized netlist (``eco-synth`` of this run) gave coverage 3 of 3 items, size 2 of 2 and, in gate-level simulation of the synthesized netlist, all twelve runs passing from seeds 1, 2 and 3 and from all ones. Its item on the final netlist failed, as it must, for want of the ECO's database. Mutants caught 29 of 30 over all modules (one more proved equivalent and one set aside by its rule) and 18 of 20 in control logic, in 511 s. The control survivors are the two sites of run 032 (``mirror_enable`` with ``status_acknowledge_sync`` at 1, and ``copy_enable`` with ``!rst_n`` at 1). The new survivor over all modules was the core reset synchronizer's scan bypass, with ``scan_mode`` stuck at 0 in ``scan_mode ? async_rst_n : synced_rst_n``. No check held the ports while ``rst_n`` was low with ``scan_mode`` high.

Commit c7f974b adds that check to every run: with ``scan_mode`` high, ``cmd_ready`` and both requests must be low in every cycle in which ``rst_n`` is low, and ``opd_valid`` from the second such cycle, which is what a bypassed synchronizer and the page's "while the core is in reset" give (the page has no cycle figures for scan mode). ``core_reset`` also gains a core reset with ``scan_mode`` high during full-rate traffic. On sign-off's mutated netlist (``+signoff_mutant=1``) the run failed:

.. code-block:: text

   BENCH FAIL cycle 13142: in core reset with scan_mode high, cycle 1 of it, cmd_ready 1 rf0_req 0 rf1_req 0, expected all low from cycle 1
   BENCH FAIL cycle 15380: in core reset with scan_mode high, cycle 1 of it, cmd_ready 1 rf0_req 1 rf1_req 1, expected all low from cycle 1
   BENCH FAIL cycle 15381: in core reset with scan_mode high, cycle 2 of it, opd_valid 1, expected low from cycle 2

The twelve runs pass on the patched copy, and the mutants run (407 s) then caught 30 of 30 over all modules and 18 of 20 in control logic. The two control survivors are run 032's. Commit 6ad2ef3 then holds ``opd_valid`` low from the fourth cycle of a core reset, as the page gives it, where the check had started at the fifth. The twelve runs pass with it (bench 16 of 16, 70 s). On a copy of the patched RTL whose operand output took the reset one cycle late, the earlier check passed and the new one failed in ``core_reset`` and ``resets`` (``BENCH FAIL cycle 9917: in core reset, cycle 4 of it, opd_valid 1, expected low from cycle 4``).

Dry runs of the patch
---------------------

The present layout run (below) had not reached release 1.0's final database, so the patch was tried on its earlier databases in OpenROAD sessions of their own. These are estimates with placement parasitics, not sign-off figures.

On ``3_4_place_resized.odb`` ``flow/dibbler_shf/eco_logic.tcl`` ran through. Each of the three ports is driven by one BUFx2 of its own (``output3665``, ``output4710``, ``output4719``) at about (246 to 251, 1 to 8) um on the south edge, 300 um by Manhattan distance from ``u_core_reset_sync`` at (36, 94) um.

On ``4_cts.odb`` at SS the first version, an LVT bypass copy with a BUFx4 at each third of the way, gave ``cmd_ready`` -35.8 ps against its 500 ps budget. The synchronizer's clock arrives 63 ps after the reference register's, and the data path was 518 ps, of which 406 ps were the repeated wire. Each repeated version was read with the reference pin taken after the parasitics:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Reset copy and repeaters
     - ``cmd_ready``
     - ``rf0_req``
     - ``rf1_req``
   * - LVT AO22, BUFx4 at each third (the first version)
     - -35.8 ps
     - +65.8 ps
     - +68.8 ps
   * - SLVT, BUFx4 at each third
     - +64.8 ps
     - +166.2 ps
     - +168.7 ps
   * - SLVT, BUFx6f at each quarter
     - +63.7 ps
     - +165.1 ps
     - +167.6 ps
   * - SLVT active-high AO22, INVx4 at each quarter
     - +60.0 ps
     - +161.3 ps
     - +163.8 ps
   * - SLVT active-high AO22, INVx6 at each quarter (commit 1fde777)
     - +74.5 ps
     - +176.0 ps
     - +178.5 ps

The first two rows took the reference register before the parasitics were read, so their required times are those of another register. The patch as committed adds 129 cells and removes 9 on the placement (run 036: 121 and 9). The goal ``cells_added`` is 129.

On the same database the path from ``ring_rst_n`` to the core's synchronizer is the pin's own net (44.4 ps at SS, 30.6 at FF), its input buffer ``input3646`` (40.8 and 26.2 ps) and a short wire, after ``ring_clk``'s mean arrival at the reference register (189 and 111 ps):

.. code-block:: text

   u_ring_reset_seen_sync.u_sync.stage1_q$_DFF_P_/D   SS: arrival 274.5, 200 ps bound -101.4; 400 ps bound +98.6
                                                      FF: arrival 168.6, 200 ps bound  +20.6
   clock at u_ring_reset_seen_sync.u_sync.stage1_q/CLK   SS 606.5 to 685.9 ps, FF 382.7 to 433.0 ps

The bound counts from ``ring_clk``'s mean arrival, as the input delay does, so 200 ps left only 86 ps for the path at SS. With 400 ps the path and the setup time stay under 400 ps, and the clock reaches the synchronizer at least 383 ps after the ``clk`` pin, so the synchronizer never samples ``ring_rst_n`` before the edge at the pins. The interface therefore keeps its cycle figures (``cmd_ready`` low from the fifth cycle in which ``ring_rst_n`` is low, lost at a + 1 and carried out at a + 2), and states the sampling window as 0.1 to 0.7 ns after each ``clk`` edge. That window rests on these estimates, and the routed layout's figures are still to be read. ``signoff run signoff/dibbler_shf_eco.toml --early`` on ``4_cts.odb`` passed ``sdc`` (21 of 21), ``constrained`` (19 of 19, ``ring_rst_n`` and ``rst_n`` timed by their maximum delays alone) and ``exceptions`` (3 of 3).

Release run
-----------

``make release-1.1`` started at 17:42 in a fresh clone at e03fd86, with ``build/`` linked to an empty folder, on a machine of 15 cores and 47 GB that had been replaced since run 036 (Debian 13, an empty ``/var/cache``). At 18:21:42 the clone was fast-forwarded to 4b1ae47. Only the tile's routing was running then, and it reads none of the changed files, which are the ECO's patches, its script, the sign-off settings, the makefiles' ECO and CI targets and documents. Release 1.0's stage inputs did not change.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Run 031
     - Run 037
     - Ratio
   * - Tile: synthesis to early views
     - 6.5 min
     - 10.0 min
     - 1.5
   * - Top: synthesis to placement, beside the tile's routing
     - 15 min
     - 24.3 min
     - 1.6
   * - Tile: routing to final views (its detailed routing 70 min, 721% CPU)
     - 39.5 min
     - 80.1 min
     - 2.0
   * - Tile: sign-off with ``--release``
     - 7 min
     - 14.4 min
     - 2.1
   * - Top: clock tree and repair
     - 7 min
     - 14.3 min
     - 2.0
   * - Top: balance of the tree on a global route
     - 6.5 min
     - 12.4 min
     - 1.9

The tile's ``signoff run signoff/shf_tile.toml --release`` gave SIGNOFF PASS (28 passed, ``record`` 16 of 16). ``make eco-tile-views`` found all 7 views equal to ``eco/tile_views.sha256``, and the tile's hand-off views read back. ``eco-synth`` synthesized the patched RTL at 4b1ae47. The top's logs agree with the figures that record 026 gives for release 1.0's build up to its global route: the clock tree's repair inserted 10,087 hold buffers, the balance on the global route took four passes, and the repair on the global route found 93 setup endpoints and 2,536 hold endpoints. Its hold repair then departed from release 1.0's. Record 026's ended with 1,080 hold buffers and +20.0 ps:

.. code-block:: text

   run 026:     final |       0 |    1080 |            0 |    +0.6% |  20.009 |   0.000 | u_rf_capture.port1_data[967]$_DFF_P_/D
   run 037:      1010 |       0 |    2889 |            0 |    +0.3% | -20.736 | -1915.992 | u_convert.high_q[318]$_DFF_P_/D

From iteration 1,550 on, the repair added buffers without progress: by iteration 1,880 it had inserted 633 more (4,114 to 4,747), while its total stood at -505.8 ps and its worst at -20.7 ps on ``u_convert.high_q[318]$_DFF_P_/D``. The run was stopped at 20:53, in that repair, after 3 hours 12 minutes. The endpoint that the repair could not mend takes tile 7's ``xbar_data[78]`` through the hold buffer ``hold35026`` of the tree step. On the global route of ``4_cts.odb`` before any repair it read -31.5 ps of hold at FF, with tile 7's clock pin 262 ps ahead of the capture register's, and +758 ps of setup at SS, so setup does not stand in the way of a hold fix there.

A second run of the same stage from the same database, in a folder of its own, gave the same log line for line, apart from times and folders, through the setup repair and the first 110 iterations of the hold repair, and was then stopped. The departure is therefore not a difference from run to run on this machine. So on this machine ``make`` does not rebuild release 1.0's top, although the tile's views come out equal byte for byte. The tools report no version beyond OpenROAD 26Q2, and the earlier records name none, so the cause was not found. An ECO made on this build would sit on a top that is not release 1.0's, and its sign-off figures could not be compared with release 1.0's.

Even had the repair converged, at this pace the top's remaining stages would have taken about 7 hours (global routing and repair, detailed routing and the two passes of the cell ECO), and the whole release run about 11 hours. The run did not reach the ECO, so the present ECO has not been laid out, signed off or checked.

Open
----

- Release 1.0's top cannot be rebuilt on this machine, and its final database is kept nowhere else, so the ECO has no base here. The ECO on release 1.0's final top, its sign-off, the own checks and the hand-off views, and the README's release 1.1 figures from them, wait for that. The other way is a new implementation of the top with this machine's tools, whose global-route hold repair would first have to be made to converge.
- The delay of ``ring_rst_n`` into the core and the clock's latency at its synchronizer on the routed layout, and the interface's sampling window from them.
- ``rst_n`` is bounded to one core period, which counts from ``clk``'s mean arrival in the same way. Its path measured about 90 ps at SS, but the bound alone lets the interface's "third cycle in which ``rst_n`` is low" slip by one at the pins. It was left as it is.
