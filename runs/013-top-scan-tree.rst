013 Top scan chains and clock tree
==================================

The top was synthesized again with the per-tile select registers and the tile scan chains wired to the top's ports, then floorplanned with the current ``flow/dibbler_shf/pdn.tcl``, placed, stitched and taken through the clock tree.

Select registers
----------------

The ``(* keep *)`` on ``g_tile[*].u_select_stage`` survives synthesis: ``1_2_yosys.v`` holds 48 flops under it, six a tile. Four of them are the kept ``layout_q`` and ``group_q``. Synthesis pushed the select table ahead of the register, so two further flops a tile (``u_table.select[371]`` and ``select[372]``) hold the decoded selects and drive the tile, and the other select bits are constants. The kept flops then drive nothing, and the floorplan removes them with the other unused cells (``Removed 33 unused instances``). With the built tree, a select leaves its flop 645 ps into the cycle (the clock latency) and reaches the tile 317 to 411 ps later through one buffer tree, inside the tile's 450 ps budget:

.. code-block:: text

   Startpoint: g_tile[0].u_select_stage.u_table.select[371]$_DFF_P_
        0.0  645.2 ^ g_tile[0].u_select_stage.u_table.select[371]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       43.4 1055.7 ^ g_tile[0].u_tile/stage_select[160] (shf_tile)
              373.5   slack (MET)

Before, one of two merged flops drove 768 tile pins and arrived 858 ps into the cycle with ideal clocks (run 009).

Scan chains
-----------

``scan_chains::stitch_top`` runs after global placement. It sorts the 4,891 scan flops by the clock port behind their clock pin (4,750 on ``clk``, 141 on ``ring_clk``), gives the westernmost share of the core flops to chain 16, beside the scan ports, and splits the rest by x into chains 0 to 15, so that each lies near its tile. Each chain is ordered by nearest neighbour from its port. Every synchronizer's second stage is moved right behind its first, so that no chain ends on a first stage and a first stage feeds only its second. A ``DLLx1`` lockup latch on the last top flop's clock sits between the top flops and the tile chain.

.. code-block:: text

   scan_chains: chain 0 holds 252 top flops and g_tile\[0\].u_tile
   scan_chains: chain 16 holds 706 top flops
   scan_chains: chain 17 holds 141 top flops
   scan_chains: 16 lockup latches

With the tiles' 449 flops, chains 0 to 15 hold 701 to 702 flops, chain 16 706 and chain 17 141, all under 800.

Clock tree
----------

The SRAMs' clock pins are taken off before the tree is built. The tree builder then puts the tiles and the 36 clock gates on one macro tree, balanced to the tiles' insertion delay from their views. The flops on every gated branch arrived between 626 and 712 ps, the tiles' clock pins between 378 and 431 ps (about 600 to 650 ps at their flops), and the 127 free flops at 634 to 690 ps. The ``ring_clk`` flops arrived at 180 to 198 ps.

Hung straight on the nearest leaf of the register tree, up to 155 um from its driver, the SRAMs missed hold by up to 505 ps, and repair stopped at the buffer limit:

.. code-block:: text

   0 |       0 |       0 |            0 |    +0.0% | -505.100 | -651268.188 | g_bank[7].u_bank.u_sram_1.u_macro/wd_in[84]
   [ERROR RSZ-0060] Max buffer count reached.

Each SRAM now has its own BUFx12 beside its clock pin, fed from the leaf whose nearest flop is closest (15 to 35 um). Hold repair still needs about five buffers on every SRAM input, so ``flow/dibbler_shf/post_cts.tcl`` frees the HB hold cells and raises the buffer limit to 60%.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs on leaf nets
     - SRAMs behind own buffers
   * - worst hold before repair
     - -505.1 ps
     - -246.8 ps (an SRAM input)
   * - worst hold after repair
     - stopped at the buffer limit (-309.3 ps)
     - -16.2 ps (with the 10 ps margin)
   * - hold buffers
     - 11,549 (limit reached)
     - 14,405 (+3.1% area)
   * - worst setup after repair
     - not reached
     - -141.8 ps at ``clone_1_u_operand_out.u_upper_gate.u_icg/ENA``

Setup misses at clock gate enables, because each gate is clocked from the macro tree about 160 ps ahead of the flops that drive its enable. In the flow's own mode, with ``scan_mode`` free, ``rst_n`` also reaches every register through the reset synchronizers' scan bypass under its 1 ns bound, and misses by up to 177 ps. Neither the enable misses nor the lockup latch's path into ``g_tile[0].u_tile/scan_in`` (-69 ps, timed in ``func`` by the tile's view) has been judged by sign-off yet.

An early sign-off of the stitched clock tree database (``signoff run signoff/dibbler_shf.toml --early .../4_cts.odb``) passed ``constrained``, ``exceptions`` and ``sdc`` with the lockup latches in place:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 74 s
   PASS  exceptions   3 of 3 items passed, 74 s
   PASS  sdc          21 of 21 items passed, 76 s
