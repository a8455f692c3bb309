009 First placement of the top level
====================================

The top level was placed with ``flow/dibbler_shf/config.mk``, using the tile's abstract and timing views, at ``PLACE_DENSITY`` 0.55. The first attempt used routability-driven global placement, which inflated cells and went back to its snapshot in every round:

.. code-block:: text

   [INFO GPL-0040] Routability iteration: 14
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1714
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
        5120 |   0.7865 |  9.868831e+05 |   -0.02% |  3.24e-11 |

After 5,120 iterations and 20 minutes the overflow still moved between 0.6 and 0.8, so the run was stopped. Its estimate (24% of the bins overflowed in the first round) is drawn from pin and wire density and is not a routing result. The top was then placed with ``GPL_ROUTABILITY_DRIVEN = 0`` and judged by a global route of the placed design (``flow/scripts/congestion.tcl``):

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 387
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2306653        320608           13.90%             0 /  0 /  0
   M3             2903937        553211           19.05%             0 /  0 /  0
   M7             1779353         70043            3.94%             0 /  0 /  0
   Total         13407898       1857448           13.85%             0 /  0 /  0

Global routing finds no overflow on any layer, at 13.9% usage after the grid and the macros take 26 to 32% of each layer. Placed timing in ``func`` (ideal clocks, SS, 5% derate, 30 ps uncertainty) meets:

.. code-block:: text

   func slow setup 42.55 hold 12.75
   func fast hold -22.45
   Startpoint: u_read_seq.stage_select[371]$_SDFF_PP1_
   Endpoint: g_tile[7].u_tile (rising edge-triggered flip-flop clocked by clk)
       35   49.1   70.1   52.5  170.8 v _45921_/Y (CKINVDCx20_ASAP7_75t_R)
       95  112.2   50.5  112.6  768.5 v place24718/Y (BUFx24_ASAP7_75t_L)
                 272.3   89.2  857.8 v g_tile[7].u_tile/stage_select[304] (shf_tile)
                                 42.5   slack (MET)

The worst path is a select register in ``shf_read_seq`` whose output reaches tile 7's ``stage_select`` pins at 858 ps, through seven buffer stages of up to 95 loads. That is past the tile's 450 ps input budget, and it meets only because the tile's view shows 410 ps of margin behind those pins. Synthesis merges the select registers of equal value and keeps two of the 384, each of which drives 768 tile pins across the die.

The top was placed once more through ``make -f flow/flow.mk top-place`` with the final SDC (runs 008 and 010) and the tile's views from its clock tree database. The table gives that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Timing-driven placement
     - Through make, final SDC
   * - worst setup slack, ``func`` (SS)
     - +42.5 ps
     - +53.5 ps
   * - TNS, ``func``
     - 0
     - 0
   * - worst hold slack before repair (FF)
     - -22.4 ps
     - -20.5 ps
   * - global route overflow, usage
     - 0, 13.85%
     - 0, 13.88%
   * - cells without taps
     - 37,165
     - 37,191
   * - cell area
     - 4,477.8 um2
     - 4,481.7 um2
   * - taps and endcaps
     - 19,186
     - 19,186
   * - utilization of the free core
     - 6.0%
     - 6.0%

The floorplan check passes on the placed top except for scan, since the top's chains are not stitched. The top was not taken through the clock tree, and its power grid's drop was not analyzed. Placement took 13 minutes with four threads and at most 1.4 GB.
