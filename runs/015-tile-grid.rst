015 Tile rerouted on its denser grid
====================================

The tile was taken again from its floorplan to GDS with the grid of run 040 (M5 straps at 3.6 um, M6 at 5.4 um, supply pins on M6), using ``make tile-final FLOW_CORES=8``, and signed off with ``signoff run signoff/shf_tile.toml --out build/signoff/shf_tile -j 12 --record``. Detailed routing took 24 minutes on eight threads and ended with no violation:

.. code-block:: text

   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 200 violations.
       Completing 100% with 0 violations.

The sign-off run gave:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 301 pins over; worst _30774_/C 0.4025 ns (at most 0.32)
   OPEN  slack        fail hold/shift/SS: -0.054188 ns (at least 0), stage_data[115] to element_q[28][3]$_DFF_P_/D; 435 of 1798 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.051904 ns (at most 0.05), output_q[0][1]$_DFF_P_/CLK at 0.1759, mean 0.2278
   PASS  drc, lvs, routing, grid, ir, power, gatesim, equiv, rtl, crossings, structure
   SIGNOFF FAIL shf_tile (not signed off): 23 passed; failed: clocks; open: slack, electrical

The port skew miss is new. One output register sits 52 ps before the mean arrival of the tile's port registers, against a limit of 50 ps. It is listed in ``signoff/pending`` with the other two misses. None of the three was worked on in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (old grid)
     - Run 015 (new grid)
   * - setup slack, func, SS
     - +107.0 ps
     - +146.5 ps
   * - hold slack, func, SS / FF
     - +5.8 / +5.0 ps
     - +5.1 / +7.6 ps
   * - hold slack, shift, SS
     - -36.1 ps
     - -54.2 ps
   * - pins over the slew limit, SS
     - 175
     - 301
   * - port skew
     - under 50 ps
     - 51.9 ps
   * - static drop (ideal supply at the M6 pins)
     - 0.33%
     - 0.13%
   * - wire length
     - 231,290 um
     - 235,022 um
   * - power, workload
     - 5.11 mW
     - 5.18 mW
