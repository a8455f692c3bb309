006 Tile input minimum delays
=============================

Run 004 traced 1,677 of the tile's 1,711 hold buffers to its input ports. The SDC gave every input a minimum delay of 0 against the mean clock arrival, so every short path from a pin to the input register was padded inside the tile, where eight copies would hold about 13,000 such buffers. In the top the staging data cannot arrive that early: it leaves an SRAM 218 ps after the clock (196 ps with the 10% early derate) and passes the set multiplexer, and the selects leave registers about 200 um away through at least three repeaters.

The tile's SDC and its sign-off budgets now give ``stage_data`` a minimum of 150 ps (the SRAM's derated clock-to-output, less about 45 ps of clock skew between the SRAMs and the tile) and ``stage_select``, ``stage_valid`` and ``rst_n`` a minimum of 30 ps. The scan ports keep 0. The top must deliver at least these arrivals, and the tile's Liberty views carry the matching hold checks at its pins (``stage_data[0]``: 125 ps at FF, 196 ps at SS), so the top's own hold repair holds it to them.

.. code-block:: text

   [INFO RSZ-0032] Inserted 218 hold buffers.
   slow setup 63.96 hold 7.10
   fast setup 276.77 hold 7.28

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum 0
     - Minimum from the floorplan
   * - hold buffers
     - 1,711
     - 218
   * - of which on paths from input ports
     - 1,677
     - 184
   * - cells after the clock tree, without taps
     - 30,581
     - 29,088
   * - cell area after the clock tree
     - 3,134.3 um2
     - 3,025.4 um2
   * - worst setup slack after the clock tree (SS)
     - +64.0 ps
     - +64.0 ps
   * - worst hold slack (SS, FF)
     - +24.6 ps, +5.8 ps
     - +7.1 ps, +7.3 ps
   * - utilization with taps
     - 60.1%
     - 58.0%

The worst setup path after the tree is the flow-only path from ``scan_en`` to the output clock gate's ``SE`` pin (+64.0 ps). The crossbar path has +207.2 ps. The clock tree's reported skew (137 ps rise) is set by the two ungated flops on the root against the two gated trees and was not worked on further.
