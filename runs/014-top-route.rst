014 Top routing, stopped in detailed routing
============================================

The top was routed from its clock tree database (run 013) on M2 to M7, without a second repair at global route (``SKIP_INCREMENTAL_REPAIR = 1``).

The first attempt stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/clk (shf_tile).
   [ERROR DRT-0073] No access point for g_tile\[1\].u_tile/clk (shf_tile).

The tiles stood on the 0.054 um site grid, but not on the top's M5 tracks (0.012 um plus multiples of 0.048), where the tile's own pins lie. Tile 0 at x = 44.010 um was 42 nm off, and the tiles fell into four offsets, one for each failing tile. ``flow/dibbler_shf/floorplan.py`` now places the tiles on a 0.432 um grid (both pitches), and for this run the eight tiles were moved by at most 0.162 um in ``4_cts.odb``, which leaves their M6 pins under the same M7 straps. Global routing then needed 30 extra rounds to clear its overflow and finished clean at 15.7% usage:

.. code-block:: text

   M2             2306046        375002           16.26%             0 /  0 /  0
   M4             2232626        446262           19.99%             0 /  0 /  0
   M7             1782585        101381            5.69%             0 /  0 /  0
   Total         13407890       2106625           15.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1335004 um

Detailed routing stopped in its first round, after 7 minutes and 19 GB, on 11 route boxes along the west pin edge of ``g_bank[1].u_sram_0`` and ``g_bank[5].u_sram_0`` (x = 119.7 to 123.7 um, y = 24 to 116 um):

.. code-block:: text

   Failed to find a path between pin g_bank\[1\].u_bank.u_sram_0.u_macro/rd_out[104] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[1\].u_bank.read_low\[104\] in worker of routeBox ( 119700 23940 ) ( 123690 27930 ).

The 4 um strip beside that edge holds 1,761 cells, 970 of them buffers and 350 taps. The same strip beside ``g_bank[3].u_sram_0``, which routed, holds 1,661, so crowding alone does not explain it, and the cause is not found yet. The SRAM pins are 0.036 x 0.024 um on M4 at the macro's edge. In the failed column (x = 123.606 um) an M5 track crosses them, and in the routed one (x = 229.122 um) none does, so the M5 track offset is not the cause either. The next things to try are a keep-out of a few um along every SRAM pin edge, so that the hold buffers stand back from the pins, and a look at the pins' access points in the GUI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run 009)
     - Clock tree and repair
     - Global route
   * - instances with taps and macros
     - 56,377
     - 56,612 after placement, then 14,405 hold buffers
     - 
   * - worst setup, flow mode (SS)
     - +53.5 ps (ideal clocks)
     - -176.9 ps (``rst_n`` bypass), -84.8 ps in ``clk``
     - not reported
   * - worst hold (FF)
     - -20.5 ps before repair
     - -15.8 ps
     - not reported
   * - overflow
     - 0 at 13.9%
     - 
     - 0 at 15.7%
   * - detailed routing
     - 
     - 
     - stopped, DRT-0255

Because the top has no final database, ``signoff run signoff/dibbler_shf.toml --out build/signoff/dibbler_shf -j 4`` could judge only the checks that read the sources. Lock, size, design, coverage, bench, mutants and goals passed, and the gate simulation passed on the synthesized netlist. Every check that reads the layout failed for want of ``6_final.odb``, and each has a row in ``signoff/pending``. The top's picture is not made, since the top is not routed.
