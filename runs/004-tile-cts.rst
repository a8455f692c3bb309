004 Tile clock tree and hold buffers
====================================

The first clock tree (``make -f flow/flow.mk tile-cts``, stock buffer choice, platform wire estimates) met setup but inserted 2,293 hold buffers for 898 flops.

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
   [INFO CTS-0010]  Clock net "output_clk" has 256 sinks.
   [INFO CTS-0010]  Clock net "input_clk" has 640 sinks.
   [INFO RSZ-0032] Inserted 2293 hold buffers.
   slow setup 47.48 hold 16.14
   fast setup 242.64 hold -0.26

The tree was built with BUFx24 only, estimated with the platform's clock wire resistance (51 ohm/um), and the reported skew (148 ps) is set by the two ungated flops on the root against the two gated trees. A second tree was built on the same placement with ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L`` and clock wires estimated on M5 (``flow/scripts/wire_rc.tcl``, ``set_wire_rc -clock -layer M5``).

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx12_ASAP7_75t_L.
   [INFO RSZ-0032] Inserted 1711 hold buffers.
   slow setup 44.98 hold 27.55
   fast setup 267.25 hold 8.19

.. list-table::
   :header-rows: 1

   * - Figure
     - BUFx24, platform RC
     - BUFx12, M5 RC
   * - worst setup slack (SS)
     - +47.5 ps
     - +45.0 ps
   * - worst hold slack (FF)
     - -0.3 ps
     - +8.2 ps
   * - hold buffers
     - 2,293
     - 1,711
   * - cells without taps
     - 31,094
     - 30,580

Both settings went into the tile's configuration. Tracing each hold buffer back to its source showed that 1,677 of the 1,711 sit on paths from input ports and only 34 on paths from flops. The SDC gave every input a minimum delay of 0 against the mean clock arrival, so each short port-to-flop path was padded inside the tile, and eight tiles would carry about 13,000 such buffers. Run 006 gives the tile inputs minimum delays from the top floorplan instead.

The worst setup path in both runs is the flow-only path from ``scan_en`` to the clock gates' ``SE`` pins.
