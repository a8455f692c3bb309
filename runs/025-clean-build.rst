025 Build from an empty build folder
====================================

``make signoff`` was started at commit 3c587e0 on an empty ``build/`` folder, on 15 cores and 47 GB, to rebuild both levels from the sources and give the build's time and peak memory. The tile went from synthesis to sign-off in 45 minutes and signs off again. The top stalled in the repair on its global route, and the run was stopped there after 2 hours 51 minutes. No top figures come from this run.

The tile
--------

The tile's stages repeat run 022 exactly (8 threads), and its figures are the same: synthesis to the routed database in 35 minutes, the ECO, GDS and views 3 minutes later, and sign-off in 6.5 minutes with eight jobs.

.. code-block:: text

   SIGNOFF PASS shf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make handoff-tile`` then wrote and read back every view of the tile in 6.7 minutes on three threads, beside the top's run.

The top
-------

Synthesis took 2 minutes, placement 10 and the clock tree 6. The post-tree step now adds the port buffers before its slew repair (commit f917fde), so every later stage differs from run 024. After the tree was balanced again on the global route, its mean arrival at SS was 704.2 ps against run 024's 719.0 ps. The repair on the global route then repaired 93 setup endpoints and went on to hold, with the 30 ps margin that the routing stage set:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 30 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 5036 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         200 |       0 |     887 |            0 |    +0.1% | -24.446 | -9919.620 | ...
        1000 |       0 |    3390 |            0 |    +0.4% | -20.736 | -1965.622 | u_convert.high_q[318]$_DFF_P_/D
        2000 |       0 |    6117 |            0 |    +0.6% | -20.736 |  -491.147 | u_convert.high_q[318]$_DFF_P_/D
        3240 |       0 |    1150 |            0 |    +0.7% | -20.736 |  -491.147 | u_convert.high_q[318]$_DFF_P_/D

Run 024 had needed 2,590 buffers and 59 minutes for the same step. Here the worst endpoint stood at 20.7 ps under the margin from iteration 400 on, and the total stopped changing at iteration 2,000. The buffer count in the table then fell back every hundred iterations or so while the area barely moved, which reads as buffers tried and taken out again on endpoints that the repair could not improve. After 95 minutes of hold repair the run was stopped (10:40, iteration 3,240), since it showed no progress.

On a copy of the routed tile, ``repair_timing -hold`` ran 530 iterations with ``-max_passes 20`` and again with ``-max_iterations 20``, so neither option bounds this loop, and the repair cannot be capped from the flow.

Fix
---

The routing stage now repairs hold to the flow's own 20 ps (``flow/dibbler_shf/pre_route.tcl``), which leaves fewer endpoints under the margin and none of the run 025 floor, and the top's cell ECO after routing mends what routing takes back (``TOP_ECO_CELLS = 1``, hold to 10 ps, see run 026). The top is built again from its routing stage.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step, run 025
     - Wall time
   * - tile, synthesis to GDS and views
     - 37.5 min
   * - tile sign-off, eight jobs
     - 6.5 min
   * - top, synthesis to placement
     - 12 min
   * - top, clock tree
     - 6 min
   * - top, balance on the global route
     - about 6 min
   * - top, global route and repair
     - stopped after 102 min

The run reached neither the top's detailed routing, which set the build's peak of 29.2 GB in run 024, nor its sign-off, so it gives no time or peak for a whole ``make signoff``. The ECO trial of run 026 on a copy of the routed tile ran beside the top's repair from 08:24 to 09:29 on four threads.
