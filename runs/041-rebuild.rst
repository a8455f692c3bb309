041 Release 1.1 rebuilt from an empty build folder
==================================================

Run 039's build folder was not kept on the machine that followed it, so neither its routed top nor its cell ECO's database was left to go on from. ``make release`` was started at 22:20 in a clone at commit 5cbc627, with ``build/`` linked to an empty folder, on 15 cores and 47 GB. Commit 628a9b8, which changes only comments in ``constraints/dibbler_shf.sdc``, was made at 22:20:41, before top synthesis read that file at 22:30, and no tile stage reads it. Every stage of this run therefore ran on the files of commit 628a9b8.

Steps
-----

.. code-block:: text

   signoff: tile-abstract started 22:20:00
   signoff: tile-abstract passed 22:30:15
   signoff: top-place started 22:30:15
   signoff: tile-final started 22:30:15
   signoff: top-place passed 22:54:59
   signoff: tile-final passed 23:59:40
   signoff: signoff-tile started 23:59:40
   signoff: top-final started 23:59:40
   signoff: handoff-tile started 23:59:40
   signoff: tile-views started 23:59:40
   signoff: tile-views passed 23:59:47
   signoff: handoff-tile passed 00:11:47
   signoff: signoff-tile passed 00:13:05

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - This run
     - Run 031
   * - tile to its early views (8 threads)
     - 10.3 min
     - 6.5 min
   * - top synthesis and placement, beside the tile (12 threads)
     - 24.7 min
     - 15 min
   * - tile routing to its final views (8 threads)
     - 89.4 min
     - 39.5 min
   * - tile sign-off with ``--release`` (8 jobs), beside the top's clock tree
     - 13.4 min
     - 7 min
   * - top clock tree and repair
     - 14.6 min
     - 7 min
   * - top balance on a global route, with ``route_taps.tcl``
     - 47 min
     - 6.5 min (no taps step)
   * - top global routing, repair and hold delay cells
     - 27 min
     - 73 min

Tile
----

The tile signed off with the release bars, with the same figures as release 1.0, and its views equal the manifest of release 1.0's rebuilt views:

.. code-block:: text

   figures: bench_cycles_per_fragment=4 bench_latency_cycles=7 synth_cells=30817 die_area_um2=6055 ... setup_slack_ns=0.10133 hold_slack_ns=0.005123
   SIGNOFF PASS shf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   view_manifest: PASS, 7 views of build/views equal flow/shf_tile/views.sha256
   handoff: every view in build/handoff/shf_tile reads back

Top
---

The top repeats run 039 exactly up to where this record ends, as the pinned thread counts should give. The balance's first taps pass and the hold delay cells on the global route read as in run 039:

.. code-block:: text

   route_taps: pass 1, 12 groups beyond 20 ps of the mean 639.8 ps, 641.6 ps beyond in all
   route_taps: pass 2, 10 groups beyond 20 ps of the mean 638.3 ps, 78.3 ps beyond in all
   hold_mend: round 1, 1001 hold endpoints under the margin, worst -25.9 ps
   hold_mend: 1260 delay cells at hold endpoints
   [INFO DRT-0199]   Number of violations = 17785.     (detailed routing, iteration 0)

The timing figures of run 039's global route and routed top therefore stand for this run too, and were not read again.

Detailed routing took 1 hour 35 minutes on 12 threads (run 039: 1 hour 43 minutes), with a peak of 28.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.     (iterations 0 to 7: 17785, 3143, 2111, 63, 15, 12, 12, 0)
   [INFO DRT-0267] cpu time = 16:30:01, elapsed time = 01:34:52, memory = 24601.96 (MB), peak = 28627.38 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

``scripts/reset_timing.tcl`` (commit bb2d3b9) was run on ``5_route.odb`` with the wires that the cell ECO's first step extracted from it, one corner in each session, in the functional mode. It gives run 039's figures for the routed top to the tenth of a picosecond (worst setup -39.6 ps at ``opd_index[1]`` at SS, worst hold -6.6 ps at FF, ``cmd_ready``, ``rf0_req`` and ``rf1_req`` at +154.7, +193.9 and +188.3 ps at SS). The script now also gives each reset pin's late arrival at every cell that it reaches through buffers. Each pin reaches its synchronizers' first stage and the scan bypass beside them at the same time, within 0.1 ps:

.. code-block:: text

   reset_timing: slow rst_n at u_core_reset_sync.u_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L), late arrival 57.1 ps falling, 60.2 ps rising
   reset_timing: slow rst_n at _41332_/B (NOR2x1_ASAP7_75t_R), late arrival 57.1 ps falling, 60.2 ps rising
   reset_timing: slow ring_rst_n at u_ring_reset_seen_sync.u_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L), late arrival 243.5 ps falling, 241.2 ps rising
   reset_timing: slow ring_rst_n at _41680_/A (NOR2x1_ASAP7_75t_R), late arrival 243.5 ps falling, 241.2 ps rising

At FF, read by a version of the script that also printed the early arrivals (untimed, since both pins' hold checks are false paths), ``rst_n`` reaches the bypass 35.4 ps falling and 35.9 ps rising after the pin, and ``ring_rst_n`` 149.9 and 146.3 ps. On these wires ``clk`` reaches the core reset synchronizer 315.2 to 359.8 ps after the pin at FF and 477.4 to 543.6 ps at SS, so both pins arrive well before it at both corners. These are the flow's figures before the cell ECO, not sign-off's.

The top was routed at 03:07, 4 hours 47 minutes after the start.

Cell ECO, first pass
--------------------

The first pass ran from 03:07 to 04:34 (86 minutes), with the same steps and counts as in run 039: 27 leaves of the read port's capture branch delayed by BUFx4 RVT, the operand tag registers' leaf moved to an earlier tap, 300 cells added or resized, and 4,430 nets routed again to 0 violations, with a peak of 30.2 GB:

.. code-block:: text

   eco_clock: 4757 port registers on clk, mean arrival of clk 562.0 ps, 363 beyond 45 ps
   eco_clock: 4757 port registers on clk, mean arrival of clk 563.1 ps, 102 beyond 45 ps
   eco_hold: 300 cells added or resized
   eco_hold: 2950 cells beside them, 4430 nets to route again
   [INFO DRT-0199]   Number of violations = 0.     (iterations 0 to 6: 7659, 678, 468, 15, 2, 2, 0)
   eco_hold: 2 pins over the slew limit left

``scripts/reset_timing.tcl`` on its database, with the wires that the shift-mode pass extracted from it, one corner in each session:

.. code-block:: text

   reset_timing: slow worst setup slack 11.3 ps at opd_tag[6]
   reset_timing: slow worst hold slack 12.9 ps at u_rf_capture.port1_data[948]$_DFF_P_/SI
   reset_timing: slow cmd_ready slack 153.2 ps from u_cmd_queue.cmd_ready_q$_SDFF_PN0_/QN
   reset_timing: slow rf0_req slack 198.2 ps from u_core_reset_sync.u_sync.sync_out$_DFF_P_/QN
   reset_timing: slow rf1_req slack 192.7 ps from u_core_reset_sync.u_sync.sync_out$_DFF_P_/QN
   reset_timing: slow rst_n to u_core_reset_sync.u_sync.stage1_q$_DFF_P_ slack 203.2 ps, arrival 60.2 ps, required 263.4 ps, clock 477.2 to 543.4 ps
   reset_timing: slow ring_rst_n to u_ring_reset_seen_sync.u_sync.stage1_q$_DFF_P_ slack 132.9 ps, arrival 241.3 ps, required 374.2 ps, clock 477.6 to 543.9 ps
   reset_timing: slow 3290 port registers, -54.8 to +43.5 ps from the mean, 63 beyond 50 ps
   reset_timing:   leaf clknet_leaf_64_u_rf_capture.port1_clk 16 beyond, -51.4 to -50.2 ps
   reset_timing:   leaf clknet_leaf_62_u_rf_capture.port1_clk 16 beyond, -52.0 to -50.5 ps
   reset_timing:   leaf clknet_leaf_65_u_rf_capture.port1_clk 14 beyond, -51.5 to -50.1 ps
   reset_timing:   leaf clknet_leaf_60_u_rf_capture.port1_clk 17 beyond, -54.8 to -53.7 ps
   reset_timing: fast worst setup slack 130.9 ps at opd_tag[6]
   reset_timing: fast worst hold slack 1.5 ps at u_rf_capture.port1_data[704]$_DFF_P_/SI
   reset_timing: fast cmd_ready slack 284.1 ps from u_core_reset_sync.u_sync.sync_out$_DFF_P_/QN
   reset_timing: fast rst_n to u_core_reset_sync.u_sync.stage1_q$_DFF_P_ slack 247.4 ps, arrival 35.8 ps, required 283.2 ps, clock 315.2 to 359.7 ps
   reset_timing: fast ring_rst_n to u_ring_reset_seen_sync.u_sync.stage1_q$_DFF_P_ slack 240.2 ps, arrival 150.0 ps, required 390.1 ps, clock 315.6 to 360.3 ps
   reset_timing: fast 3290 port registers, -38.9 to +39.7 ps from the mean, 0 beyond 50 ps

The clock steps took the operand tag registers from +47.7 ps to within the limit, and setup at SS from -39.6 to +11.3 ps. Hold is met at both corners in the functional mode, at FF by only 1.5 ps, under the pass's own 15 ps margin, on a scan input of the read port's capture registers. Of the 17 leaves that routing had left 50 to 62 ps early, none is now beyond 50 ps. Four other leaves of the same branch (60, 62, 64 and 65) are now 50 to 55 ps early at SS with 63 registers. The ECO left them alone because it judges leaves against its 45 ps limit before any step, and the leaves delayed beside them (59 and 61 among them) and the mean, which rose by 3 ps, moved them after that. On these wires the 4,773 registers on ``clk`` are 565.0 ps from the pin on average at SS. These are the flow's figures and its extraction, not sign-off's. The scan shift mode was not read.

The shift-mode pass found one endpoint under 15 ps, added one delay cell and routed 54 nets again. Its first routing iteration ended with 291 violations after 35 minutes, and it was in its second at 05:40, when this record was last changed.

Open
----

- The cell ECO's shift-mode pass and threshold swaps, the final report and GDS, the top's sign-off with ``--release``, the own checks and the top's hand-off views.
- The four early leaves of the read port's capture branch, 50 to 55 ps before the mean at SS after the first pass. The ECO judges every leaf once, before its first step, and does not judge the leaves again after the steps have moved them.
- The run record's reset delays, clock arrivals and port slacks, and the interface's sampling windows for both reset pins, are to come from the top's sign-off.
