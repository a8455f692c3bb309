Integration notes
=================

These notes are for the compute unit's integrator. The port behaviour is in the Dibbler-SHF interface, and the structure in the Dibbler-SHF specification. They describe the behaviour of release 1.1, whose top is a new layout with release 1.0's tile, and the section Changes in release 1.1 lists what differs at the ports. Release 1.1's top has not been signed off yet. Until it is, the timing, power and drop figures below are those of the sign-off in run 036 (commit 059040c), which ran on release 1.0's layout with these changes made as a functional ECO, and runs/036 compares them with release 1.0's (run 031). Expect release 1.1's own figures to differ from them.

Operand collector
-----------------

The collector must accept an operand register in every cycle in which ``opd_valid`` is high, because the block never holds one back. The block never has more operand registers outstanding than it holds credits.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - credits held by the block after a core reset
     - 16
   * - collector entries needed
     - 16
   * - credit loop with a collector that frees an entry in the cycle after it takes the operand register
     - 7 cycles
   * - longest time the collector can hold an operand register at full rate
     - 10 cycles

The collector must return one credit on ``opd_credit`` for each entry that it frees, and never more than 16 in all. Full rate (one BF16 operand register per cycle) needs each credit back within 16 cycles of its reservation, which leaves the collector 10 cycles. Each spare pipeline stage that the block spends takes one cycle from that, and none is built.

The collector's queue and credit return must be reset with ``rst_n`` and be empty when it rises, because the block then starts again with 16 credits. ``opd_credit`` is ignored while the core is in reset.

Register-file read ports
------------------------

The register file must return ``rfN_rvalid`` and the data exactly two cycles after each grant, and the grant must arrive within 400 ps of the clock edge. For group g of a command, port 0 reads register ``base + 2g`` and port 1 register ``base + 2g + 1``, so with an odd ``base`` port 0 reads odd register numbers. The ``rdata`` bits of each port reach the south edge in four 256-bit fields, so the register file's wiring should match this order from west to east:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Position on the south edge
     - Bits
   * - west quarter
     - bits 0 to 15 of each lane: ``rf0_rdata`` lanes 0 to 15, ``rf0_rdata`` lanes 16 to 31, ``rf1_rdata`` lanes 0 to 15, ``rf1_rdata`` lanes 16 to 31
   * - center
     - ``rf0_req``, ``rf0_addr``, ``rf0_gnt``, ``rf0_rvalid``, the same for port 1, and the ``cmd_`` port
   * - east quarter
     - bits 16 to 31 of each lane, in the same order

Clocks
------

Both clocks enter on the west edge, together with the resets, the ring and the scan ports. These pins lie on M4 between y = 20 and 165 um, and no pin lies between y = 170 and 210 um, beside the monitor keep-out.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode func
     - Mode shift
     - Clocks
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the core logic, the 16 SRAMs, the eight tiles, scan chains 0 to 16
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - the ring node, the format profiles, the mirrors of the BIST status and wait counters, scan chain 17

``ring_clk`` is asynchronous to ``clk``. Profile writes, BIST starts and counter clears cross to the core, and the status and counters return, under request and acknowledge handshakes through two-flop synchronizers. The block's constraints bound each crossing to one core period without a hold check. The handshake from the ring relies on the core answering a request within four ``clk`` cycles, well inside one ``ring_clk`` cycle, so ``clk`` must run several times faster than ``ring_clk`` in functional operation, as it does at 1.0 GHz against 100 MHz. Every figure in these notes in microseconds or in ``ring_clk`` cycles holds with ``clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 56 18

   * - Reset
     - Domain
     - What it resets
     - Minimum
   * - ``rst_n``
     - ``clk``
     - command queue, scheduler, staging state, output pipeline, credits (back to 16), wait counters and BIST status, and read data still due is ignored
     - 16 ``clk`` cycles
   * - ``ring_rst_n``
     - ``ring_clk``
     - format profiles (back to 0x0002) and the ring node, and the core drops ``cmd_ready`` from the fifth cycle in which ``ring_rst_n`` is low
     - 4 ``ring_clk`` cycles

Both resets are active low, and you can assert and release them at any time, in either order and at any phase of each other. The minimum lengths are those of the Dibbler-SHF interface, section Resets. Each reset passes a two-flop synchronizer of its own domain before it reaches any register, for assertion as well as release, because every register resets synchronously (ASAP7's scan flip-flops have no asynchronous reset). A domain therefore enters and leaves reset on one edge of its own clock, and that clock must run while the reset is held. ``ring_rst_n`` has a second synchronizer in the core domain, through which the core sees a ring reset. The block's constraints treat both pins as asynchronous and limit their delays. ``rst_n`` is bounded to 300 ps from the ``clk`` pin into the core's synchronizer, and ``ring_rst_n`` to one ring period into the ring reset synchronizer and to 400 ps into the core. The bounds leave out the clock's own delay, so they do not order a pin against ``clk``. That order comes from the layout. On release 1.1's signed-off top the clock's delay to the core's synchronizers is several times the pins' own, so the synchronizers take each pin after the ``clk`` edge at the pins, within the window that the Dibbler-SHF interface gives in section Resets (figures in Physical flow, section Constraints). The cycle figures of the interface's sections Resets and Ring registers hold at the pins as section Resets states.

While the core is in reset, ``cmd_ready``, ``rf0_req``, ``rf1_req`` and ``opd_valid`` are low. ``cmd_ready`` and both requests go low in the third cycle in which ``rst_n`` is low, the first whose commands and grants the core discards, and ``opd_valid`` in the fourth. Ring reads of the wait counters and ``BIST_STATUS`` return their reset values from 2 us after the reset began. While the ring is in reset, ``ring_out_valid`` is low and ring input is ignored. After either reset, ``cmd_ready`` stays low until the core holds all four format profiles again, which takes at most 2 us after release. The register file must not return read data for a request granted before a core reset once ``rst_n`` has risen again.

Ring and memory BIST
--------------------

The ring passes through the block from ``ring_in_valid`` and ``ring_in_data`` to ``ring_out_valid`` and ``ring_out_data``, on ``ring_clk`` with budgets of 4.5 ns in and out, and every packet leaves one ``ring_clk`` cycle after it arrives. A request whose ``hop`` field is 0 is for this block, which sends its response on in the request's place. The packet format and the other registers are given in the Dibbler-SHF interface, sections Ring and Ring registers.

The memory BIST is started and read through two ring registers:

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Address
     - Register
     - Access
     - Fields
   * - 0x04
     - ``BIST_CONTROL``
     - write
     - bit 0 set starts the BIST, reads 0
   * - 0x05
     - ``BIST_STATUS``
     - read only
     - bits 2 to 0: 0 idle, 1 waiting, 2 running, 3 passed, 4 failed (0 after reset)

The packets for a block at ``hop`` 0 are these (for a block further along the ring, set ``hop`` in bits 29 to 24 of the request):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Request
     - Response
   * - start, write 0x0001 to ``BIST_CONTROL``
     - 0x40040001
     - 0xC0040001
   * - read ``BIST_STATUS``
     - 0x00050000
     - 0x8005000s, with the status in s

After a start the status becomes waiting, and ``cmd_ready`` falls at most 1 us after the write's response. Commands taken before it falls complete normally, so the BIST waits until the register file has granted and returned their groups and the collector has returned enough credits for their operand registers to leave. Once the block is idle, the status becomes running and a March C- test runs on all 16 SRAM macros at once, in at most 2,000 core cycles. The status then becomes passed or failed, and ``cmd_ready`` rises again. The march overwrites the staging banks, which hold nothing that a command needs at that point.

Reads of ``BIST_STATUS`` lag the core by up to 2 us, so poll it until it reads 3 or 4. A start while the BIST is waiting or running is ignored, and a start after a result runs the test again. A core reset ends the BIST and returns the status to idle. After a ring reset alone, ``BIST_STATUS`` reads 0 until the next copy from the core, within 2 us.

A BIST start or counter clear is lost if either reset is asserted before the core takes it, including while it waits behind an earlier transfer, and also if it is written in the first 7 ``ring_clk`` cycles after ``rst_n`` rises. The Dibbler-SHF interface, section Ring registers, gives the cycles. After releasing a reset, wait until ``cmd_ready`` is high again before you write a start or a clear, and read ``BIST_STATUS`` to see that a start was taken.

Scan
----

Scan is full, with ASAP7's SDFH flip-flops, in 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. A chain never mixes clock domains. The chains are stitched by location in the flow (Physical flow, section Scan chains), and ``make scan-flush`` shifts a random stream through all 18 of them and through both chains of the tile (runs 020 and 021).

.. list-table::
   :header-rows: 1
   :widths: 16 14 52 18

   * - Chain
     - Clock
     - Elements from ``scan_in`` to ``scan_out``
     - Length
   * - 2t + k, 0 to 15
     - ``clk``
     - 252 or 253 top flops near tile t, a ``DLLx1`` lockup latch, then chain k of tile t (449 flops)
     - 701 to 702
   * - 16
     - ``clk``
     - core flops of the top only, the westernmost ones
     - 713 (706 in release 1.0)
   * - 17
     - ``ring_clk``
     - ``ring_clk`` flops only
     - 143 (141 in release 1.0)

The lockup latch in front of each tile chain hangs on the ungated core clock. It holds the last top flop's bit for half a cycle, so that the tile's flops, which are clocked later, do not take it early in shift. Every ``scan_out`` is gated by ``scan_mode`` and is held at 0 while ``scan_mode`` is 0.

To shift, set up the block as follows:

- Hold ``scan_mode`` and ``scan_en`` at 1 for the whole shift, and run both clocks at 100 MHz. In this mode every port has a budget of 4.5 ns in and out.
- Hold ``rst_n`` and ``ring_rst_n`` high for the whole shift. In ``scan_mode`` the reset synchronizers are bypassed, so a reset pin reaches its registers directly.
- Take each chain's order and polarity from the final netlist, as ``make scan-flush`` does. SDFH has only a QN output, so each flop inverts the bit that it passes on, and a chain with an odd number of flops delivers its stream inverted.

During shift every clock gate is open, because ``scan_en`` is the test enable of each one. The outputs driven from registers (``cmd_ready``, the read requests and addresses, the ``opd_`` outputs and the ``ring_out_`` outputs) change with the shift data, so the register file, the collector and the ring must not act on them. Every SRAM macro's ``ce_in`` and ``we_in`` are held inactive while ``scan_en`` is 1, so shift neither reads nor writes the staging banks and the macros do not switch at the shift rate. In capture (``scan_mode`` 1, ``scan_en`` 0) the enables follow the logic, so the macros take part in the capture cycle. Apply both resets before functional operation.

Monitor keep-out
----------------

The compute unit's droop and thermal monitor sits in the square from (8, 175) to (38, 205) um from the block's origin. The block holds no cell, wire or strap on M1 to M7 in it, because a placement blockage and routing obstructions on those layers cover it, and ``make check-floorplan-top`` checks that it stays free. The block's M8 and M9 supply straps cross the square. The top's M7 straps that would cross it are cut there, and an M7 pair in the channel between the square and tile 0 carries the supply past it.

Power
-----

The block takes its supply only from the bump array above it. The bumps lie at a 50 um pitch in 10 columns by 6 rows, centered at (25 + 50i, 25 + 50j) um from the block's origin, with i from 0 to 9 and j from 0 to 5. Each bump lands on the M9 straps of its own net inside a 16 um square pad centered on it.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Net
     - Bumps
     - Positions
   * - ``VDD``
     - 30
     - i + j even
   * - ``VSS``
     - 30
     - i + j odd

The tile's supply pins and the top's straps are these:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Level
     - Layer
     - Shapes of each net
   * - tile abstract
     - M6
     - 20 pins of 0.288 um across the tile's full width at a 5.4 um pitch, ``VSS`` from y = 3.696 um and ``VDD`` from y = 4.08 um of the tile's origin, with routing obstructions on M1 to M6 and none above
   * - top
     - M9
     - vertical straps of 2.0 um at a 6.0 um pitch, 1 um from those of the other net, ``VSS`` from x = 1.08 um and ``VDD`` from x = 4.08 um, where the bumps land
   * - top
     - M8
     - horizontal straps of 2.0 um at a 6.0 um pitch, ``VSS`` from y = 1.08 um and ``VDD`` from y = 4.08 um
   * - top
     - M7
     - vertical straps of 0.544 um at a 10.8 um pitch, which land on the tiles' M6 pins

The M8 and M9 straps carry only power and cross the SRAM blocks and the keep-out as everywhere else. The static drop from the bumps is 1.12% (7.8 mV) against the top's budget of 1.9% (run 021).

The bump-to-grid map gives, for each bump, its landings on M9 and the via arrays and straps below them down to M7, counted inside the pad. It is a generated view and is not kept in the repository. Write it from the top's database with:

.. code-block:: text

   openroad -python -exit scripts/bump_map.py -- \
     build/flow/top/results/asap7/dibbler_shf/base/2_floorplan.odb \
     --csv build/views/bump_map.csv --toml build/views/bump_sources.toml \
     --stack build/views/bump_stack.csv

``bump_map.csv`` holds the landings and ``bump_stack.csv`` the vias and straps below them (Physical flow, section Bump map). The script fails if a bump lands on no strap or a landing has no via below it. On the top's floorplan it gives these counts for each bump:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - For each bump
     - ``VDD``
     - ``VSS``
   * - M9 straps landed
     - 3
     - 3
   * - V8 arrays, cuts inside the pad
     - 9, 1,848 to 2,754
     - 6 to 9, 1,258 to 2,754
   * - M8 straps reached
     - 3
     - 2 to 3
   * - V7 arrays, cuts inside the pad
     - 3 to 9, 448 to 1,386
     - 2 to 9, 364 to 1,638
   * - M7 straps reached
     - 1 to 3
     - 1 to 3

A whole V8 array holds 306 cuts (17 by 18) and a whole V7 array 182 (26 by 7). An array at the pad's edge counts only its cuts inside the pad, and one with no cut inside is not counted. The outer M9 straps can lie only partly under a pad, by as little as 0.08 um of their 2 um width.

Timing at peak load
-------------------

Each level is timed by sign-off in both modes at the slow (SS, 0.63 V, 100 C), typical and fast (FF) corners, on extracted wires with 5% OCV and the specification's clock uncertainty (30 ps setup, 8 ps hold). The top is timed with the tile's timing views, so its slack leaves out paths inside the tiles, and flat timing across both levels (``make checks``) covers those. The table is written by ``scripts/timing_table.py`` from the tile's sign-off of release run 031 (commit a92e03f, with ``--release``) and the top's sign-off of the patched layout in run 036 (commit 059040c). Release 1.0's figures for the top are in runs/031 and in the comparison of runs/036. In shift the clock period is 10 ns, so setup has several nanoseconds to spare.

.. list-table::
   :header-rows: 1
   :widths: 9 8 8 15 60

   * - Level
     - Mode
     - Corner
     - Setup, hold
     - Worst setup path; worst hold path
   * - tile
     - func
     - SS
     - +101.3, +12.1 ps
     - ``element_q[51][0]`` to ``output_q[0][92]/D``; ``stage_select[342]`` to ``select_q[1][150]/D``
   * - tile
     - func
     - TT
     - +283.3, +12.3 ps
     - ``xbar_valid`` to ``xbar_valid``; ``output_q[1][127]`` to ``select_q[1][164]/SI``
   * - tile
     - func
     - FF
     - +324.2, +5.1 ps
     - ``stage_data[172]`` to ``element_q[43][0]/D``; ``output_q[1][127]`` to ``select_q[1][164]/SI``
   * - tile
     - shift
     - SS
     - +5186.4, +12.1 ps
     - ``xbar_valid`` to ``xbar_valid``; ``stage_select[342]`` to ``select_q[1][150]/D``
   * - tile
     - shift
     - TT
     - +5274.6, +12.3 ps
     - ``stage_valid`` to ``u_input_gate.u_icg/ENA``; ``output_q[1][127]`` to ``select_q[1][164]/SI``
   * - tile
     - shift
     - FF
     - +5315.0, +5.1 ps
     - ``stage_valid`` to ``u_input_gate.u_icg/ENA``; ``output_q[1][127]`` to ``select_q[1][164]/SI``
   * - top
     - func
     - SS
     - +49.5, +19.2 ps
     - ``cmd_data[5]`` to ``u_cmd_queue.g_entry[5].entry_q[5]/D``; ``u_convert.high_q[180]`` to ``u_operand_out.lower_q[246]/SI``
   * - top
     - func
     - TT
     - +156.5, +18.9 ps
     - ``opd_credit`` to ``credit_return_q/D``; ``u_convert.high_q[180]`` to ``u_operand_out.lower_q[246]/SI``
   * - top
     - func
     - FF
     - +199.1, +7.1 ps
     - ``opd_credit`` to ``credit_return_q/D``; ``g_tile[7].u_select_stage/u_table.select[371]`` to ``g_tile[7].u_tile/stage_select[6]``
   * - top
     - shift
     - SS
     - +4626.6, +19.2 ps
     - ``u_operand_out.upper_q[104]`` to ``scan_lockup_10/D``; ``u_convert.high_q[180]`` to ``u_operand_out.lower_q[246]/SI``
   * - top
     - shift
     - TT
     - +4687.6, +18.9 ps
     - ``u_operand_out.upper_q[104]`` to ``scan_lockup_10/D``; ``u_convert.high_q[180]`` to ``u_operand_out.lower_q[246]/SI``
   * - top
     - shift
     - FF
     - +4724.9, +7.1 ps
     - ``u_operand_out.lower_q[315]`` to ``scan_lockup_8/D``; ``g_tile[7].u_select_stage/u_table.select[371]`` to ``g_tile[7].u_tile/stage_select[6]``

The top's worst setup path at SS is a port path: ``cmd_data[5]``, with its 500 ps budget, into the command queue at +49.5 ps. Its worst hold path at FF runs from tile 7's select stage into the tile's select inputs, at +7.1 ps, which is thin because tile 7's clock pin has a delay stage in front of it. Release 1.0 read +7.8 ps there; the ECO's detailed routing rerouted a clock net of tile 7's select stage and made its launch clock 0.7 ps earlier (runs/034). Flat timing on both levels' final netlists and extracted wires reads each interface's worst port path through the tiles' own cells. Every interface meets its budget in func mode (run 036):

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 22 22 22

   * - Interface
     - Direction
     - Budget
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``rf0_``
     - in
     - 400 ps
     - +63.5 ps (``rf0_rvalid``)
     - +82.2 ps (``rf0_gnt``)
     - +34.7 ps (``rf0_rdata[647]``)
   * - ``rf0_``
     - out
     - 400 ps
     - +433.4 ps (``rf0_addr[6]``)
     - +70.6 ps (``rf0_req``)
     - +26.0 ps (``rf0_req``)
   * - ``rf1_``
     - in
     - 400 ps
     - +25.7 ps (``rf1_rdata[724]``)
     - +117.7 ps (``rf1_gnt``)
     - +41.7 ps (``rf1_rdata[465]``)
   * - ``rf1_``
     - out
     - 400 ps
     - +436.5 ps (``rf1_addr[5]``)
     - +74.5 ps (``rf1_req``)
     - +26.4 ps (``rf1_req``)
   * - ``cmd_``
     - in
     - 500 ps
     - +23.3 ps (``cmd_data[5]``)
     - +59.8 ps (``cmd_data[10]``)
     - +22.6 ps (``cmd_data[10]``)
   * - ``cmd_``
     - out
     - 500 ps
     - +280.5 ps (``cmd_ready``)
     - +160.4 ps (``cmd_ready``)
     - +74.9 ps (``cmd_ready``)
   * - ``opd_``
     - in
     - 550 ps
     - +61.4 ps (``opd_credit``)
     - +143.3 ps (``opd_credit``)
     - +79.3 ps (``opd_credit``)
   * - ``opd_``
     - out
     - 550 ps
     - +140.1 ps (``opd_tag[2]``)
     - +82.2 ps (``opd_data[266]``)
     - +45.9 ps (``opd_data[393]``)
   * - ``ring_``
     - in
     - 4.5 ns
     - +4825.8 ps (``ring_in_data[31]``)
     - +60.9 ps (``ring_in_data[31]``)
     - +19.7 ps (``ring_in_data[19]``)
   * - ``ring_``
     - out
     - 4.5 ns
     - +5281.0 ps (``ring_out_data[14]``)
     - +83.8 ps (``ring_out_data[21]``)
     - +38.4 ps (``ring_out_data[20]``)

The same flat timing gives setup +23.3 ps at SS, hold +19.2 ps at SS and +3.3 ps at FF over every path, the last inside tile 7 on a scan path, as in release 1.0. Flat timing reads the top's input paths lower than sign-off does (``rf1_rdata[724]`` at +25.7 ps, where sign-off reads +51.5 ps), and its output paths higher. The port budgets count from the register nearest the mean clock arrival of the registers on ``clk`` (the SDC's ``at_mean_arrival``). Sign-off's run on the top sees only the top's own registers, and flat timing sees the tiles' registers too, which are clocked later through the tiles' trees. On run 030's files, ``make check-flat-timing`` (commit dc2d2ee, which prints these means) put the mean at SS at 599.8 ps over the top's 4,782 registers and 637.3 ps over the tiles' 7,184, so 622.3 ps over all of them: flat timing counts the ports' budgets from a point 22.5 ps later than sign-off does. At FF the two means lie 2.1 ps apart. The per-interface table above is therefore about 22.5 ps pessimistic on inputs and as much optimistic on outputs at SS against sign-off's reference; every output budget keeps over 140 ps of setup and 26 ps of hold at FF. The top's port registers lie within 37.6 ps of their mean at SS, and the tile copies' port registers within 40.3 ps of the mean of all copies, against 50 ps. Tile 7, at the east end of the row, has a delay stage in front of its clock pin, put there by the top's cell ECO, so that it is clocked with the other tiles.

Power and static drop at peak load
----------------------------------

The peak load is the testbench's workload (``test=workload``, 5,344 ns): back-to-back fragments with random payloads, both read ports granted every cycle and every tile switching. Its read data toggle 0.50 times a cycle on average, its operand data 0.16 times and its command data 0.37 times. Sign-off computes power at the typical corner (0.7 V) from that activity and feeds the drop analysis only at the bumps (top) or at the tile's M6 supply pins (tile). Every figure that counts the SRAMs rests on their abstract model, which gives 2.83 mW a macro at one access per cycle. The specification's 6 mW a macro is made up with 3.17 mW in the sign-off configuration, so power and drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Power
     - Source
   * - 16 SRAMs
     - 96.5 mW
     - 6 mW each at one access per cycle, of which 2.83 mW from Liberty
   * - 8 tiles
     - 42.8 mW
     - 5.35 mW each, from the tile's own sign-off on the same workload (run 022)
   * - top clock tree and clock gates
     - 3.9 mW
     - clock buffers, clock gates and the SRAM and tile clock buffers of the top
   * - other top logic
     - 22.0 mW
     - every other top cell, the hold buffers of the clock tree's and the global route's repair among them
   * - block
     - 165.2 mW
     - sign-off's total, 165.19 mW (run 036; release 1.0 165.34 mW)

Static drop adds across the levels, because the tile is fed at its M6 pins, which sit on the top's grid. The specification's limit is 3% at 1.25 times peak power, which is 2.4% at the workload's own power. Static drop is linear in current, so the figures at 1.25 times follow from those at the workload:

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Level and rail
     - Budget at the workload
     - At the workload
     - At 1.25 times
     - Worst place
   * - tile, VDD
     - 0.5%
     - 0.13% (0.89 mV)
     - 0.16%
     - ``delaybuf_1_clk`` at (27.54, 1.35) um of the tile, beside its clock pin
   * - tile, VSS
     - 0.5%
     - 0.14% (0.98 mV)
     - 0.17%
     - ``clkbuf_regs_0_clk`` at (27.54, 4.86) um of the tile
   * - top, VDD
     - 1.9%
     - 0.92% (6.46 mV)
     - 1.15%
     - ``clkbuf_leaf_31_u_rf_capture.port1_clk`` at (490.0, 4.1) um, at the south edge by the east corner
   * - top, VSS
     - 1.9%
     - 0.77% (5.41 mV)
     - 0.97%
     - ``clkbuf_1_0_1_clk_regs`` at (159.6, 68.6) um, in the west SRAM block
   * - both levels, worst rail
     - 2.4%
     - 1.06% (VDD)
     - 1.33%, against the limit of 3%
     -

The tile's figures are from run 022, repeated in runs 026 to 031. The top's are from the ECO's sign-off in run 036 (165.19 mW, 0.92% and 6.46 mV on VDD, 0.77% and 5.41 mV on VSS); release 1.0's runs 030 and 031 read 165.34 mW, 0.93% and 0.77%. The power by group above is written by ``scripts/power_groups.py`` from run 036's sign-off, with each macro's Liberty power and the 3.17 mW that the sign-off configuration adds to it, and the tile's power from its own sign-off. The clock group is found by instance name (the tree's buffers, dummy loads and delay buffers, the SRAM and tile clock buffers and the ECO's clock buffers) and by the ICG cells. The top's drop map, drawn from release 1.0's sign-off in run 030 and not drawn again for the ECO (``make drop-map``, VDD left and VSS right, blue for no drop and red for the worst) shows the SRAM blocks and the south band below them as the hot areas, with the north band of the converter next. The tiles are blank in it, because their own drop is analysed in the tile and added above.

.. image:: ../runs/top_drop.png
   :width: 100%

Hand-off views
--------------

Each level is handed over as a set of views written from its final database, the ``6_final`` of its ``eco`` flow variant. Run ``make handoff`` to write and check both levels, or ``make handoff-tile`` and ``make handoff-top`` for one level. The views go to ``build/handoff/shf_tile`` and ``build/handoff/dibbler_shf``, and the logs of their OpenROAD runs to ``build/handoff/work``. Every run goes through ORFS on three threads, so the platform's settings apply.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 26 30 8

   * - View
     - Level
     - Corner or mode
     - File under ``build/handoff``
     - How integration reads it
     - Run
   * - layout
     - tile
     - none
     - ``shf_tile/shf_tile.gds``
     - merged into the top's GDS as the cell ``shf_tile``
     - run 031
   * - abstract
     - tile
     - none
     - ``shf_tile/shf_tile.lef``
     - ``read_lef`` after the technology LEF, as a block for placement and routing
     - run 031
   * - timing model
     - tile
     - slow, typical, fast
     - ``shf_tile/shf_tile_<corner>.lib``
     - ``read_liberty`` beside the standard cells of the same corner
     - run 031
   * - timing netlist
     - tile
     - none
     - ``shf_tile/shf_tile.v``
     - ``read_verilog`` and ``link_design shf_tile``, for flat timing with the SPEF
     - run 031
   * - physical netlist
     - tile
     - none
     - ``shf_tile/shf_tile_physical.v``
     - netlist for LVS and supply checks, read with the cell LEFs
     - run 031
   * - parasitics
     - tile
     - slow, typical, fast
     - ``shf_tile/shf_tile_<corner>.spef``
     - ``read_spef -corner`` after the timing netlist is linked
     - run 031
   * - constraints
     - tile
     - func, shift
     - ``shf_tile/shf_tile_<mode>.sdc``
     - ``read_sdc`` after the SPEF, for the tile's own timing in that mode
     - run 031
   * - layout
     - top
     - none
     - ``dibbler_shf/dibbler_shf.gds``
     - merged into the compute unit's GDS as the cell ``dibbler_shf``
     - run 031
   * - abstract
     - top
     - none
     - ``dibbler_shf/dibbler_shf.lef``
     - ``read_lef`` after the technology LEF, as a block for placement and routing
     - run 031
   * - timing model
     - top
     - slow, typical, fast
     - ``dibbler_shf/dibbler_shf_<corner>.lib``
     - ``read_liberty`` beside the standard cells of the same corner
     - run 031
   * - timing netlist
     - top
     - none
     - ``dibbler_shf/dibbler_shf.v``
     - ``read_verilog`` and ``link_design dibbler_shf``, with the SRAM view and the tile's timing model
     - run 031
   * - physical netlist
     - top
     - none
     - ``dibbler_shf/dibbler_shf_physical.v``
     - netlist for LVS and supply checks, read with the cell, SRAM and tile LEFs
     - run 031
   * - parasitics
     - top
     - slow, typical, fast
     - ``dibbler_shf/dibbler_shf_<corner>.spef``
     - ``read_spef -corner`` after the timing netlist is linked
     - run 031
   * - constraints
     - top
     - func, shift
     - ``dibbler_shf/dibbler_shf_<mode>.sdc``
     - ``read_sdc`` after the SPEF, for the block's own timing in that mode
     - run 031

The views of both levels were written and read back by release run 031 (``make release`` at commit a92e03f, from an empty build folder), from final databases that sign off with ``--release``. They equal the views of run 026 (tile) and run 030 (top) byte for byte, apart from the date line of each SPEF file and the time stamps in the GDS files, whose geometry KLayout compares equal. Every view read back. Both databases sign off. The top's grid has no supply pins of its own, so the session that writes its abstract and physical netlist gives it a ``VDD`` and a ``VSS`` port on its M9 straps, where the bumps land. Its GDS carries no text label for them.

The corners are those of the ASAP7 libraries: slow is SS, typical is TT and fast is FF, each with the LVT, RVT and SLVT cells. The top's views of every corner also read the SRAM's only (typical) view, which its SDC derates, and the tile's timing model of that corner from ``build/views``.

The two netlists differ only in the physical cells. ``<design>.v`` leaves out fill, tap and decap cells and has no supply ports, as ORFS writes ``6_final.v``. ``<design>_physical.v`` holds every cell and the ``VDD`` and ``VSS`` connections.

The SPEF files are written by ``extract_parasitics`` in one OpenROAD run per corner. ASAP7 has a single extraction rule set in this flow (model 0 of ``RCX_RULES``), so the three corners share it and their SPEF files hold the same values. Only the cell libraries differ between corners.

The timing models are written by ``write_timing_model`` in one OpenROAD run per corner, on the extracted wires and with the clock tree propagated, in the same way as the tile's views in ``build/views``. The SDC is read in the flow's own mode, so the arcs of both the functional and the scan ports are kept, and without input drivers, because a driver would be added to every input arc. The top's SDC sets its drivers in any case, so its run ignores ``set_driving_cell`` while it reads the SDC.

The SDC files are written by ``write_sdc`` after the project's SDC is read with ``SIGNOFF_MODE`` set to the mode, the clock tree built and the wires of all three corners read. Each port budget therefore refers to a fixed register clock pin (``-reference_pin``), the one nearest the mean clock arrival, and the clocks are propagated. The files need neither the mode variable nor the sign-off tools, and their times are in ps.

Checking the views
~~~~~~~~~~~~~~~~~~

Once the views are written, each one is read back by a fresh OpenROAD run (KLayout for the GDS), and the target fails if any check fails or cannot run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Check
   * - GDS
     - KLayout reads the file, the design is its only top cell, and every cell below it has shapes (the SRAM model of the top has none)
   * - LEF and physical netlist
     - the physical netlist links against the cell LEFs and holds fill, tap or decap cells, and the abstract's macro has supply pins, a shape on each pin and exactly the netlist's ports as signal pins
   * - Liberty
     - each corner's file reads and holds the design as a cell with the abstract's signal pins
   * - timing netlist, SPEF and SDC
     - for each mode, the netlist, the three SPEF files and the SDC are read with no warning or error, ``report_parasitic_annotation`` finds wires for every driver that has a load in each SPEF file on its own, and ``report_checks`` prints a setup and a hold path at each corner

To read back a set of views in another folder, run ``make handoff-check-tile HANDOFF_TILE_DIR=<folder>`` (or ``handoff-check-top`` with ``HANDOFF_TOP_DIR``). ``make test-handoff`` does this on copies of the tile's views after ``make handoff-tile``. It passes only when the intact copy passes and each of three damaged copies fails in its own check: one with the LEF cut in half, one with the slow Liberty file cut in half, and one whose fast SPEF lacks its first net.

Drivers of nets without loads have no wires to extract and are left out of the annotation count. In the tile these are the dummy loads of the clock tree, two unused tie cells, the buffers of the ``scan_in`` and ``scan_out`` ports that the chain stitch leaves without loads, and ``scan_mode``, which drives nothing.

Changes in release 1.1
----------------------

Release 1.1 changes four behaviours that release 1.0 did not give as the Dibbler-SHF interface states them, and bounds both reset pins more tightly. Its top is a new layout (Physical flow, section Releases), and the tile is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Case
     - Release 1.0
     - Release 1.1
   * - Ring read of a wait counter or ``BIST_STATUS`` during a long core reset
     - returns the value from before the reset for the whole reset and in the first reads after it
     - returns the reset values from 2 us after the reset began, and never a value from before the reset once the reset has lasted 2 us
   * - BIST start or counter clear written during a core reset, or in transfer when ``ring_rst_n`` falls
     - can be carried out after the reset
     - lost, with the cycles of the interface's section Ring registers
   * - SRAM enables in scan shift
     - follow the shift data, so shift writes the staging banks and switches all 16 macros
     - held inactive while ``scan_en`` is 1
   * - ``cmd_ready``, ``rf0_req`` and ``rf1_req`` in the third cycle in which ``rst_n`` is low
     - show the running block's values, so a command or grant in that cycle is accepted and then lost
     - low
   * - Delay from ``ring_rst_n`` to the core's synchronizer
     - bounded to 10 ns, which could shift the ring reset's cycle figures by up to ten cycles
     - bounded to 400 ps, and sampled after the ``clk`` edge at the pins within the window of the Dibbler-SHF interface, section Resets
   * - Delay from ``rst_n`` to the core's synchronizer
     - bounded to one core period from the mean clock arrival, which could shift the core reset's cycle figures by one cycle
     - bounded to 300 ps from the ``clk`` pin, and sampled after the ``clk`` edge at the pins within the window of the Dibbler-SHF interface, section Resets

Release 1.1 has ten scan flops more than release 1.0 and one fewer, so chains 16 and 17 change length, and the top's chains are stitched again by location on the new placement. Take the order and polarity of every top chain from release 1.1's final netlist. No port, pin or outline changes, and the tile's views are release 1.0's.
