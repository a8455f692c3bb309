012 Tile routed to GDS and signed off
=====================================

The tile was taken from its clock tree database (run 008) through global and detailed routing on M2 to M6, fill, the final report and the GDS, and its views for the top were written from ``6_final.odb`` and its SPEF, each corner in its own session (``make tile-final-views``). Global routing found no overflow at 55% usage, with M3 the fullest layer:

.. code-block:: text

   M2              141633         93854           66.27%             0 /  0 /  0
   M3              187249        139043           74.26%             0 /  0 /  0
   M5              138181         83474           60.41%             0 /  0 /  0
   M6               93154         10778           11.57%             0 /  0 /  0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 36 hold buffers.

Detailed routing took 67 minutes on four threads and 11.6 GB. The first iteration left 21,640 markers, the second 5,293, the third 4,600 and the fourth 210. A single M5 spacing marker between the ``clk`` and ``rst_n`` pins, which stand on neighbouring tracks at the south edge, held for several iterations before it cleared. The routed tile then passed the router's own check with no marker.

The tile was routed on the grid of run 008 (M5 at 5.4 um, M6 at 10.8 um). The denser grid in ``flow/shf_tile/pdn.tcl`` (M5 at 3.6 um, M6 at 5.4 um) landed while detailed routing ran, so the routed tile and its views do not have it yet, and the top must take its M6 pins from the new LEF once the tile is routed again.

Sign-off
--------

``signoff run signoff/shf_tile.toml --out build/signoff/shf_tile -j 4`` took 12 minutes and failed on five checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  electrical   fail slew/func/SS: 175 pins over; worst _47914_/A1 0.3844 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   FAIL  slack        fail hold/shift/SS: -0.036126 ns (at least 0), stage_data[138] to element_q[34][2]$_DFF_P_/D; 478 of 1798 endpoints miss
   FAIL  gatesim      fail synth/test=workload: fails from ones: %Error: shf_operand_out.sv:105: Assertion failed in dibbler_shf_tb.dut.u_operand_out.pairing_order
   ERROR record       error run: runs/signoff.csv has no row for shf_tile

Every other check passed, the deck's drc (no marker outside the rules that stock blocks break) and lvs among them. The misses have rows in ``signoff/pending``. The shift-mode hold miss comes from the budgets: ``shift`` gives ``stage_data`` a minimum input delay of 0, while the flow repairs hold against the 150 ps of ``func``. The slew misses are on nets that routing lengthened, since no repair runs after detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree (run 008)
     - Routed, sign-off
   * - setup slack, ``func`` SS / TT / FF
     - +202.2 ps (SS, estimate)
     - +107.0 / +281.6 / +325.0 ps
   * - hold slack, ``func`` SS / TT / FF
     - +8.7 ps (SS)
     - +5.8 / +10.4 / +5.0 ps
   * - hold slack, ``shift`` SS / TT / FF
     -
     - -36.1 / -29.6 / -27.7 ps
   * - clock latency, skew, slew
     -
     - 221 ps, 33 ps, 24 ps
   * - placed cells, cell area
     - 29,110, 3,027.2 um2
     - 29,154, 3,030.9 um2
   * - utilization
     - 58.0%
     - 58.1%
   * - wire length
     - 278,201 um (global route)
     - 231,287 um
   * - router markers, drc markers judged
     -
     - 0, 0
   * - static drop (ideal supply at the M6 pins)
     -
     - 0.33%

The views' clock insertion is 176 to 238 ps at SS and 108 to 137 ps at FF (``min_clock_tree_path`` and ``max_clock_tree_path``). The ``final`` gate simulation and the equivalence check ran on the routed netlist. Antenna rules do not exist in the kit, and the levels check has nothing to judge in the tile.

``runs/tile_route.png`` is the routing view that the final report saves (``final_routing.webp.png``, power grid hidden), scaled down to 272 x 479 pixels.
