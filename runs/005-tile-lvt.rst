005 Tile gates at LVT
=====================

Run 002 left 45.4% of the tile's cells in SLVT, against the target of at most 35%. ABC's speed script maps most gates to the fastest flavor, although the crossbar met the period with 280 ps to spare. ``flow/scripts/lvt_swap.tcl`` now moves every SLVT gate to its LVT twin right after the floorplan, and the repair steps bring SLVT back only where a path needs it. The tile was run again from the floorplan with ``make -f flow/flow.mk tile-cts``.

.. code-block:: text

   lvt_swap: moved 17614 cells from SLVT to LVT
   slow setup 180.02
   Startpoint: element_q[22][2]$_DFF_P_
   Endpoint: output_q[0][102]$_DFF_P_
                                248.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (SLVT from ABC)
     - LVT start
   * - SLVT share, placed
     - 45.4%
     - 0.0%
   * - SLVT share after the clock tree and repair
     - 42.7%
     - 0.1%
   * - worst setup slack, placed (SS)
     - +170.9 ps
     - +180.0 ps
   * - crossbar path, placed
     - +283.9 ps
     - +248.3 ps
   * - cell area, placed
     - 2,975.9 um2
     - 2,979.7 um2

The crossbar path lost 36 ps and keeps 248 ps of slack. The worst path is again the flow-only path from ``scan_en``. Leakage was not measured, because power analysis needs the workload's activity on the final netlist.
