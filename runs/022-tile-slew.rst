022 Tile slew margin
====================

The tile was rebuilt from synthesis to GDS at commit 3d39b09 (eight threads) with one change, a slew margin of 30% in repair (``SLEW_MARGIN``, 20% before). Its final view now also records the mean clock latency of its registers at each corner, for the top's tree.

Cause and fix
-------------

Run 020 left six load pins of one ``BUFx5_SL`` net of 20 loads over the 0.32 ns limit at FF (worst 0.3228 ns). The net's routed slew was 26% above its estimate at placement, and a margin of 20% did not cover that. Two cell ECOs on the routed tile had each left about 60 pins over once their rerouted wires were extracted (run 020). With a margin of 30%, repair at placement splits the net, and no pin was over the limit before the threshold ECO:

.. code-block:: text

   eco: pass 1, 0 pins over the slew limit, 0 drivers to SLVT
   eco: 0 pins over the slew limit left
   tile_views: mean clock latency 220.9 ps over 898 registers at slow
   tile_views: mean clock latency 166.4 ps over 898 registers at typical
   tile_views: mean clock latency 135.5 ps over 898 registers at fast

The whole tile run took 46 minutes on eight threads at a peak of 11.6 GB. The placed tile holds 52.09% of its free core (3,061.2 of 5,877.3 um2).

Sign-off
--------

``signoff run signoff/shf_tile.toml --out build/signoff/shf_tile -j 3``, after the pending row for slew was taken out:

.. code-block:: text

   PASS  electrical   slew/func/SS: 0 pins over; worst _54464_/A2 0.3104 ns (at most 0.32)
   PASS  slack        setup/func/SS 0.10133 ns, hold/func/FF 0.005123 ns
   SIGNOFF PASS shf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - This run
   * - pins over the slew limit, SS / FF (worst)
     - 0 / 6 (0.3228 ns)
     - 0 / 0 (0.3104 ns)
   * - setup slack, func, SS
     - +105.7 ps
     - +101.3 ps
   * - hold slack, SS / FF
     - +3.3 / +6.9 ps
     - +12.1 / +5.1 ps
   * - port skew, clock slew
     - 26.0 ps, 33.2 ps
     - 24.0 ps, 28.1 ps
   * - utilization placed / routed
     - 52.0% / 53.0%
     - 52.1% / 53.3%
   * - cells, wire length
     - 29,940, 249,883 um
     - 30,049, 249,514 um
   * - static drop (VSS), power (TT, workload)
     - 0.13%, 5.34 mW
     - 0.14%, 5.35 mW

The tile is signed off. Its hold slack at FF is 5.1 ps, and hold inside a tile can read a few ps worse in flat timing across the top, which ``make checks`` measures.
