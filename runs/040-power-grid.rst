040 Power grid of both levels and its static drop
=================================================

The grids of run 007 had never been analyzed. Both were rebuilt with pdngen on copies of placed databases (the tile's clock tree database and the placed top of run 009) and judged with ``analyze_power_grid`` at the typical corner (0.7 V), with M8 and M9 given 8.4e-3 and 8.9e-3 kohm/um. The activity is vectorless: ``stage_data``, ``stage_select``, the register-file read data and every SRAM data and address pin toggle with an activity of 0.5 and the other inputs with 0.1. This is the bound for random payloads with a new layout in every cycle. At that load a tile draws 24.3 mW, and it draws 13.4 mW with the selects at 0.1. Each tile instance in the top is given 24.3 mW and each SRAM 6 mW. The top is fed only at the bumps, through a 16 um square at each bump on the M9 straps of its net, and the tile at its M6 pins.

The tile's old grid (M5 at 5.4 um, M6 at 10.8 um) dropped 1.3%, against its limit of 0.5%, at the output buffers and inverters along the north edge. An M5 strap between M6 feeds 10.8 um apart loses 2.0 mV by itself. M6 now runs at 5.4 um and M5 at 3.6 um, with the M6 pairs centered so that both edges lie within 3.7 um of a pair. Global routing of the placed tile with each grid shows what the straps cost in tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              138181         82866           59.97%             0 /  0 /  0
   M6               93154         10292           11.05%             0 /  0 /  0
   Total           702551        385673           54.90%             0 /  0 /  0

   M5              133494         82017           61.44%             0 /  0 /  0
   M6               87232         15146           17.36%             0 /  0 /  0
   Total           685514        388395           56.66%             0 /  0 /  0

The first three lines are the old grid, the last three the new one. The new straps take 6% of the M6 resource and 3% of M5, and the tile still routes globally without overflow.

The top's old grid already met 1.9% from the bumps at this load (1.37% on VSS). Its M8 and M9 straps grow from 1.6 to 2.0 um at a 6 um pitch, the most that the layers' 2 um width limit and 1 um wide-metal spacing allow, and the M7 offset moves to 8.0 um, so that one M7 pair runs in the channel between the keep-out and tile 0 and carries the supply past it. Most of the gain comes from the tile's denser M6 pins, which give the top's M7 straps twice the landings. The top was analyzed with a tile abstract whose supply pins were taken from the new tile grid.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 6.21e-03 V
   Percentage drop  : 0.89 %
   worst VDD 6.21 mV at g_tile\[7\].u_tile 480.2220 198.1740
   Net              : VSS
   Worstcase IR drop: 6.00e-03 V
   Percentage drop  : 0.86 %

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Old grids
     - New grids
   * - tile, worst VDD drop
     - 0.5%
     - 1.26% (8.84 mV)
     - 0.36% (2.49 mV)
   * - tile, worst VSS drop
     - 0.5%
     - 1.33% (9.30 mV)
     - 0.33% (2.31 mV)
   * - top from the bumps, worst VDD drop
     - 1.9%
     - 1.29% (9.04 mV)
     - 0.89% (6.21 mV)
   * - top from the bumps, worst VSS drop
     - 1.9%
     - 1.37% (9.56 mV)
     - 0.86% (6.00 mV)
   * - top, with M8 and M9 at sign-off's 0.01 kohm/um
     -
     -
     - 0.95%, 0.91%
   * - M8 and M9, share of each layer for each net
     - at least 30%
     - 30.8%
     - 33.3%
   * - tile global route overflow, usage
     - 0
     - 0, 54.9%
     - 0, 56.7%

The worst place of the top is the east end of tile 7, east of the last bump column. The tiles draw 4.5 W/mm2 at this load against 3.9 W/mm2 in an SRAM, so the tiles and not the SRAM blocks hold the top's worst drop (6.2 mV in a tile, 5.3 mV at an SRAM and 5.2 mV at a top cell on VDD). The levels together drop 1.25% against the 2.4% that the block may lose at peak power.

The SRAM's Liberty gives 2.83 mW at one access per cycle (clock, address, write enable and data at 1 GHz, chip enable held): 2.69 mW of clock pin energy, 0.01 mW on the address pins and 0.13 mW of leakage. OpenSTA counts no internal power on the data pins. ``power.macro_mw`` for ``fakeram7_64x256`` is therefore 6 - 2.83 = 3.17 mW.

``scripts/bump_map.py`` on the top with the new grid finds three straps of its own net under each of the 60 bumps (180 landings) and writes ``build/views/bump_map.csv`` and 1,440 feed points, which stand in the ``[power]`` section of ``signoff/dibbler_shf.toml``. The tile was also taken through the ORFS floorplan with the new ``pdn.tcl`` in a separate work folder, and the floorplan check passes on it, with no signal pin touching a strap. On the top with the new grid the floorplan check passes the keep-out (no shape on M1 to M7) and fails only the scan chains, which are not stitched in that database.

Not checked: the workload's own activity (an RTL trace of the workload stopped on a Verilator internal error with tracing on), sign-off's ``ir`` and ``power`` checks, which need the routed layout, DRC of the grid's vias on M6 to M9, and the top with its clock tree. The top's tile abstract is an edited copy, with supply pins about 2 um from the final tile grid's. Routing of the tile with the new grid was judged by global routing only.
