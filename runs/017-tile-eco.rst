017 Tile rerun and threshold-voltage ECO
========================================

The tile was taken again from synthesis to GDS with the fixes for the misses of run 015: the staging data and selects keep their functional minimum input delay in shift, slew and load are repaired with a 20% margin, and the stitch drives each ``scan_out`` through a buffer of its own. It ran on four threads, and its detailed routing converged more slowly than run 015's on eight:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19057.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 6231.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 5840.     (iteration 2, 22 minutes)
       Completing 90% with 1576 violations.           (iteration 3)
       Completing 100% with 0 violations.             (iteration 5)

The routed tile's sign-off (``signoff run signoff/shf_tile.toml --out build/signoff/shf_tile -j 8 --record``) passed the scan output buffers, port skew (48.9 ps against 50 ps) and shift-mode hold, and failed on two items:

.. code-block:: text

   FAIL  slack        fail hold/func/SS: -0.000347 ns (at least 0), stage_select[179] to select_q[0][179]$_DFF_P_/D; 1 of 1798 endpoints miss
   FAIL  electrical   fail slew/func/SS: 158 pins over; worst _58148_/A1 0.3424 ns (at most 0.32)

ECO
---

``make tile-eco`` copies the routed tile into the ``eco`` flow variant and changes only threshold voltages, which share one layout, so that nothing is placed or routed again. It reads wires extracted in a session of its own, swaps the drivers of pins over the slew limit to SLVT and the last cell before each endpoint under 10 ps of hold to a slower flavor:

.. code-block:: text

   eco: pass 1, 174 pins over the slew limit, 7 drivers to SLVT
   eco: 148 pins over the slew limit left
   eco: pass 1, 120 hold endpoints under 10 ps, 98 cells slowed
   worst slack min 0.51

The first ECO wrote its database in the session that had extracted the wires. The extraction re-encodes every wire with vias of its own, and sign-off then found 14,527 V1 enclosure markers and 7,151 corner-spacing markers that the routed tile did not have (the database grew from 59 to 82 MB). The extraction now runs in a session that writes no database.

The pins still over the limit are loads of three ``BUFx10_SL`` nets of 123 to 144 loads and one ``BUFx6f`` net, which repair built before routing. A threshold swap cannot split them. Two tries to buffer them on the routed database (``repair_design`` between ``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``) rerouted the whole tile and reached 657,876 and 660,074 violations by 30% of the first iteration, so they were stopped. The fix belongs in placement, with a fanout limit on these nets.

The tile's sign-off after the ECO (``signoff run signoff/shf_tile.toml --out build/signoff/shf_tile -j 4 --record``) is open on slew alone:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 95 pins over; worst _58148_/A1 0.3307 ns (at most 0.32)
   PASS  slack, clocks, routing, drc, lvs, ir, power, gatesim, equiv, crossings, rtl, structure and the rest
   SIGNOFF OPEN shf_tile (not signed off): 25 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - This run, routed
     - This run, after the ECO
   * - setup slack, func, SS
     - +146.5 ps
     - +90.6 ps
     - +90.6 ps
   * - hold slack, func SS / FF
     - +5.1 / +7.6 ps
     - -0.3 / +1.1 ps
     - +7.7 / +3.7 ps
   * - hold slack, shift SS
     - -54.2 ps
     - -0.3 ps
     - +7.7 ps
   * - pins over the slew limit, SS / FF
     - 301 (0.4025 ns)
     - 158 (0.3424 ns)
     - 95 (0.3307 ns) / 145 (0.3441 ns)
   * - port skew, SS
     - 51.9 ps
     - 48.9 ps
     - 48.9 ps
   * - clock latency, SS
     - 
     - 231 ps
     - 231 ps
   * - utilization, wire length
     - 
     - 58.2%, 236,286 um
     - 58.2%, 236,286 um
   * - static drop, power
     - 0.13%, 5.18 mW
     - 0.14%, 5.20 mW
     - 0.14%, 5.20 mW
