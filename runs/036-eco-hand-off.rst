036 Release 1.1: the ECO with slower scan hand-offs, SIGNOFF PASS
=================================================================

Run 034 left one thin hold figure of the ECO's own making: the last release counter flop into ``command_accepted_q``'s scan input, through an HB2, held by +1.9 ps at FF. Commit 0890744 gives each of the three scan hand-offs after the new flops an HB4 (about 17 ps slower at FF in the cell library's fast tables). ``make eco-patch`` ran it at commit 059040c on release 1.0's final top, in the clone and build folder of runs 033 and 034, with nothing else running on the machine. ``make signoff-eco SIGNOFF_ARGS=--record``, ``make eco-check-layout``, ``make eco-scan-flush``, ``make eco-handoff``, ``make eco-checks`` and ``make eco-tile-views`` followed.

ECO stage
---------

.. code-block:: text

   eco_patch: 121 cells added, 9 removed
   eco_patch: 601 fill cells taken out within 3 um and 1 rows of the new cells
   eco_patch: 182 nets to route again
   [INFO DRT-0199]   Number of violations = 712.
   [INFO DRT-0199]   Number of violations = 174.
   [INFO DRT-0199]   Number of violations = 162.
   [INFO DRT-0199]   Number of violations = 0.

The three HB4 cells legalized within 1.5 um of where the HB2 cells had stood, with the same number of fill cells taken out, and no other cell moved. The stage took 1 hour 2 minutes at a peak resident memory of 32.7 GB (GNU time).

Sign-off
--------

``signoff run signoff/dibbler_shf_eco.toml --record`` (eight jobs, 10:28 to 11:30) ended:

.. code-block:: text

   figures: bench_cycles_per_fragment=4 bench_latency_cycles=7 synth_cells=32600 die_area_um2=1.6384e+05 core_area_um2=1.6203e+05 cell_area_um2=6544.1 wire_length_um=1.1654e+06 power_mw=165.19 period_ns=1 setup_slack_ns=0.049512 hold_slack_ns=0.007144 timed_endpoints=37546 exceptions=14 excepted_endpoints=360 max_delays_ns=11
   SIGNOFF PASS dibbler_shf-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check passed: lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size, equiv (6 of 6, against the resynthesized patched RTL), rtl (6 of 6, against the patched RTL), structure, crossings, frozen (7 of 7: ports, pins, pin order, outline, placement and clock tree unchanged beyond the listed cells), placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels and goals (``cells_moved`` 0, ``cells_added`` 121, ``cells_removed`` 9). ``record`` wrote the run's 15 figures to ``runs/signoff.csv`` and did not compare them. This is not the release's sign-off, which runs with ``--release`` in ``make release-1.1`` from an empty build folder.

Own checks
----------

.. code-block:: text

   check_floorplan: PASS    (18 chains of 143 to 713 flops, 16 tile chains among them)
   scan_flush: [ 147.5 s] sram: ce_in and we_in at 0 on all 16 macros in all 1490 shift cycles, PASS
   scan_flush: 18 passed, 0 failed
   flat: setup SS  WNS     23.3 ps  TNS        0.0 ps  pass
   flat: hold  SS  WNS     19.2 ps  TNS        0.0 ps  pass
   flat: hold  FF  WNS      3.3 ps  TNS        0.0 ps  pass
   vt_share: total  302892 cells, SLVT    855 (  0.3%), LVT 217176, RVT 84861, SRAM 0  pass
   port_clock: top  clk      SS  mean  599.6 ps,  3288 port registers  562.0 to  631.1 ps, skew  69.1 ps,  37.6 ps from the mean (at most 50.0)  pass
   port_clock: tile clk      SS  mean  637.3 ps,  4752 port registers  597.0 to  675.4 ps, skew  78.5 ps,  40.3 ps from the mean (at most 50.0)  pass
   checks: PASS
   handoff: every view in build/handoff/dibbler_shf-eco reads back
   view_manifest: PASS, 7 views of build/views equal eco/tile_views.sha256

Before and after
----------------

Release 1.0's figures are those of run 031, as in runs/034.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0, run 031
     - ECO with HB2, run 034
     - ECO with HB4, run 036
   * - Setup, func, SS / TT / FF
     - +49.1 / +157.6 / +197.5 ps
     - +49.5 / +157.1 / +197.4 ps
     - +49.5 / +156.5 / +199.1 ps
   * - Hold, func, SS / TT / FF
     - +19.2 / +18.9 / +7.8 ps
     - +19.2 / +14.0 / +1.9 ps
     - +19.2 / +18.9 / +7.1 ps
   * - Setup, shift, SS / TT / FF
     - +4627.7 / +4688.2 / +4725.3 ps
     - +4626.6 / +4687.6 / +4724.9 ps
     - +4626.6 / +4687.6 / +4724.9 ps
   * - Hold, shift, SS / TT / FF
     - +19.2 / +18.9 / +7.8 ps
     - +19.2 / +14.0 / +1.9 ps
     - +19.2 / +18.9 / +7.1 ps
   * - Worst slew (limit 0.32 ns)
     - 0.3192 ns at SS
     - 0.3192 ns at SS
     - 0.3192 ns at SS
   * - Port skew at SS, clock slew at TT
     - 38.1 ps, 33.6 ps
     - 38.2 ps, 42.3 ps
     - 38.1 ps, 39.9 ps
   * - Static drop from the bumps, VDD / VSS
     - 0.93% / 0.77%
     - 0.92% / 0.77%
     - 0.92% (6.46 mV) / 0.77% (5.41 mV)
   * - Power at the workload (TT)
     - 165.34 mW
     - 165.19 mW
     - 165.19 mW
   * - Cells: top, all levels; top cell area
     - 62,388, 302,780; 6,532.1 um2
     - 62,500, 302,892; 6,544.0 um2
     - 62,500, 302,892; 6,544.1 um2
   * - Wire length of the top
     - 1,163,460 um
     - 1,165,367 um
     - 1,165,372 um
   * - Flat timing: setup SS, hold SS, hold FF
     - +23.3, +19.2, +3.3 ps
     - +23.3, +19.2, +2.2 ps
     - +23.3, +19.2, +3.3 ps
   * - Port registers from their mean, top / tile copies
     - 37.5 / 40.4 ps
     - 37.6 / 40.3 ps
     - 37.6 / 40.3 ps

With the HB4s, every hold figure at SS and TT equals release 1.0's, and so does flat timing's. One figure at FF is thinner than release 1.0's: tile 7's select hold at the top, +7.1 ps against +7.8 ps. Runs 034 and 036 read the same value there, and runs/034 traces the cause. While routing the ECO's nets, the detailed router rerouted one clock net of tile 7's select stage, which is not one of the ECO's nets, and tile 7's launch clock came 0.7 ps earlier. Clock slew at TT rose from 33.6 to 39.9 ps (limit 60 ps) on the leaf that the new counter flops joined.
