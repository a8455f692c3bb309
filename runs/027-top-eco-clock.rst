027 The top's cell ECO with clock repairs and a shift-mode hold pass
=================================================================

Run 026 left the top with four small misses, all of which the cell ECO stage can reach. The ECO was changed (commits 388d745 and 356d462) and run again from run 026's routed top, whose stages up to routing had unchanged inputs, with ``make signoff SIGNOFF_STEPS="signoff-top check-layout scan-flush checks"``. The tile's sign-off was run first at 388d745 and gave SIGNOFF PASS with the figures of run 026, and ``signoff run --release`` on the tile passed at 356d462.

Changes
-------

- Late port registers that hang behind a buffer below their leaf are moved to the nearest leaf of their own tree (within 40 um), and the buffer is removed once it has no load.
- Register clock pins over 55 ps at the slow corner get a ``BUFx12`` of their own at the centre of the pins of each net. The limit was 75 ps, and larger drivers had not helped.
- The slew repair runs before the ``HB`` delay cells are freed for the hold repair.
- A second cell pass repairs hold alone under sign-off's shift mode. In the flow's merged mode ``scan_in[17]`` has an input delay on ``clk``, while it feeds the ring chain on ``ring_clk``, so no repair had timed that path.

The first shift-mode pass stopped OpenSTA as soon as it timed the design, because it read the shift constraints over the flow's constraints that ``load_design`` had read:

.. code-block:: text

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   10# sta::dbNetwork::vertexId(sta::Pin const*) const in /usr/local/bin/openroad.bin
   12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*) in /usr/local/bin/openroad.bin

A probe that loaded the same database with an empty SDC and read only the shift mode found one endpoint, ``scan_in[17]`` into ``u_ring_node.out_valid/SI`` at -7.0 ps, and nothing else under 10 ps. From 356d462 the pass loads an empty SDC first. The make loop went on to ``check-layout``, which started the ECO once more from the top, and that was stopped.

The ECO
-------

.. code-block:: text

   eco_clock: 4 register clock pins over 55 ps at the slow corner
   eco_clock: u_rf_capture.port1_data[997]$_DFF_P_/CLK from net26975 to clknet_leaf_17_u_rf_capture.port1_clk, 9.4 um from its driver
   eco_clock: 1 port registers moved to a leaf of their tree, 1 buffers left without loads removed
   eco_clock: 3 clock pins of clknet_4_15_0_clk_regs moved to eco_clock_buffer_0
   eco_clock: 1 clock pins of net26974 moved to eco_clock_buffer_1
   eco_clock: 0 register clock pins over the limit left, 184 port registers beyond it
   eco_hold: 608 cells added or resized
   eco_hold: 5708 cells beside them, 7630 nets to route again
   ...
   eco_hold: 16 pins over the slew limit, 1 hold endpoints under 10 ps     (shift pass)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco_hold: 12 cells beside them, 5 nets to route again
   ...
   eco: 5 pins over the slew limit left
   worst slack max 57.83
   worst slack min 5.90

The first pass's detailed routing took 33 minutes and the shift pass's 31.5 minutes, although the second rerouted only 5 nets, because the router's first iterations go over the whole top (about 13 minutes each at 30 GB).

Sign-off
--------

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 234 s
           fail slew/func/SS: 4 pins over; worst _43153_/C 0.3435 ns (at most 0.32), _43165_/B 0.3427 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst clkbuf_leaf_41_u_convert.gated_clk_split_1/A 0.3225 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 235 s
           fail pending/hold/shift/*: nothing fails under the pending row dibbler_shf:slack:hold/shift/*: remove the row
   FAIL  clocks       16 of 18 items passed, 1059 s
           fail pending/port_skew/*: nothing fails under the pending row dibbler_shf:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row dibbler_shf:clocks:slew/*: remove the row
   figures: ... cell_area_um2=6513.2 ... power_mw=165.14 period_ns=1 setup_slack_ns=0.038226 hold_slack_ns=0.010709 timed_endpoints=37541
   SIGNOFF FAIL dibbler_shf (not signed off): 27 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Three of the four misses are closed: hold in shift, port skew and clock slew. The checks fail only on the pending rows that no longer match a miss. Hold is now met at every corner in both modes (+10.7 ps at FF, +12.0 ps at SS), port skew is 35.0 ps and the worst clock pin reads 33.6 ps.

The slew misses stand. The two OR5 inputs are still driven by ``HB1xp67`` cells named ``wire49149`` and ``wire49151``, which sit 86 um from their loads. Their numbers follow the flow's last hold buffer, so the ECO's own slew repair inserted them, even with the delay cells freed only after it. ORFS sets ``DONT_USE_CELLS`` in each stage's script and not in ``load_design``, so the ECO's own session had no excluded cells at all. The clock pin at FF is a leaf buffer's input on ``clknet_3_4_0_u_convert.gated_clk``, whose driver lies 115 um below its 15 leaf buffers. It read 0.3197 ns in run 026 and 0.3225 ns now, after the threshold ECO moved some of those leaf buffers to SLVT, whose inputs load the net more.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Run 026
     - Run 027
     - Fix for the next run
   * - hold in shift
     - -3.6 ps (FF)
     - +10.7 ps (FF)
     - closed
   * - port skew (sign-off)
     - 88.0 ps at SS
     - 35.0 ps
     - closed
   * - clock slew at TT
     - 92.7 ps, 4 pins
     - 33.6 ps
     - closed
   * - slew, OR5 inputs
     - 0.344 ns, 4 pins
     - 0.344 ns, 4 pins
     - the ECO sets the flow's excluded cells (f45f0b5)
   * - slew, leaf buffer input
     - 0.3197 ns (FF)
     - 0.3225 ns (FF)
     - the ECO moves a tree buffer that lies over 20 um from all its loads, whose load pins exceed 280 ps, to their centre (2751b9b)
   * - setup at SS
     - +39.3 ps
     - +38.2 ps
     -

Own checks
----------

The own checks were run on this run's sign-off folder, copied aside, while the next ECO ran, so ``check-layout`` did not run on this layout. ``scan-flush`` passes on all 18 top chains. The SLVT share is 0.2% of 302,304 cells (the top 0.6% of 61,912). Flat timing passes with setup +8.8 ps at SS, hold +12.0 ps at SS and +3.3 ps at FF.

``port_clock`` passes for the top's port registers (34.2 ps from the mean at SS, against 88.5 ps in run 026) and fails in func for the tile copies at SS:

.. code-block:: text

   port_clock: tile clk      SS  mean  630.2 ps,  4752 port registers  578.8 to  661.0 ps, skew  82.3 ps,  51.4 ps from the mean (at most 50.0)  FAIL
   port_clock: clk SS  tile copies' mean 602.8 to 646.1 ps, top's mean 585.0 ps

The copies' mean arrivals spread by 43 ps, so the earliest copy's earliest port registers lie 51.4 ps before the mean of all copies, although each copy's own spread is the tile's 24 ps. The post-tree balance holds each tile's clock tap to 15 ps of its target on the placement's estimate. A probe on run 026's routed top, with the ECO's extraction, reads the tiles' clock pins from 393.6 ps (tile 7) to 450.4 ps (tile 3) at SS, with the other six between 422.1 and 444.0 ps, so tile 7's clock buffer hangs on a tap about 35 ps before the others' mean. This miss is left open. The ECO can close it by moving tile 7's clock buffer to a later tap, as the post-tree balance does.
