Dibbler-SHF specification
=========================

Dibbler-SHF is the matrix-fragment shuffle unit of the GPU compute unit. Chained matrix instructions leave a 16x16 FP32 accumulator fragment in eight 32-lane wave registers, and the next multiply wants it as an operand fragment in BF16 or FP8 (E4M3), often in another layout. The block reads the eight registers over two 1,024-bit register-file read ports, stages them in eight SRAM banks, moves the elements across lanes and row groups with a 64-in, 64-out element crossbar, rounds and saturates them, and sends one 1,024-bit operand register per cycle to the matrix engine's operand collector. It is built in ASAP7 at 1.0 GHz. Every compute unit of the chip has one.

The behaviour at the ports and ring registers is given in :doc:`interface`, which is the reference for verification. This page gives the structure behind it: the pipeline, the staging banks, the scheduler, clocks and resets, the floorplan and the power grid, with the sizes and margins that follow from them.

Structure
---------

The block is one top level, ``dibbler_shf``, that holds the control logic, the converter, 16 SRAM macros and eight copies of one hardened partition, ``shf_tile``. Each tile carries four bits of every element through its own slice of the crossbar, so tile t handles bits 4t to 4t + 3. The sizing parameter ``WINDOW`` (the crossbar's input count in elements) is 64, so a whole group of 64 elements passes the crossbar in one cycle and a fragment takes four cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Module
     - Level
     - Function
   * - ``shf_tile``
     - tile
     - input register, crossbar of 64 outputs by 64 inputs of 4 bits, output register
   * - ``shf_cmd_queue``
     - top
     - command FIFO, profile sampled at acceptance
   * - ``shf_scheduler``
     - top
     - read requests, slot choice, return tracking, limit on groups in flight
   * - ``shf_rf_capture``
     - top
     - read-data registers
   * - ``shf_bank``, ``shf_sram``
     - top
     - one staging bank, and the wrapper of one macro
   * - ``shf_read_seq``
     - top
     - group reads, set conflicts, credits, selects
   * - ``shf_select_table``
     - top
     - select tables by layout and group, generated from the reference model
   * - ``shf_round_prep``
     - top
     - round and sticky bits from bits 0 to 15
   * - ``shf_convert``
     - top
     - FP32 to BF16 or E4M3, round to nearest even, saturation
   * - ``shf_operand_out``
     - top
     - operand register and FP8 pairing
   * - ``shf_ring_node``, ``shf_config``
     - top
     - ring packets, format profiles, BIST start, status mirror
   * - ``shf_stall_count``
     - top
     - wait counters
   * - ``shf_mbist``
     - top
     - memory BIST
   * - ``shf_sync``, ``shf_reset_sync``, ``shf_clock_gate``
     - both
     - synchronizer, reset synchronizer and clock-gate wrappers

Pipeline
--------

Edge En is the nth clock edge after the cycle in which a group's last slice is at the read port.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Unit
     - Registered
   * - E1
     - ``shf_rf_capture``
     - the four read-data slices, gated by their valid
   * - E2
     - ``shf_bank``
     - the slices written into the group's slot
   * - E3
     - ``shf_read_seq``
     - the group read from its slot, its 384 selects and its metadata
   * - E4
     - ``shf_tile``
     - staging data (256 bits a tile) and selects, at the tile's input
   * - E5
     - ``shf_tile``
     - crossbar output
   * - E6
     - ``shf_round_prep``, ``shf_convert``
     - round and sticky bits of the low half, high half of each element
   * - E7
     - ``shf_operand_out``
     - the operand register at the port

A fragment's last operand therefore leaves 7 cycles after its last read data, against the limit of 11 that the sequencer's scoreboard assumes. The four spare cycles are kept for wire pipelining that placement may prove necessary (a register in the spine, a second crossbar stage or a second conversion stage). Each one spent is added to this table, and the testbench measures the latency on every run.

Staging banks
-------------

Bank b (0 to 7) is two ``fakeram7_64x256`` macros. Macro 0 holds bits 0 to 15 of each of the slice's 16 lanes, and macro 1 holds bits 16 to 31. Pair p (0 to 3) is banks p and p + 4, and set s (0 or 1) is banks 4s to 4s + 3. The staging store is 16 macros of 64 x 256 bits, 256 Kbit in all.

Writes follow a fixed map, so the write path has no multiplexer. Port 0 carries register 2g and port 1 carries register 2g + 1. The lower slice of port 0 goes to pair 0, its upper slice to pair 1, and the lower and upper slices of port 1 go to pairs 2 and 3. Both banks of a pair take the same write data, and only the chip enable and write enable choose the bank.

A slot is one address in the four banks of one set and holds one group. Slot i (0 to 127) is set i mod 2 at address i div 2. Slots are handed out in order, one for each group, so consecutive groups alternate between the sets. A group is read from its slot in one cycle, all four pairs at once, and slice p of the 2,048-bit staging bus comes from pair p through a 2:1 set multiplexer.

Writes never wait, because the register file returns data at a fixed time. A read of set s is therefore issued only in a cycle in which no bank of set s is written. At full rate group g + 1 is written into the other set while group g is read, so the four writes and four reads of every cycle fall on eight different banks and no read waits. ``shf_sram`` asserts that its macro never sees a read and a write in one cycle.

Scheduler and flow control
--------------------------

The scheduler computes the next address, the slot and the in-flight decision a cycle ahead, and the grant, which arrives 400 ps into the cycle, only selects between them. The slot and in-flight state that this choice reads are kept next to the scheduler rather than read from the bank columns, because this is the block's tightest path.

The two ports advance together by group. A port that has been granted its register of group g requests group g + 1 only once the other port's grant of group g has been seen. This keeps the four slices of a group in one set. If one port ran a register ahead, both sets would be written at every edge and no group could ever be read.

Both requests go low, the second half of a partly granted group included, once more than four groups have been granted and not yet read, and stay low until at most two are in flight. At full rate exactly four are outstanding at the end of each cycle (the groups granted in the last four cycles, the oldest of which is read in that cycle), so the limit never binds. A credit stall makes reads fall behind, and under the fixed alternation of sets a lag of two or more groups would stall every other read and never shrink. The limit stops new grants instead. The limit alone would let the block settle into a lasting two-group lag, at 6.7 cycles a fragment, because requests resume as soon as one group is read. Holding them low until only two groups are in flight lets the reads catch up, so the lag is back to one group within 8 cycles of credits becoming available, and later fragments meet the nominal latency. Because at most five groups are ever in flight, slot reuse (after 128 groups) can never meet a group still staged.

Credits
-------

After reset the block holds 16 operand credits. Each ``opd_credit`` pulse is registered at the north pin before it travels to the counter in ``shf_read_seq``. The read sequencer reserves a credit when it reads a group (one a group in BF16, one for two groups in FP8), so the output pipeline never has to stall. A credit reserved at a read in cycle n comes back at the earliest in cycle n + 7: four cycles to the port, one in the collector and two for the registered pulse to reach the counter. Full rate needs 7 credits with such a collector. The 16 credits cover the four spare pipeline stages and five more cycles of collector delay. The integration notes give the collector depth that full rate needs.

Conversion
----------

The north band converts each element in two parts, because macro 0 holds the low 16 bits and feeds only tiles 0 to 3 in the west. ``shf_round_prep`` in the west reduces bits 0 to 15 of each element to a round bit (bit 15) and a sticky bit (the OR of bits 14 to 0), so only 128 wires cross to the converter in the east. ``shf_convert`` holds bits 16 to 31 and produces BF16 and E4M3 from them and those two bits. For E4M3 every dropped bit below bit 16 only feeds the sticky. ``shf_operand_out`` selects the format, pairs the two groups of an FP8 operand register and registers the result at the port.

Ring, profiles and BIST
-----------------------

The ring node, the format profiles and the mirrors of the BIST status and wait counters are on ``ring_clk``. A profile write, a BIST start and a counter clear cross to the core by a request and acknowledge handshake, with the data held in the ring domain until the core has taken it. Status returns by repeated snapshots under a second handshake. The core keeps its own copy of each profile and samples it when a command is taken. After a core reset, and after the core sees a ring reset, it asks the ring side by a level to send all four profiles again and keeps ``cmd_ready`` low until they have arrived, because otherwise it would convert with values that the ring no longer shows.

``shf_mbist`` runs a march test on all 16 macros in parallel on the core clock. It drives the banks' own address and enable path, injects its data at the write-data source and compares at the set multiplexers. A start drops ``cmd_ready`` at once. The scheduler keeps requesting the commands that were already accepted, and the march begins only when the block is idle. The march overwrites every slot, so it must never begin while a group is staged.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - Clock
     - Mode func
     - Mode shift
     - Source
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - west edge
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - west edge

The core clock is set by the register file's bank rate. ``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each reset passes through a two-flop synchronizer of its own domain before it reaches any register, for assertion as well as release, so every register of a domain enters and leaves reset on one timed edge. ``ring_rst_n`` also has a synchronizer in the core domain, through which the core sees a ring reset. All registers reset synchronously, because ASAP7's scan flip-flops have no asynchronous reset. A register is therefore cleared only at the edge that ends the first cycle whose inputs the reset discards, and ``cmd_ready``, ``rf0_req`` and ``rf1_req``, which come from such registers, are gated with the synchronized core reset itself, so that no handshake completes in that cycle. The paths from ``rst_n`` and ``ring_rst_n`` to the core's synchronizers are bounded to 300 and 400 ps. The bounds limit the pins' delays, but they leave out the clock's delay and so do not order a pin against ``clk``. The interface's cycle figures for both resets need the synchronizers to sample each pin after the ``clk`` edge at the pins. On the signed-off layout this holds, because the clock's delay to the synchronizers is several times the pins' own, and ``make checks`` measures the sampling window at every corner (Physical flow, section Constraints). The minimum lengths and the effect of each reset alone are given in :doc:`interface`. The core reset's 16 cycles cover the two synchronizer cycles, the two-cycle read return and the seven pipeline stages.

In mode ``func``, ``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1 and both clocks run at 100 MHz. Scan is full, with ASAP7's SDFH flip-flops, whose chains invert. A chain never mixes clock domains. Each tile has two chains, and the top joins them with its own flip-flops into longer chains, with a lockup latch wherever a chain passes between a tile and the top. Each ``scan_out`` is gated by ``scan_mode``. In ``scan_mode`` the reset synchronizers are bypassed. The tester holds ``rst_n`` and ``ring_rst_n`` high for the whole of scan shift, so no reset reaches a register while a chain is loaded or unloaded, and the shift mode's constraints hold both resets inactive. Every register with an enable is clock gated through ``shf_clock_gate``, whose test enable is ``scan_en``. A gated register that resets synchronously has the reset in its gate's enable, because otherwise its clock never ticks during reset and the register stays unknown.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Interface
     - Budget (func)
     - Remark
   * - ``rf0_``, ``rf1_``
     - 400 ps in and out
     - the grant selects precomputed requests
   * - ``cmd_``
     - 500 ps in and out
     -
   * - ``opd_``
     - 550 ps in and out
     - the collector sits across the matrix engine
   * - ``ring_``
     - 4.5 ns in and out on ``ring_clk``
     -
   * - ``scan_`` and all ports in ``shift``
     - 4.5 ns in and out
     -

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF. The minimum delay of every budget is 0 ns. Timing is closed at SS, 0.63 V, 100 C with 5% on-chip variation and 30 ps of setup uncertainty, and hold at SS and FF with 8 ps. The SRAM macros have only a typical view, so their delays carry 10% derate.

The tile's port budgets follow from the top floorplan. Staging data leaves the SRAM 218 ps after the clock (240 ps with the derate), passes the set multiplexer and about 40 um of spine, and reaches the tile's pins about 600 ps into the cycle. The selects leave a register at the south center and cross about 200 um, so they arrive about 450 ps into the cycle. The crossbar outputs go to registers in the north band, which leaves them 500 ps outside the tile.

Floorplan
---------

The block is 512 x 320 um (163,840 um2), 1.6:1 with the long side south, with its core from (1.08, 1.08) to (510.948, 318.87) um. The first cut was 480 x 300 um. The tile is 54.432 x 111.24 um (6,055 um2) with a core of 53.352 x 110.16 um (408 rows), so that its cells fill 52% of the core after detailed placement (3,057 of 5,877 um2, run 020). The synthesized tile came out 6.4 um wider than planned, so the tile row from x = 44 um ends at 507.4 um and the die grew to 512 um. The taller tile row ends at y = 261.2 um, and the die grew to 320 um to keep the north band. The RTL is frozen, and no spare pipeline stage is built, because no routed path called for one. After freeze an RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Band
     - y (um)
     - Contents
   * - south
     - 0 to 20
     - read-port pins and capture registers, command queue, scheduler, read sequencer and select table at the center
   * - SRAM
     - 20 to 118
     - west block of the 8 macros 0 under tiles 0 to 3, east block of the 8 macros 1 under tiles 4 to 7
   * - spine
     - 118 to 150
     - staging bus and selects into the tiles' south edges
   * - tiles
     - 150 to 261
     - one row of eight tiles, 0 to 3 to the west and 4 to 7 to the east
   * - north
     - 261 to 320
     - round preparation in the west, converter and operand register in the east

In each SRAM block the pair columns 0 to 3 run from west to east, with bank p at the bottom of its column and bank p + 4 above it. Every macro pin is on the macro's west edge on M4, so columns 0 and 1 face each other across a shared pin channel (column 0 flipped MY), and so do columns 2 and 3. Between the lower banks' read-data and write-data pins each channel passes about 1,024 nets on M3 and M5, so it is about 35 um wide, and the write data can also run over the macros on M5 and M7. A block is four 33.25 um macros, two 35 um channels and a small gap between the backs of columns 1 and 2, about 208 um, and two macros of 46.8 um stacked fill 94 of the band's 98 um. Macros are placed R0 or MY only.

Because macro 0 holds the low 16 bits, the west SRAMs feed only tiles 0 to 3 and the east SRAMs only tiles 4 to 7. Each SRAM block is therefore placed under its own four tiles, and the staging bus never passes between the two quads. The read-data pins follow the same split. From west to east the south edge holds bits 0 to 15 of port 0's lower slice, port 0's upper slice, port 1's lower slice and port 1's upper slice, then the control and command pins at the center, then bits 16 to 31 in the same order. The operand pins lie on the north edge over the east half, and the west edge carries clocks, resets, ring and scan.

The tiles are 54.4 x 111.2 um, from 52% utilization of the placed tile, because the crossbar is wire-bound. They stand in one row with channels of 4 um (at most 12). The compute unit's droop and thermal monitor needs the square from (8, 175) to (38, 205) um kept free of cells, routing and straps on M1 to M7. It lies beside tile 0's west edge, and no pin on the west edge lies between y = 170 and 210 um. The tile row starts east of the keep-out and its strap detour, at x = 44 um. A second crossbar stage, if placement calls for one, fits inside each tile at about 56% utilization, so the row need not grow for it.

Power grid
----------

Supply enters from the bump array above the block. Bumps lie at a 50 um pitch, centered at (25 + 50i, 25 + 50j) um from the block's origin, VDD where i + j is even and VSS where it is odd, which gives 60 bumps (10 columns by 6 rows) on 512 x 320 um. Each bump lands on the M9 straps of its own net inside a 16 um square centered on it. The IR analysis is fed only at those points.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layers
     - Grid
   * - M1, M2
     - rails along every row, in the tiles and the top
   * - M5, M6
     - tile straps, with the tile's supply pins on M6; top straps over top logic, and M5 straps over the macros joined to their M4 supply stripes
   * - M7
     - top straps, joined to the tiles' M6 pins, which detour around the keep-out along tile 0's west edge
   * - M8, M9
     - power only, wide straps of both nets side by side, at least 30% of each layer for each net and most of all over the SRAM blocks, crossing the keep-out

The limit is 3% static drop on each rail at 1.25 times peak power. Static drop is linear in current, so at the peak workload's own power it is 2.4%. The drops of the levels add, and the budget is shared as 0.5% in the tile, fed at its M6 pins, and 1.9% in the top, from the bumps to its cells and to the tile and macro pins. Peak load is back-to-back fragments with random payloads, both read ports granted every cycle and all tiles switching. Each macro counts 6 mW at that load, where it is accessed every cycle. This figure comes from the abstract SRAM model, so power and drop are estimates. The SRAM blocks draw about 2.9 W/mm2 against about 1.4 W/mm2 for the block, so the top's drop is worst at a bump over them.

Size
----

The plan is about 204,000 cells: about 23,000 in each tile and 20,000 in the top. ``WINDOW`` stays at 64, the only value at which a fragment takes four cycles; a smaller window could not hold a whole group and would need a staging read across group boundaries that this design does not build. The first synthesis with ``WINDOW`` at 64 gave:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Estimate
     - Synthesized
     - Without synthesis buffers
   * - ``shf_tile``
     - 23,000
     - 30,817
     - 25,864
   * - ``dibbler_shf`` top (24 macros counted)
     - 20,000
     - 29,501
     - 27,018
   * - whole block
     - 204,000
     - 276,037
     - 233,930

The whole block is 15% above the plan without the buffers that synthesis adds for fanout, and 35% above with them. Each tile is within its limit of 46,000 cells and the top within its 40,000. In the tile, each of the 256 output bits is a 64:1 multiplexer of about 90 gates, and every staging bit fans out to 64 of them. In the top, the converter (about 11,400 cells) and the BIST's 2,048-bit compare (about 4,200) were not in the estimate.

Placed with the flow's repair buffers, hold buffers and clock tree, the block held 283,261 cells on the first outline (29,198 in each tile and 49,677 in the top, runs 017 and 018) and holds 293,573 on the outline at freeze (29,940 in each tile and 54,053 in the top, runs 020 and 021), 44% above the plan's 204,000. The planned size is therefore corrected to about 290,000 cells as placed, because ``WINDOW`` stays at 64. At 48 a fragment takes six cycles against the four that this specification states, so 48 is not built. A window of 48 would save about 6,000 cells in each tile, estimated from the crossbar's structure: each of the 256 output bits would be a 48:1 multiplexer of about 68 gates instead of 90 (about 5,600 cells), and 64 fewer staging flops with their fan-out buffers. That is about 48,000 cells over the eight tiles, which would leave the block at about 245,000 cells, still 20% above the plan.

The released layout of release 1.0 holds 302,780 standard cells in its final netlists (run 031): 30,049 in each tile and 62,388 in the top. The count includes the clock trees and the repair and hold buffers, and leaves out tap, fill and decap cells.
