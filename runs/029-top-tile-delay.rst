029 Tile 7's clock delayed in the top's cell ECO
================================================

Run 028 signed off both levels, but the own check ``port_clock`` failed for the tile copies: their port registers lay up to 51.4 ps from the mean of all copies at SS, against 50 ps, because tile 7's clock pin was reached 35.6 ps before the other tiles' mean. No later tap of the tree lay near tile 7's clock buffer, so the cell ECO now puts a buffer between that clock buffer and the tile's pin (commit a84d84a). ``make signoff`` ran from a fresh clone at a84d84a, with ``build/`` linked to the build folder of run 028. The stages up to the top's routing found their inputs unchanged and were not run again, so the tile's and the top's databases up to routing are those of run 026.

The delay
---------

The step times each of BUFx2, BUFx3, BUFx4 and BUFx6f, in LVT and RVT, in place, and keeps the one that brings the pin nearest the other tiles' mean. Connecting a new driver drops the extracted wire of the tile's clock net, so the step adds that wire's present delay (3 ps) to each estimate:

.. code-block:: text

   eco_clock: g_tile\[7\].u_tile clock pin 393.6 ps, the other tiles' mean 434.2 ps
   eco_clock:   g_tile\[7\].u_tile with BUFx2_ASAP7_75t_L, about 434.8 ps
   eco_clock:   g_tile\[7\].u_tile with BUFx4_ASAP7_75t_L, about 429.6 ps
   eco_clock:   g_tile\[7\].u_tile with BUFx6f_ASAP7_75t_L, about 415.6 ps
   eco_clock: g_tile\[7\].u_tile delayed by BUFx2_ASAP7_75t_L, about 0.6 ps from the other tiles' mean
   eco_clock: 1 clock pins of tile_clock_7 moved to eco_clock_buffer_0

The tile's clock pin has 10.1 fF in its timing view, so the BUFx2 put it over the ECO's clock slew limit of 55 ps, and the next clock step put a BUFx12 beside the pin, which the step's estimate did not foresee. The tile copies' mean arrivals now spread from 621.0 to 660.5 ps at SS, against 602.8 to 646.1 ps in run 028, and ``port_clock`` passes for the copies (``make checks`` was not reached in this run; the check was run by hand on this run's sign-off folders):

.. code-block:: text

   port_clock: tile clk      SS  mean  637.4 ps,  4752 port registers  596.9 to  675.4 ps, skew  78.5 ps,  40.5 ps from the mean (at most 50.0)  pass
   port_clock: tile clk      FF  mean  393.3 ps,  4752 port registers  369.3 to  425.7 ps, skew  56.4 ps,  32.4 ps from the mean (at most 50.0)  pass
   port_clock: PASS in mode func

Sign-off
--------

The tile gave SIGNOFF PASS with the figures of run 026. The top failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 289 s
           fail slew/func/SS: 1 pins over; worst place23083/Y 0.3319 ns (at most 0.32)
   SIGNOFF FAIL dibbler_shf (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

``place23083`` is the BUFx5 that drives tile 7's select inputs from its select stage. The cell pass left it in LVT, and the threshold step of the ECO (``flow/scripts/eco.tcl``) then slowed it to RVT because hold into those inputs was under its margin of 20 ps. That step never read slew again. In the ECO's own session the three flavors give 0.2305 (SLVT), 0.2698 (LVT) and 0.3319 ns (RVT) at that pin, the last exactly as sign-off read it. Hold into tile 7's select inputs was the worst of the top, because tile 7 is now clocked later:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 028
     - Run 029
   * - setup at SS
     - +53.2 ps
     - +53.7 ps
   * - hold at FF (sign-off, the tiles' views)
     - +10.7 ps
     - +8.1 ps, into tile 7's selects
   * - hold at FF (flat timing)
     - +3.3 ps, inside tile 6
     - +1.3 ps, into tile 7's selects
   * - slew, worst pin
     - 0.3192 ns
     - 0.3319 ns, 1 pin over
   * - tile copies from the mean of all copies at SS
     - 51.4 ps
     - 40.5 ps
   * - port skew, clock-pin slew at TT
     - 37.9 ps, 33.6 ps
     - 37.9 ps, 33.6 ps
   * - static drop, VDD
     - 0.93%
     - 0.93%

Fixes
-----

- The threshold step keeps a cell's flavor where the slower one raises the count of pins over the slew limit (commit 5ac1767). Run on this run's database, it put ``place23083`` back in LVT and left no pin over the limit.
- Kept in LVT, that buffer gives hold into tile 7's select inputs a few ps less, and flat timing there read only +1.3 ps with it in RVT. The cell ECO's hold margin goes from 10 to 15 ps (commit 464b053), which covers the 7 ps between the tiles' views and flat timing seen here.

Time
----

The first cell pass took 39 minutes and the shift pass 30, and the top's sign-off 50. The run was stopped at ``check-layout`` to start run 030. ``scan-flush`` did not run, and of the own checks only ``port_clock`` in func and flat timing ran, by hand. Flat timing passed with setup +27.5 ps at SS and hold +19.4 ps at SS and +1.3 ps at FF.
