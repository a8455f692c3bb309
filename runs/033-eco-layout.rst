033 Release 1.1: the ECO on release 1.0's final top
====================================================

Release 1.0's layout was rebuilt from an empty build folder with release 1.0's flow (``make -j2 tile-final top-place``, then ``make -j2 signoff-tile top-final``, in a clone at commit afbc49e), and ``make eco-patch`` then ran the ECO on its final top database (commit 8095cf4, in the same clone and build folder). The rebuild repeated run 031 stage for stage: the tile's sign-off gave SIGNOFF PASS (28 passed), the top's global-route repair, cell ECO and threshold ECO printed the same lines (933 hold endpoints under 15 ps, 1,081 cells added or resized, +51.47 ps of setup and +7.84 ps of hold in the flow's last reading). Release 1.0's top sign-off was not run again.

Placement
---------

The ECO added 104 cells and removed 9 (``status_armed_q``, five gates of its logic and of the old capture, and three hold buffers that the change left without loads), the same as on the placed and clock-tree databases. The first two attempts stopped in legalization:

.. code-block:: text

   eco_patch: 816 fill cells taken out within 3 um and 1 rows of the new cells
   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  eco_g_bank_6_u_bank_u_sram_0_ce_in_gate
   [INFO DPL-0035]  eco_g_bank_7_u_bank_u_sram_1_ce_in_gate
   [INFO DPL-0035]  eco_g_bank_1_u_bank_u_sram_1_ce_in_gate
   eco_patch: 2412 fill cells taken out within 12 um and 4 rows of the new cells
   [INFO DPL-0035]  eco_g_bank_1_u_bank_u_sram_1_ce_in_gate

Each SRAM enable gate was placed at the mean of its driver and its macro pin, which put some of them inside the macro blocks, where the nearest free sites were the holes that other gates took. Widening the fill taken out to 12 um and four rows left one gate without a site. With each gate that drives a macro pin placed at that pin, the third attempt legalized all 104 cells with 479 fill cells taken out within 3 um and one row, and no other cell moved.

Routing
-------

The incremental global route and detailed routing took the 154 changed nets (among them ``scan_mode``, which gained two loads, and the scan enable leaves and clock leaves that the new cells joined). Detailed routing ended with no violation after four iterations (710, 155, 152 and 0 violations) in 47 minutes on 12 threads. The wire grew from 1,161,122 um to 1,165,822 um. The whole stage, with the final report and the GDS, took 1 hour 6 minutes at a peak resident memory of 32.5 GB (GNU time). The final netlist holds 62,483 standard cells in the top (release 1.0: 62,388, so 104 added and 9 removed), and 281,883 fill cells (479 taken out, 499 put back).

Sign-off
--------

Sign-off ran on the patched top with ``--only`` the logic, timing, placement and frozen checks (``signoff/dibbler_shf_eco.toml`` at commit b39b5d5), not the full set: the decks, the power and IR checks, the bench, gatesim and mutants were left to the release run. The frozen table then listed ``FILLER_*`` as well. The run took 22 minutes on eight jobs and ended ``SIGNOFF FAIL dibbler_shf-eco (not signed off): 15 passed; failed: frozen, slack, electrical, goals``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - equiv, rtl, structure, crossings, size
     - pass (equiv 6 of 6 against the resynthesized patched RTL)
   * - placement, macros, parasitics, corners, routing, clocks, sdc, constrained, exceptions, levels
     - pass (routing 6 of 6, clocks 16 of 16 with port skew and clock slew)
   * - goals
     - error on the two bench figures only, which a run without the bench does not measure; ``cells_moved`` 0
   * - frozen
     - ports, pins, pin order, outline, placement and clock tree unchanged but for the listed cells (9 placement and 11 clock-tree changes allowed). It failed only because ``FILLER_*`` matched no change: the check does not count fill cells.
   * - electrical
     - fail: 32 pins over the slew limit at SS (24 at TT, 20 at FF), all inputs of the SRAM enable gates, worst 0.531 ns against 0.32 ns
   * - slack
     - fail: one endpoint misses hold in both modes, ``release_count_q[5]`` into ``command_accepted_q``'s scan input, by 6.4 ps at SS and 20.4 ps at FF

.. code-block:: text

   fail slew/func/SS: 32 pins over; worst eco_g_bank_0_u_bank_u_sram_1_ce_in_gate/B 0.531 ns (at most 0.32), eco_g_bank_4_u_bank_u_sram_1_ce_in_gate/B 0.5212 ns (at most 0.32)
   fail hold/func/FF: -0.020442 ns (at least 0), u_config.release_count_q[5]$_SDFF_PN0_/QN to u_config.command_accepted_q$_SDFF_PN0_/SI; 1 of 17686 endpoints miss, by 0.02044 ns in all
   fail listed: 1 frozen.except names that match no change: FILLER_*

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (top, sign-off)
     - Release 1.0, run 031
     - This run
     - Change
   * - setup, func, SS
     - +49.1 ps
     - +49.5 ps
     - +0.4 ps
   * - setup, shift, SS
     - +4627.7 ps
     - +4626.9 ps
     - -0.8 ps
   * - hold, func, FF, worst endpoint
     - +7.8 ps (tile 7's selects)
     - -20.4 ps (new chain hand-off)
     - miss
   * - hold, func, FF, tile 7's selects
     - +7.8 ps
     - +7.5 ps
     - -0.3 ps
   * - hold, func, SS and TT, worst endpoint
     - +19.2 ps and +18.9 ps
     - -6.4 ps and -15.2 ps (new chain hand-off)
     - miss
   * - pins over the slew limit, SS
     - 0
     - 32 (SRAM enable gates)
     - miss
   * - wire length
     - 1,161,122 um (router)
     - 1,165,822 um (router)
     - +0.4%
   * - standard cells in the top
     - 62,388
     - 62,483
     - +95
   * - cell area of the top
     - 6,532.1 um2
     - 6,542.9 um2
     - +10.8 um2

The select path into tile 7 at FF is 0.3 ps thinner than in release 1.0. Its cause was not traced. The ECO routed ``scan_mode`` again across the die, and ``scan_mode`` reaches every tile, so a change of coupling on its new route is one candidate.

Own checks
----------

``make eco-check-layout`` passed (``18 chains of 143 to 713 flops, 16 tile chains among them, hold every scan flop``, no signal wire above M7, keep-out free), and ``make eco-scan-flush`` passed on both levels: every chain flushed and the SRAM enables stayed at 0 in all 1,490 shift cycles of the top. Flat timing, the SLVT share and ``port_clock`` (``make eco-checks``) read the sign-off run's files and were not run, since that run was partial.

Cause and fix
-------------

Both misses come from the ECO's own cells. One inverter of ``scan_en`` for each half of the die drove 16 enable gates, and the two macros of a bank lie in different halves, so each inverter's net ran the length of its SRAM block. Each macro now has its own inverter next to its pins, fed from the nearest scan enable leaf (on the clock-tree database, with estimated wires, the slowest of these nets reads 148 ps of slew). The chain's next element after the six counter flops was ``command_accepted_q``'s scan input, fed straight from the last counter flop. The chain's next element after the new flops now also takes a delay cell. With both fixes the patch adds 121 cells (commit 57bdd1b). Run up to its placement and global route on release 1.0's final database, the fixed ECO legalized all 121 cells with 601 fill cells taken out within 3 um and one row, and on estimated wires the slowest of the new scan enable nets read 174 ps of slew against the limit of 320 ps. The ECO has not been routed or signed off again with the fixes, so both misses stay open until the next run.
