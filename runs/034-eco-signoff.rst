034 Release 1.1: the fixed ECO, routed and signed off
=====================================================

``make eco-patch`` ran the ECO of commit e19e8c8 (the scripts of commit 57bdd1b: one scan-enable inverter for each SRAM, a delay cell on each scan hand-off after the new flops, and no ``FILLER_*`` entry in the frozen table) on release 1.0's final top, in the clone and build folder of run 033, whose release 1.0 stages found their inputs unchanged. ``make signoff-eco SIGNOFF_ARGS=--record`` then ran every check on the patched top, and ``make eco-check-layout``, ``make eco-scan-flush``, ``make eco-checks`` (commit 36afafa) and ``make eco-handoff`` followed. Release 1.1's own run (``make release-1.1`` from an empty build folder) was running beside these steps, on the same machine, from synthesis of the tile to the top's global routing.

ECO stage
---------

.. code-block:: text

   eco_patch: 121 cells added, 9 removed
   eco_patch: 601 fill cells taken out within 3 um and 1 rows of the new cells
   eco_patch: 182 nets to route again
   [INFO DRT-0199]   Number of violations = 724.
   [INFO DRT-0199]   Number of violations = 175.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 0.

All 121 cells legalized at the first attempt, within 3 um and one row, and no other cell moved. Detailed routing ended clean after four iterations. The stage, with the final report and the GDS, took 1 hour 18 minutes at a peak resident memory of 32.2 GB (GNU time), against 1 hour 6 minutes in run 033, with the release run's tile routing and top placement beside it.

Sign-off
--------

``signoff run signoff/dibbler_shf_eco.toml --record`` (commit e19e8c8, eight jobs) took 1 hour 4 minutes at 20.2 GB, and ended ``SIGNOFF FAIL dibbler_shf-eco (not signed off): 27 passed; failed: frozen, slack, electrical; not applicable: antenna, rebuilt, faults, record``. Each of the three failed only on its pending row, which no longer matched a failing item:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 347 s
           fail pending/*: nothing fails under the pending row dibbler_shf-eco:electrical: remove the row
   FAIL  frozen       7 of 8 items passed, 352 s
           fail pending/*: nothing fails under the pending row dibbler_shf-eco:frozen: remove the row
   FAIL  slack        36 of 37 items passed, 352 s
           fail pending/*: nothing fails under the pending row dibbler_shf-eco:slack: remove the row

Every other item passed: lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size, equiv (6 of 6, against the resynthesized patched RTL), rtl (6 of 6, against the patched RTL), structure, crossings, placement, macros, grid, routing, power, ir, drc (0 violations), lvs, corners, parasitics, clocks, sdc, constrained, exceptions, levels and goals (6 of 6: ``cells_moved`` 0, ``cells_added`` 121 of at most 121, ``cells_removed`` 9 of at most 9). The frozen items read 0 changes in ports, pins, pin order, outline, placement and clock tree beyond the listed cells. The three pending rows were removed in commit 36afafa, and the run's 15 figures are the ``dibbler_shf-eco`` rows of ``runs/signoff.csv``.

Mutants on the patched copy: 30 of 30 and 18 of 20, the two survivors as in run 032 (the mirror's enable with ``status_acknowledge_sync`` stuck at 1, and the profile copy's enable with ``!rst_n`` stuck at 1). Sign-off set aside two drawn mutants by its own rule and drew others in their place.

Own checks
----------

.. code-block:: text

   check_floorplan: PASS    (18 chains of 143 to 713 flops, 16 tile chains among them)
   scan_flush: [ 189.4 s] chain 16: 713 flops, 777 bits, PASS
   scan_flush: [ 189.4 s] chain 17: 143 flops, 1347 bits, PASS
   scan_flush: [ 189.4 s] sram: ce_in and we_in at 0 on all 16 macros in all 1490 shift cycles, PASS
   scan_flush: 18 passed, 0 failed
   flat: setup SS  WNS     23.3 ps  TNS        0.0 ps  pass
   flat: hold  SS  WNS     19.2 ps  TNS        0.0 ps  pass
   flat: hold  FF  WNS      2.2 ps  TNS        0.0 ps  pass
   vt_share: total  302892 cells, SLVT    855 (  0.3%), LVT 217176, RVT 84861, SRAM 0  pass
   port_clock: tile clk      SS  mean  637.3 ps,  4752 port registers  597.0 to  675.4 ps, skew  78.5 ps,  40.3 ps from the mean (at most 50.0)  pass
   checks: PASS

The hand-off views of the patched top were written into ``build/handoff/dibbler_shf-eco`` and read back.

Before and after
----------------

Release 1.0's figures are those of run 031 (its sign-off, ``make checks`` and the timing table of the integration notes). Both are sign-off's figures on extracted wires, with the tile's timing views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0, run 031
     - ECO, run 034
   * - Setup, func, SS / TT / FF
     - +49.1 / +157.6 / +197.5 ps
     - +49.5 / +157.1 / +197.4 ps
   * - Hold, func, SS / TT / FF
     - +19.2 / +18.9 / +7.8 ps
     - +19.2 / +14.0 / +1.9 ps
   * - Setup, shift, SS / TT / FF
     - +4627.7 / +4688.2 / +4725.3 ps
     - +4626.6 / +4687.6 / +4724.9 ps
   * - Hold, shift, SS / TT / FF
     - +19.2 / +18.9 / +7.8 ps
     - +19.2 / +14.0 / +1.9 ps
   * - Worst slew (limit 0.32 ns)
     - 0.3192 ns at SS, 0 pins over
     - 0.3192 ns at SS (the same pin), 0 pins over
   * - Port skew at SS, clock slew at TT
     - 38.1 ps, 33.6 ps
     - 38.2 ps, 42.3 ps
   * - Static drop from the bumps, VDD / VSS
     - 0.93% (6.48 mV) / 0.77%
     - 0.92% (6.46 mV) / 0.77%
   * - Power at the workload (TT)
     - 165.34 mW
     - 165.19 mW
   * - Cells: top, all levels; top cell area
     - 62,388, 302,780; 6,532.1 um2
     - 62,500, 302,892; 6,544.0 um2
   * - Wire length of the top
     - 1,163,460 um
     - 1,165,367 um
   * - Flat timing: setup SS, hold SS, hold FF
     - +23.3, +19.2, +3.3 ps
     - +23.3, +19.2, +2.2 ps
   * - Port registers from their mean, top / tile copies
     - 37.5 / 40.4 ps
     - 37.6 / 40.3 ps
   * - SLVT cells
     - 823 (0.3%)
     - 855 (0.3%)

Three figures are thinner than release 1.0's, each for a cause that was traced:

- Hold at TT and FF in both modes (+14.0 and +1.9 ps), and flat hold at FF (+2.2 ps), are all on one new path: the last counter flop ``release_count_q[5]`` through its hand-off delay cell (an HB2) into ``command_accepted_q``'s scan input. The capture flop's clock arrives 46.6 ps after the launch flop's at FF in flat timing (409.9 against 363.3 ps), since the counter flops joined a leaf of the tree that ends earlier. Commit 0890744 gives the three scan hand-offs an HB4, which the cell library's fast tables put about 17 ps slower at FF. Run only to placement on release 1.0's final database, it legalized all 121 cells with the same 601 fill cells taken out; it has not been routed or signed off in this run.
- Tile 7's select hold at FF is +7.1 ps (release 1.0 +7.8, run 033 +7.5). OpenSTA on the flow's final netlist and SPEF of both layouts, at FF with the tile's fast view, gives +7.8 and +7.1 ps on the same path, ``g_tile[7].u_select_stage/u_table.select[371]`` to ``g_tile[7].u_tile/stage_select[6]``. The capture side is equal to 0.1 ps. The launch clock reaches ``select[371]`` 0.7 ps earlier, because the detailed router rerouted the select stage's clock delay net ``g_tile[7].u_select_stage/delaynet_3_clk`` while routing the ECO's nets, and its extracted capacitance fell from 21.6 to 20.2 fF (``delaybuf_3`` and ``delaybuf_4`` together 0.6 ps faster). That net is not one of the ECO's own nets. Sign-off's help on closing (section ECOs) gives this as a trait of the router: it also moves neighbours and the clock trunks.
- Clock slew at TT rose from 33.6 to 42.3 ps (limit 60 ps), at ``u_config.clear_pending_q[0]``, on the leaf that the new counter flops joined.

Tile views
----------

Release 1.0's build folder no longer exists, so the tile's views could not be compared with run 031's files. They were compared with the views of release 1.1's own run, which rebuilt the tile from an empty build folder at commit e19e8c8: the Liberty views at three corners, the LEF, the netlist and the latency file are equal byte for byte, and the GDS files differ only in their time stamps (equal once the dates of their BGNLIB and BGNSTR records are set to zero). ``scripts/view_manifest.py`` wrote those hashes into ``eco/tile_views.sha256``, and ``make eco-tile-views`` checks a build against them. No tile input has changed since release 1.0 (``git diff a92e03f`` on ``rtl/``, ``constraints/``, ``flow/shf_tile/``, ``flow/scripts/`` and the top's config is empty; ``flow/flow.mk`` changed only in when a stage reruns).
