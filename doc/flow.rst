Physical flow
=============

Dibbler-SHF is built in two levels with OpenROAD-flow-scripts (ORFS) on the ASAP7 kit. The crossbar tile ``shf_tile`` is hardened once and placed eight times in the top level ``dibbler_shf``, beside the 16 staging SRAMs. Each level has its own configuration under ``flow/``, its constraints under ``constraints/`` and its sign-off configuration under ``signoff/``. The flow writes into ``build/flow/tile`` and ``build/flow/top``.

Running the flow
----------------

The targets are in ``flow/flow.mk``. Each stage keeps a hash of its inputs (sources, constraints, settings, hooks and the previous stage's hash) in ``build/flow/stamps``, and runs again only when that hash changes. The thread counts are fixed, as given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make tile-synth``
     - tile netlist, ``1_2_yosys.v``
   * - ``make tile-floorplan``
     - outline, pins, scan flops, taps and power grid
   * - ``make tile-place``
     - global and detailed placement, chains stitched by location
   * - ``make tile-cts``
     - clock tree, then setup and hold repair against the built tree
   * - ``make tile-abstract``
     - the tile's LEF and a Liberty view for each of the slow, fast and typical corners from its clock tree, each written in its own session and copied to ``build/views-early``, which only the top's synthesis reads
   * - ``make tile-early``
     - ``signoff run --early`` on the placed tile
   * - ``make tile-route``
     - global and detailed routing on M2 to M6, and fill cells
   * - ``make tile-final``
     - the final database, its SPEF and the GDS, then the tile's LEF, its three Liberty views (each from ``6_final`` in its own session), its netlist and its GDS in ``build/views``
   * - ``make signoff-tile``
     - the tile's full sign-off into ``build/signoff/shf_tile``
   * - ``make top-synth``, ``make top-floorplan``, ``make top-place``
     - the same stages for the top level, and the top's chains stitched after global placement. Synthesis reads the tile's early views, and the floorplan and placement the routed tile's views in ``build/views``
   * - ``make top-cts``, ``make top-route``, ``make top-final``
     - the top's clock tree against the routed tile's views, its routing on M2 to M7, and its final database and GDS
   * - ``make signoff-top``
     - the top's full sign-off into ``build/signoff/dibbler_shf``, after the tile's
   * - ``make check-floorplan``, ``make check-floorplan-top``
     - ``scripts/check_floorplan.py`` on the placed tile or top
   * - ``make test-check-floorplan``
     - the floorplan check on a known bad floorplan, which it must fail
   * - ``make release``
     - ``make signoff`` from an empty build folder (it refuses one that holds stamps), with ``signoff run --release`` at both levels and each level's hand-off views written and read back beside the steps after its final layout; release run 031 took 5 hours 42 minutes

To see one stage's timing, run ``flow/scripts/timing.tcl`` through ORFS's ``run`` target with ``TIMING_STAGE`` set to the stage's database name (``3_place``, ``4_cts``).

Settings common to both levels
------------------------------

Synthesis maps at the slow corner (``CORNER = WC``) with ``ASAP7_USE_VT = LVT RVT SLVT``, so flops and clock buffers are LVT. The adder map is left empty. The platform sets ``DONT_USE_CELLS`` itself, so the full list goes on make's command line with ``DFFHQx4`` added, because that flop has no scan twin. Repair runs at both corners (``CORNERS = slow fast``) with a hold margin of 10 ps, which covers the 4 to 6 ps by which hold inside a tile reads worse in flat timing.

The port budgets count from the mean clock arrival at the registers (``at_mean_arrival``). The clock tree step therefore skips its own repair, and ``flow/scripts/post_cts.tcl`` reads the SDC again with ``clock_tree_built`` set before it repairs setup and hold. The SDCs take the mode from ``SIGNOFF_MODE``. The flow leaves it unset, so ``scan_en`` stays free and the shift paths get hold repair, while sign-off holds it at 0 in ``func`` and at 1 in ``shift``. The top's flow mode holds ``scan_mode`` at 0, because behind the reset bypass ``rst_n`` reached every reset, and behind the ``scan_out`` gates the tiles' chains reached the ports, and repair chased both at the 1 GHz budgets (-206 ps at clock-gate enables). Both levels' flow modes also set a fanout limit of 32 (``FLOW_MAX_FANOUT``) for repair.

Scan is inserted by ``flow/scripts/scan_chains.tcl``. Right after the floorplan every ``DFFHQN`` is rebuilt as the ``SDFH`` of the same drive and Vt with its ``SE`` on ``scan_en``, so that placed timing already includes the scan flops. The chains are stitched by name at the same point and again by location after global placement. The flow buffers its ports before the chains exist, while ``scan_out`` is still tied off, so the stitch drives each tile ``scan_out`` through a ``BUFx4`` of its own.

After routing, ``make tile-eco`` and ``make top-eco`` copy the routed database into an ``eco`` flow variant. The final database, GDS and views of each level come from that variant. The ECO reads wires extracted in a session of their own (``flow/scripts/eco_extract.tcl``), because extraction re-encodes them and a database written after it breaks the routing rules.

The top's ECO first adds and resizes cells (``flow/scripts/eco_hold.tcl``, ``TOP_ECO_CELLS = 1``), and repairs the clock before the data, so that hold is repaired on the clock that stays (``flow/dibbler_shf/eco_clock.tcl``). The clock steps are these, in order:

- A tile whose clock pin is reached more than 10 ps before the other tiles' mean gets a buffer between its clock buffer and the pin. Each of BUFx2, BUFx3, BUFx4 and BUFx6f in LVT and RVT is placed and timed in turn, and the one that brings the pin nearest the mean is kept (runs 028 and 029).
- A tree buffer that lies more than 20 um from all its loads, where a load pin reads over 280 ps of slew, moves to the centre of its loads.
- A port register more than 45 ps after the mean, behind a repair buffer below its leaf, moves to the nearest leaf of its own tree within 40 um, and a buffer left without loads is removed.
- Register clock pins over 55 ps of slew at the slow corner get a BUFx12 beside them. The tile's clock pin counts as one.
- A leaf whose port registers are clocked more than 45 ps before the mean gets a delay buffer in front of it, chosen from the same eight cells as the tiles' and timed in turn. A gated branch can sit on the mean while its own tree spreads its leaves, and six leaves of the read port's capture registers were 51 to 56 ps early at SS on the global route of run 038.
- The leaf drivers of port registers still more than 45 ps after the mean change to SLVT.

The mean is that of every register on ``clk``, from which the port budgets count, and only registers on ``clk`` are judged, since the ring's 10 ns period gives its registers ten times the room.

The step then repairs slew and puts an HB4 delay cell wherever hold is under 15 ps, on the load pin nearest the endpoint along the short path whose setup slack exceeds 100 ps, in up to four rounds. The installed tools' hold repair is not used, because it does not end once it stops gaining (runs 037 and 038). Those 15 ps cover the few ps between this extraction and sign-off's and the 4 to 7 ps by which flat timing reads hold into the tiles worse than the tiles' views. At 10 ps, sign-off read +8.1 ps at FF into tile 7's select inputs, and flat timing +1.3 ps (run 029). The changed cells are legalized with every other cell locked, and the nets of the new and resized cells and the clock nets that the clock steps changed are routed again (incremental global route, their wires removed, detailed routing). A swap between threshold flavors keeps its wires, since the flavors share one layout. The signal nets of the cells within 1 um of a changed cell are routed again too, because a larger cell ECO once stopped on a pin without access on an untouched net (DRT-1231, run 024). Should detailed routing still stop on a pin, the step is run again once or twice with that cell's nets added (``eco_reroute_nets.txt`` in the variant's results). A second pass then repairs only hold, under sign-off's shift mode, because the flow's constraints time ``scan_in[17]`` against ``clk`` while it reaches a ``ring_clk`` flop (run 027). The tile skips this step (``ECO_CELLS = 0``), since two cell ECOs on it each left about 60 pins over the slew limit (run 020).

Both levels then repair by threshold voltage on wires extracted again (``flow/scripts/eco.tcl``). The ECO moves drivers of pins over the slew limit and every gate on a path under the setup margin (0 ps on the tile, 50 ps on the top, ``TOP_ECO_SETUP_MARGIN``) to SLVT, a lockup latch included, and slows the last cell before each endpoint under the level's hold margin (10 ps on the tile, 20 ps on the top).

Every stage of ``flow/flow.mk`` runs again only when the content of its inputs changes, so a later build that finds ``build/`` in place resumes from the first changed stage. The final stages of both levels also run again when their final database, GDS or (for the tile) slow Liberty view is missing, since an ECO that runs again starts by emptying its variant's results, and may come out unchanged. Set ``TOP_SYNTH_TILE=`` and ``TOP_TILE=`` on make's command line to run the top's stages on the views in place while the tile is rebuilt. The tile runs on 8 threads and the top on 12, fixed so that runs repeat exactly. ``make signoff`` synthesizes and places the top while the tile routes, runs the tile's sign-off beside the top's clock tree and routing, and runs ``check-layout`` and ``scan-flush`` beside the top's sign-off. Each step writes its log to ``build/signoff-logs``.

Tile
----

Synthesis
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Cells
     - Area (um2)
   * - synthesized, as mapped by ABC
     - 30,817
     - 3,119.2
   * - of which ABC buffers
     - 4,953
     - 451.4
   * - logic without the buffers
     - 25,864
     - 2,667.8
   * - of which flops (``DFFHQNx1``)
     - 898
     - 261.9
   * - scan flops in their place (``SDFHx1``)
     - 898
     - 327.3

The tile holds 25,864 cells without the ABC buffers, 12% above the estimate of 23,000, and 30,817 as mapped. Timing-driven global placement removes the ABC buffers and buffers the nets again, so the logic area is the one to size the tile by. The crossbar itself is most of it: each of the 256 output bits is a 64:1 multiplexer of about 90 gates.

Outline
~~~~~~~

The first outline took the tile's height from the top's tile band of 100 um and its width from 52% utilization, because the crossbar is wire-bound:

- The logic (2,667.8 um2) and the scan flops' extra area (898 x 0.0729 um2) make 2,733 um2.
- At 52% this needs 5,256 um2 of core. With a core of 366 rows (98.82 um) that is 53.19 um wide, rounded up to 988 sites (53.352 um).
- A margin of two rows and ten sites on every side gives a die of 54.432 x 99.9 um. Its core is 5,272 um2, so the synthesized logic starts at 51.8%.

That first outline counted the synthesized cells without the buffers that placement adds, and the routed tile stood at 57.6% (run 017). At RTL freeze the outline is sized from the placed design instead. The placed tile holds 3,057 um2 of cells with its taps, scan flops and repair buffers (run 020), so 52% needs 5,880 um2 of core, or 408 rows (110.16 um) at the same width. The die is then 54.432 x 111.24 um (6,055 um2, within the 6,200 um2 of the outline at freeze), and the placed tile fills 52.0% of its core. ``scripts/check_floorplan.py`` holds the placed tile to 51 to 53%.

This is 6.4 um wider than the planned 48 um. The 48% left free also holds a second crossbar stage (576 flops, about 210 um2, 56% in all) if placement of the top ever calls for one, so the tile outline need not grow for it.

Pins and power
~~~~~~~~~~~~~~

Pins are on M5 and are placed by ``flow/shf_tile/floorplan.tcl``. The south edge holds, for each output index in order, its six select bits and the four bits of the staging element of the same index, so each output's selects lie under its own column. Clock, reset, ``stage_valid`` and the scan controls are at the center of the south edge. Scan chain 0 enters at the west end and leaves at the center, chain 1 enters at the center and leaves at the east end. The 257 crossbar outputs are on the north edge in output order.

The grid has M1 and M2 rails on every row, M5 straps at 3.6 um and M6 straps at 5.4 um, which are the tile's supply pins. The pitches are derived under Power grid below. Signals route on M2 to M6.

Port budgets
~~~~~~~~~~~~

The tile's port budgets come from the top floorplan. The minimum delays are the earliest arrivals that the top can produce, so that the tile does not pad its short input paths for an arrival that never comes. The top must deliver at least these, and the tile's Liberty views carry the matching hold checks at its pins.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Ports
     - Budget
     - Derivation
   * - ``stage_data``
     - 600 ps in, at least 150 ps
     - SRAM clock-to-output 218 ps, 240 ps with its 10% derate, then the set multiplexer (about 60 ps at SS), the climb out of the pin channel and about 40 um of spine with repeaters (about 150 ps), and 150 ps left for skew between the SRAM and tile clocks. The earliest arrival is the clock-to-output with its early derate (196 ps) less about 45 ps of skew.
   * - ``stage_select``, ``stage_valid``, ``rst_n``
     - 450 ps in, at least 30 ps
     - a register at the south center (about 60 ps clock-to-output), then about 200 um of M5 and M6 with three repeaters and the fanout to eight tiles (about 300 ps), and about 90 ps of margin. The three repeaters alone take more than 30 ps at FF.
   * - ``xbar_data``, ``xbar_valid``
     - 500 ps out
     - the north band's registers take the other 500 ps: up to 100 um of route (about 200 ps), setup (about 40 ps), 30 ps of uncertainty and the rest as margin
   * - ``scan_in``, ``scan_out``
     - 450 ps in, 500 ps out
     - as the controls and outputs in ``func``, 4.5 ns in ``shift``

Results
~~~~~~~

ABC maps most gates to SLVT, so ``flow/scripts/lvt_swap.tcl`` moves every gate to LVT after the floorplan, and repair brings SLVT back only where a path needs it. The clock tree is built from BUFx12 with clock wires estimated on M5 (``flow/scripts/wire_rc.tcl``). Timing is read at SS (0.63 V, 100 C) with 5% derate and 30 ps of setup uncertainty, with ideal clocks after placement and the built tree after clock tree synthesis. Slew and load are repaired with a margin of 20% (``SLEW_MARGIN``, ``CAP_MARGIN``), because routed wires left 301 pins over the 0.32 ns slew limit after a repair on estimated wires without one. Most were outputs of the weak ``SDFHx1``, which the flow may not upsize, since every ``SDF*`` cell is barred from synthesis. The table gives the tile of the first outline (54.432 x 99.9 um), before its routing. The outline at freeze and its routed figures are in run 020.

The flow's own mode also sets a fanout limit of 32 (``FLOW_MAX_FANOUT``), which sign-off's modes leave out. Each select bit of an output drives about 128 multiplexer inputs, and on the first outline repair had left four such nets on one buffer each, which passed slew on estimated wires and missed it by up to 24 ps once routed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Target
     - Placed
     - Clock tree
   * - worst setup slack, every path
     - above -50 ps
     - +206.4 ps
     - +202.2 ps
   * - crossbar (``element_q`` to ``output_q``)
     -
     - +248.2 ps
     - +207.7 ps
   * - ``stage_data`` to ``element_q``
     -
     - +310.5 ps
     -
   * - ``output_q`` to ``xbar_data``
     -
     - +265.7 ps
     -
   * - worst hold slack, SS and FF
     - 0
     - before repair
     - +8.7 ps, +10.0 ps
   * - hold buffers
     -
     -
     - 219
   * - cells without taps
     -
     - 28,712
     - 29,110
   * - SLVT share
     - at most 35%
     - 0.0%
     - 0.1%
   * - utilization (cells and taps)
     - 52% before placement
     - 57.1%
     - 58.0%
   * - scan chains
     - two of about 450
     - 449 and 449
     - 449 and 449

The worst setup path after placement and after the tree is the ``xbar_valid`` output. The flow leaves ``scan_en`` and ``scan_mode`` free, and times them over ten core cycles, because they change at the 100 MHz shift rate. The crossbar's own path is a flop, a three-stage buffer tree for the element's fanout of 64 (about 270 ps) and four levels of the multiplexer (about 220 ps).

Top level
---------

Outline
~~~~~~~

The first cut of 480 x 300 um assumed 48 um tiles. With the tile at 54.432 um the row starts at x = 44 um, east of the keep-out and the strap detour beside it, and eight tiles with 4 um channels end at 507.5 um. The top was therefore 512 x 300 um (1.7:1) at first. The taller tile of the outline at freeze ends its row at y = 261.2 um, and the top grew to 512 x 320 um, 1.6:1, which keeps a north band of 59 um and the 10 by 6 array of 60 bumps. A second crossbar stage fits inside each tile, as derived above, so the row keeps its length.

Floorplan
~~~~~~~~~

``flow/dibbler_shf/floorplan.py`` computes the plan from the outline and the two macros' LEF sizes, and the floorplan hooks apply it to the macros that they find by master name (``shf_tile``, ``fakeram7_64x256``).

- The tiles stand in one row from y = 150 um in the order of their index, with channels of about 4 um. Each tile's x is a multiple of 0.432 um, so that the tile lies on the site grid and its M5 pins on the top's M5 tracks (0.048 um). Off those tracks the router finds no access point to the tiles' pins.
- Each SRAM block is centered under its own four tiles, the west block holding macro 0 of every bank and the east block macro 1. Pair columns 0 to 3 run west to east, bank p at y = 20 um and bank p + 4 above it. Columns 0 and 2 are flipped MY, so that each pair of columns faces a 35 um pin channel. Each SRAM also stands on the 0.432 um grid (bank p at y = 19.872 um, bank p + 4 at 68.688 um), which centers its M4 pins on the top's M4 tracks and puts an M5 track across every pin. At the 0.054 um grid the pins lay 12 nm off the M4 tracks, and detailed routing found no path out of the route boxes along the pin edges of one column of SRAMs (DRT-0255). The rows are cut 3 um beside each pin edge, so that no cell stands right at the pins.
- The keep-out (8, 175) to (38, 205) um holds a placement blockage and routing obstructions on M1 to M7.
- Pins are spread on M5 along the south edge in the planned order, the operand pins over the east half of the north edge, and the clocks, resets, ring and scan pins on M4 along the west edge between y = 20 and 165 um.
- The rows that cross the keep-out are cut in two, because tap insertion does not honor the placement blockage.

The top's flops are swapped to SDFH after the floorplan, as in the tile.

Scan chains
~~~~~~~~~~~

The top's 18 chains are stitched by location after global placement (``flow/dibbler_shf/global_place.tcl``). Each flop is assigned to the clock port behind its clock pin. Chain 17 holds the ``ring_clk`` flops. The core flops are sorted by x: the westernmost share, beside the scan ports, goes to chain 16, and the rest is split in order among chains 0 to 15, so that chain 2t + k lies near tile t and enters that tile's chain k. A ``DLLx1`` lockup latch on the ungated core clock stands between the top's part of a chain and the tile's part, and the tile's ``scan_out`` reaches the port through the gate in the RTL. The ports of chains 16 and 17 are tied off in the RTL, so the stitch ends those chains in an ``AND2`` with ``scan_mode`` and a ``BUFx4`` of its own. Each chain is ordered by nearest neighbour from its port, and every synchronizer's second stage follows its first.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Flops
     - Length
   * - 0 to 15
     - 252 or 253 top flops, a lockup latch and 449 tile flops
     - 701 to 702
   * - 16
     - core flops only
     - 706
   * - 17
     - ``ring_clk`` flops only
     - 141

Clock tree
~~~~~~~~~~

The clock enters at the west edge. Before the tree is built, ``flow/dibbler_shf/pre_cts.tcl`` takes the SRAMs' and the tiles' clock pins off their net, because the tree builder would put them all on one macro tree and clock them far from the registers that they talk to. It also keeps the registers of each clock gate on one side of the tile row and places the gate at their median. Placement leaves a few registers of the converter's and the operand register's groups beside the spine or in the channels between tiles, and the tree builder roots a gated branch between its registers, so that the converter's branch crossed the tiles on M7 to the north band. On the global route such a net reached its leaf buffers 112 ps late at FF with 339 ps of slew, and the registers behind it missed hold against the tiles' outputs by 49 ps, which the repair there did not mend (runs 037 and 038). A register across the row from most of its group, or in a channel, moves straight across to the group's side before the tree is built. The tree builder then builds a register tree for the free registers and a macro tree that holds only the clock gates. Note that it clones a clock gate whose registers lie in two groups (``clone_1_*``), and that a lockup latch on a gated net was enough to make it clone the gate for the latch alone. The lockup latches in front of the tiles therefore hang on the ungated clock (``flow/scripts/scan_chains.tcl``), and ``flow/dibbler_shf/post_cts.tcl`` moves the SE pin of any clone to the nearest net of the ``scan_en`` tree.

After the tree, ``post_cts.tcl`` gives each SRAM and each tile a BUFx12 beside its clock pin. It then splits every leaf net whose registers spread over more than 40 um into groups of at most 40 um, each with a leaf buffer of its own at the group's center on the leaf's input net, and moves a leaf buffer that lies more than 10 um from its registers' center to that center. The tree builder clusters the 143 scattered registers of the ungated tree by load alone, and such leaf nets ran up to 173 um, so that 73 clock pins reached up to 140 ps of slew once routed (run 023). The branches are then balanced in three steps, each of which repeats its choice from fresh arrivals, because every move changes the load on the tree.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - What it moves and to what target
   * - gates and free leaves
     - ``flow/dibbler_shf/gate_clock.tcl`` upsizes a clock gate whose output net is slower than 40 ps. It then moves the clock input of each gate, and of each leaf buffer of the register tree, to the tap of the ungated tree (within 60 um, then 120 and 200 um) that brings the mean arrival of its registers within 20 ps of the mean of every register on the core clock, in up to four rounds. A leaf never hangs on another leaf's net, so no loop can form.
   * - tiles
     - Each tile's buffer moves to the tap (within 80, 160 or 240 um) that brings the tile's registers within 15 ps of the same mean. The tile's registers lie one tile latency behind its clock pin. The routed tile's view writes that latency at the slow corner (``shf_tile_slow_latency.txt``, 220.9 ps in run 022), because the timing view hides it inside its arcs.
   * - SRAMs
     - ``flow/dibbler_shf/sram_clock.tcl`` finds the registers that launch each SRAM's inputs and takes the tap within 80 um (160 um where none is near enough) whose arrival clocks the SRAM 80 ps ahead of them at the slow corner. The SRAM's inputs need 50 ps of hold, and its outputs give the time back, since their clock-to-output is 218 ps.

The numbers behind these steps came from the runs. The tree builder alone clocked the operand register's gated branch up to 131 ps after the mean (run 018) and left the free leaves 72 ps after it (run 021). On the macro tree the tiles' registers were clocked about 100 ps ahead of the converter's registers at FF, so that the crossbar outputs missed hold by 48.6 ps. Hung on the nearest leaf, the SRAMs were clocked about 130 ps after their registers, and 31,724 hold buffers stood along their pin edges.

Every output port that logic drives directly then gets a BUFx4 beside its pin, because placement's port buffering skips an output that the flow's mode holds constant, as ``scan_mode`` holds the scan outputs. A slew repair of the whole top follows, with ``scan_mode`` released from its case analysis for it. The buffers must come before it: added after it in run 024, their inputs reached 0.96 ns from the ``scan_mode`` gates, since no later repair sees a net under case analysis. The tree builder moves clock gates, so that their enable and SE nets can run 260 um, and repair skips a net under case analysis, so ``scan_mode``, which the flow's mode holds at 0, drove 29 loads across the die at 2.3 ns of slew (run 023).

The timing repair that follows frees the HB hold cells and may add new buffers up to 60% of the instance count. It can stop for hundreds of rounds at one endpoint (RSZ-0064) while it adds buffers elsewhere, so ``post_cts.tcl`` then puts an HB4 delay cell in front of each endpoint still under the hold margin whose setup slack exceeds 100 ps, in up to four rounds.

The routing stage first balances the gates, the free leaves and the tiles again, as above, on the wires of a global route of its own (``flow/dibbler_shf/route_balance.tcl``). The placement's estimate draws a clock net straight across the tile row, where the tiles leave only M7 free, so that on the global route the converter's and the operand register's branches arrived 30 to 50 ps after the mean that the estimate had balanced them to, and their registers missed hold against the tiles' outputs (run 024). The balance judges a tap by its driver's arrival alone, so on the global route it hung the west corner's branches (the core reset synchronizer, ``u_config``'s holding gate and the stall counters) on a tap about 150 um away, whose wire left them 48 to 94 ps after the mean (run 038). ``flow/dibbler_shf/route_taps.tcl`` therefore takes the branches still more than 20 ps off, in groups on one tap within 60 um of one another, and tries for each group the five taps that come closest once the group's present delay from its tap is counted. Each try is routed and timed, and the group stays on the tap that leaves the least distance beyond 20 ps summed over every branch, in up to two rounds. The sum counts every branch because a group hung on a delay chain or an upper net slows every branch below that net, which took the read sequencer's gates 46 ps late when only the group was judged. The balance writes ``4_cts.odb`` from the tree builder's ``4_1_cts.odb`` in a session of its own, because its incremental global routes left the parasitics in a state that the repair after them refused (EST-0104). The routing stage then repairs timing again on its global route (``flow/dibbler_shf/post_grt.tcl``): slew, then setup, then hold to the flow's margin of 20 ps. A margin of 30 ps left one endpoint under 0 at sign-off in run 024, but in run 025 the repair found 5,036 endpoints under it. The installed tools' hold repair does not end once it stops gaining, and no option of it bounds it (runs 037 and 038), so hold is repaired here by a delay cell (HB4) in front of each endpoint under the margin whose setup slack exceeds 100 ps, in up to four rounds (``flow/dibbler_shf/hold_mend.tcl``, which also mends the clock tree step's leftovers). What routing takes back is mended by the top's cell ECO.

The routing stage (``flow/dibbler_shf/pre_route.tcl``) routes the clock nets on M4 to M7. Left to the router, they lay mostly on M2 to M4, at up to 46 ohm/um against the 19 ohm/um of M5 on which the tree is estimated and balanced, so that a converter leaf took 119 ps at FF and its registers missed hold by 42.7 ps (run 023). The SDC is read again with ``clock_tree_built`` set, so that the port budgets count from the built tree. The flow's mode has no hold check from ``scan_en``, because sign-off holds it constant in both modes. With that check, hold repair spent 8,000 rounds at one SE pin and never reached the converter's misses behind it.

Each tile's select registers and their gate are placed after global placement at the center of their own tile's south edge (``flow/dibbler_shf/global_place.tcl``), and the select stage is synthesized as a module of its own (``SYNTH_KEEP_MODULES``), so that each tile keeps its own registers.

Placement
~~~~~~~~~

Routability-driven global placement did not converge on the top: it inflated cells and returned to its snapshot in every round, with the overflow between 0.6 and 0.8 after 5,000 iterations. The top is therefore placed for timing alone (``GPL_ROUTABILITY_DRIVEN = 0``), and ``flow/scripts/congestion.tcl`` judges the result by a global route.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Placed top
   * - cells without taps (with 8 tiles and 16 SRAMs)
     - 37,191
   * - worst setup slack in ``func`` (SS, ideal clocks)
     - +53.5 ps
   * - worst hold slack before repair (FF)
     - -20.5 ps
   * - global route overflow
     - 0, at 13.9% usage
   * - utilization of the core left free by the macros
     - 6.0%

The worst path runs from a select register in ``shf_read_seq`` to tile 7's ``stage_select`` pins, which it reaches 868 ps into the cycle through seven buffer stages. Synthesis merges the select registers of equal value and keeps two of the 384, each of which drives 768 tile pins. The path meets only because the tile has 410 ps to spare behind its 450 ps budget.

Power grid
----------

Both levels have M1 and M2 rails on every row and straps on M5 and M6. The tile's M6 straps are its supply pins. The top adds M7 straps, which cross the tiles and land on those pins, and M8 and M9 straps, which carry only power and take the bumps. The static drop is shared between the levels as 0.5% in the tile, fed at its M6 pins, and 1.9% in the top, from the bumps to its cells and to the tile and SRAM pins. Both are judged at the peak workload's power at the typical corner (0.7 V), where they are 3.5 mV and 13.3 mV.

Tile grid
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 32

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Role
   * - M1, M2
     - 0.018
     -
     - 0.54
     - 0
     - rails on the cell rows
   * - M5
     - 0.12
     - 0.072
     - 3.6
     - 0.3
     - feed the rails through V2 to V4
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 3.3
     - supply pins, where the top's M7 lands

The widths stay at the platform's stock values, for which its wide power vias are drawn, and only the pitches are chosen. At full activity the tile draws 24.3 mW, 6.6 uA/um2 over its core. An M5 strap of 0.12 um has 3.9 ohm/um, and between two M6 feeds of its net it carries the current of a column one M5 pitch wide. Its peak drop is J x (M5 pitch) x r x (M6 pitch)^2 / 8, so with M5 at 5.4 um and M6 at 10.8 um it loses 2.0 mV, more than half the budget before the vias and rails. With M5 at 3.6 um and M6 at 5.4 um it loses 0.3 mV.

A strap pair blocks 10 M5 tracks or 13 M6 tracks, counting the 0.072 um spacing that wide metal needs. The table gives the worst drop of each rail measured on the placed tile (clock tree database) for the pitches tried, with their cost in the crossbar's tracks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - M5 pitch (um)
     - M6 pitch, offset (um)
     - VDD drop
     - VSS drop
     - M5 tracks
     - M6 tracks
   * - 5.4
     - 10.8, 2.7
     - 1.26%
     - 1.33%
     - 8.9%
     - 7.9%
   * - 5.4
     - 5.4, 1.35
     - 0.64%
     - 0.55%
     - 8.9%
     - 15.7%
   * - 2.7
     - 10.8, 2.7
     - 0.61%
     - 0.64%
     - 17.8%
     - 7.9%
   * - 3.6
     - 5.4, 1.35
     - 0.40%
     - 0.31%
     - 13.3%
     - 15.7%
   * - 3.6
     - 5.4, 3.3
     - 0.36%
     - 0.33%
     - 13.3%
     - 15.7%
   * - 2.7
     - 5.4, 1.35
     - 0.30%
     - 0.22%
     - 17.8%
     - 15.7%

The grid uses M5 at 3.6 um and M6 at 5.4 um, the cheapest pair that leaves a quarter of the budget as margin. The worst cells are the output buffers and inverters along the north edge and the input flops and clock buffers along the south edge. The M6 offset of 3.3 um centered the pairs on the first outline. On the taller tile of the outline at freeze the south edge lies within 3.2 um of a pair and the north edge within 4.2 um, which adds about 0.11 mV along the last M5 run.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 32

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Role
   * - M1, M2
     - 0.018
     -
     - 0.54
     - 0
     - rails on the cell rows
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - top logic, and the SRAMs through their M4 stripes
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - top logic
   * - M7
     - 0.544
     - 0.128
     - 10.8
     - 8.0
     - lands on the tiles' M6 pins
   * - M8
     - 2.0
     - 1.0
     - 6.0
     - 1.0
     - power only, horizontal
   * - M9
     - 2.0
     - 1.0
     - 6.0
     - 1.0
     - power only, vertical, takes the bumps

M8 and M9 allow straps of at most 2 um, and metal of 1 um and wider needs 1 um of spacing along a long run. Straps of 2 um at a 6 um pitch therefore give each net a third of each layer, which is the most that wide straps can reach. This holds over the SRAM blocks as everywhere else. Under each bump's 16 um pad lie three straps of its net. The M6 to M7 and M8 to M9 vias use cut pitches of 0.078 and 0.114 um to meet the deck's via spacing.

M7 uses its widest strap (0.544 um). The offset of 8.0 um puts a pair between x = 41.2 and 42.4 um, in the 6 um channel between the keep-out and tile 0. The three pairs that cross the keep-out are cut there by its routing obstructions, so the channel pair carries the supply past the keep-out, with M8 and M9 above it. A pair blocks 22 M7 tracks, 13% of the layer at 10.8 um.

The table gives the top's worst drop from the bumps for the variants tried, on the placed top with a tile power of 24.3 mW and 6 mW for each SRAM. The first rows use the tile abstract with M6 pins at 10.8 um, the last two the abstract of the new tile grid.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 28

   * - M8 and M9 straps
     - M7 pitch
     - VDD drop
     - VSS drop
     - Worst place
   * - 1.6 um at 5.2 um
     - 10.8 um
     - 1.30%
     - 1.48%
     - tile 7
   * - 1.8 um at 5.6 um
     - 10.8 um
     - 1.31%
     - 1.37%
     - tile 7
   * - 2.0 um at 6.0 um
     - 10.8 um
     - 1.29%
     - 1.33%
     - tile 7
   * - 2.0 um at 6.0 um
     - 5.4 um
     - 0.97%
     -
     - tile 5
   * - 2.0 um at 6.0 um, new tile pins
     - 10.8 um
     - 0.89%
     - 0.86%
     - tile 7
   * - 2.0 um at 6.0 um, new tile pins
     - 5.4 um
     - 0.71%
     - 0.62%
     - top logic

The tiles, not the SRAM blocks, hold the worst drop, because at full activity a tile draws 4.5 W/mm2 against 3.9 W/mm2 in an SRAM. The worst place is the east end of tile 7 (x = 480 um, y = 198 um), east of the last bump column. Halving the M7 pitch gains 0.2% but takes a quarter of M7, which the write data over the SRAMs needs, so M7 stays at 10.8 um.

Bump map
~~~~~~~~

``scripts/bump_map.py`` reads a floorplanned or routed top database and finds, for each of the 60 bumps, the M9 straps of its net inside the 16 um square centered on it, and follows the special wires of VDD and VSS from there down to M7. It fails if any bump lands on no strap, if a landing has no via to M8 with a cut inside the square, or if a bump reaches no M7 strap through such vias.

.. code-block:: text

   openroad -python -exit scripts/bump_map.py -- 3_place.odb \
     --csv build/views/bump_map.csv --toml bump_sources.toml --vsrc bumps \
     --stack build/views/bump_stack.csv

``bump_map.csv`` holds one row for each landing (bump, column, row, center, net, the strap's x extent and the landed y extent). The TOML fragment holds sign-off's feed points, one every 2 um along each landed strap, which go under ``[power]`` in ``signoff/dibbler_shf_common.toml``. With ``--vsrc`` the script also writes one file for each net with a 16 um square at each of its bumps, for ``analyze_power_grid -vsrc``. With ``--stack`` it writes ``bump_stack.csv``, with one row for each pair of straps that a bump joins through vias inside its square: the via layer (V8 or V7), the number of arrays and of their cuts that lie inside the square, and the x and y extents of the upper strap (M9 or M8) and the lower one (M8 or M7).

Drop analysis
~~~~~~~~~~~~~

The drop is measured with ``analyze_power_grid`` on a copy of a placed database, with the grid rebuilt by the level's ``pdn.tcl``. The platform gives M8 and M9 no resistance, so set ``set_layer_rc -layer M8 -resistance 8.4e-3`` and ``-layer M9 -resistance 8.9e-3`` first. Read the typical libraries, set the data and select inputs to an activity of 0.5, and add each SRAM's and each tile's power with ``set_pdnsim_inst_power``, which adds to what their Liberty gives. The top is fed from the bump files, the tile from its M6 pins. Sign-off's own ``ir`` check runs later on the routed layout with the workload's activity.

Releases
--------

Release 1.1 is a new implementation of the top from the sources of this tree, with the tile of release 1.0, whose views still equal the manifest ``flow/shf_tile/views.sha256`` (``make tile-views``). Release 1.0's final top database is kept nowhere, and the installed tools do not rebuild it (run 037). Release 1.1's RTL, testbench, scan flush and constraints were first written as patches for a functional ECO on release 1.0's routed top. Those patches are now applied in ``rtl/``, ``tb/``, ``tests/scan/`` and ``constraints/``.

The ECO's own files stay in the tree but are outside the build and CI: the patches in ``eco/``, ``flow/eco.mk`` with its targets, ``flow/dibbler_shf/eco_logic.tcl`` and ``eco_patch.tcl``, and its sign-off configuration ``signoff/dibbler_shf_eco.toml`` with its ``[frozen]`` table. They run at commit ba0f210, where ``make release-1.1`` builds release 1.0's layout and the ECO on it (runs 033 to 037). Release 1.0 builds at commit a92e03f with ``make release`` (run 031).

Constraints
-----------

Each level has one SDC, ``constraints/shf_tile.sdc`` and ``constraints/dibbler_shf.sdc``, arranged by clock and then by interface. The mode comes from ``SIGNOFF_MODE``: ``func`` holds ``scan_mode`` and ``scan_en`` at 0 and ``shift`` holds them at 1, with both clocks at 10 ns and every port at 4.5 ns. In shift the tile's staging data and selects keep their functional minimum delays (150 ps and 30 ps), because the top clocks the SRAMs and the select registers in shift as it does in func. With the mode unset, the flow keeps the functional budgets and leaves the test pins free, timing them over ten core cycles because they change at the shift rate. ``rst_n`` and ``ring_rst_n`` are asynchronous, and their bounds limit each pin's delay. ``ring_rst_n`` is bounded to 400 ps into the core, counted from ``ring_clk``'s mean arrival as its input delay is, and to one ring period into the ring reset synchronizer. ``rst_n`` is bounded to 300 ps from the ``clk`` pin's edge. Its bound cannot count from ``clk``'s mean arrival, which lies about as late as the synchronizer's own clock. Neither bound counts the clock's delay, so neither checks that the core's synchronizers sample a pin after the ``clk`` edge at the pins, which the interface's cycle figures need. ``scripts/checks/reset_windows.tcl`` in ``make checks`` measures that window on the signed-off layout, with sign-off's parasitics, and fails outside the interface's 0.2 to 0.6 ns. It loads one corner in each session, because with several corners loaded the timer put ``clk``'s arrivals at FF 9 ps earlier than sign-off does. On release 1.1's top ``clk`` reaches both synchronizers 315 ps or more after its pin, both pins reach them within 70 ps, and the windows lie between 259 and 495 ps (run 043). The crossings between ``clk`` and ``ring_clk`` are bounded to one core period. None of these has a hold check. The SRAMs, which have only a typical view, take 10% derate on their delays. To write the tile's timing views, set ``SDC_WITHOUT_DRIVERS``, so that the driving cell is not folded into every arc.

Floorplan check
---------------

``scripts/check_floorplan.py`` runs in ``openroad -python`` on a database or a DEF and holds it to the targets of its level: utilization, the keep-out free of cells and of M1 to M7 shapes, pin edges and the west pin gap, macro orientations (SRAMs R0 or MY, tiles R0), channels between tiles of at most 12 um, the configured top routing layer and no signal wire above it, and scan chains from every ``scan_in`` to its ``scan_out`` that hold every scan flop. ``tests/check_floorplan_bad.sh`` runs it on ``tests/cases/floorplan_bad.def``, which holds an SRAM in MX and the clock pin on the north edge, and passes only if the check fails on both.
