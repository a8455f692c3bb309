016 Top SRAM clocks and pin alignment
=====================================

Run 014 stopped in detailed routing beside two SRAM columns. This run looked at the top's clock tree database for the cause of its 31,724 hold buffers, changed how the SRAMs are clocked, and tried detailed routing again on copies of the top (``build/flow/topx``) while the tile was rebuilt. The copies used the tile views of run 015.

SRAM clocks
-----------

The hold repair after the tree started from the SRAMs' write data:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -246.800 | -351142.062 | g_bank[3].u_bank.u_sram_1.u_macro/wd_in[43]

With one corner loaded at a time, the SRAM's clock pin was at 485 to 548 ps at FF and its launching register (``u_rf_capture.port1_data[603]``) at 357 to 408 ps, so the SRAM was clocked about 130 ps late, and 240 ps late at SS (852 against 611 ps). Eight SRAMs hung on one leaf net (``clknet_4_14__leaf_clk_regs``), whose wire then ran across the east block. The SRAM needs 50 ps of hold, so every write-data and mask pin took a chain of ``BUFx2``: 3,060 chains ended at SRAM pins.

``flow/dibbler_shf/sram_clock.tcl`` now taps each SRAM's buffer onto the ungated register tree where the arrival clocks the SRAM 80 ps ahead of the registers that launch its inputs, and repeats the choice from fresh arrivals up to three times. The SRAM's outputs give the time back, because their clock-to-output is 218 ps.

.. code-block:: text

   sram_clock: pass 1 moved 16 SRAM clock taps
   sram_clock: pass 2 moved 13 SRAM clock taps
   sram_clock: pass 3 moved 4 SRAM clock taps
   sram_clock: g_bank\[2\].u_bank.u_sram_1.u_macro launch 595.3 ps (296 registers), SRAM 539.2 ps, 56.1 ps ahead, tap delaynet_2_clk
   sram_clock: g_bank\[7\].u_bank.u_sram_0.u_macro launch 588.4 ps (296 registers), SRAM 490.2 ps, 98.2 ps ahead, tap clknet_0_clk_regs

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (nearest leaf)
     - This run (taps by arrival)
   * - SRAMs ahead of their registers, SS
     - -240 to -80 ps (behind)
     - 56 to 98 ps
   * - worst hold before repair
     - -246.8 ps, SRAM write data
     - -112.4 ps, ``cmd_data`` into the command queue
   * - endpoints failing hold before repair
     - 7,047
     - 3,148
   * - hold buffers
     - 31,724
     - 9,820 (0 at SRAM pins, 2,119 at D, 652 at SI, 4,456 inside logic cones)
   * - global route
     - 0 overflow, 15.71%, 1,335,004 um
     - 0 overflow, 14.55%, 1,212,531 um

The hold misses left are the ports, whose minimum delay is 0 ns against the mean register arrival, and scan paths between flops on different clock gates.

Detailed routing
----------------

With the new taps, detailed routing still stopped in its first iteration, now along the east pin edge of ``g_bank[2].u_sram_0`` and ``g_bank[6].u_sram_0``:

.. code-block:: text

   Failed to find a path between pin g_bank\[2\].u_bank.u_sram_0.u_macro/rd_out[248] and source aps:
   ( 618 370 5 ) (Idx) / ( 195510 31952 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[2\].u_bank.read_low\[248\] in worker of routeBox ( 191520 31920 ) ( 195510 35910 ).

The 4 um strip beside that edge was 26% full, and the strip beside ``g_bank[2].u_sram_1``, which routed, 26% too. A second copy with no cell within 3 um of any SRAM pin edge stopped at the same 11 route boxes, so crowding is not the cause.

The SRAMs stood on the 0.054 um grid at y = 19.98 um. Their M4 pins are 24 nm high, and the top's M4 tracks (0.012 um plus multiples of 0.048) ran along the pins' lower edge, 12 nm off their centers, at every SRAM. The x offset of the M5 tracks across the pins differed by column. ``flow/dibbler_shf/floorplan.py`` now places the SRAMs on the tiles' 0.432 um grid, which centers every pin on an M4 track and puts an M5 track 12 to 14 nm inside every pin. The third copy, with the 16 SRAMs moved onto that grid by at most 0.2 um, passed the point where the first two stopped:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 1063 violations.
       Completing 30% with 4186 violations.

The flow keeps both changes: the grid, and rows cut 3 um beside every pin edge (``flow/dibbler_shf/floorplan.tcl``). The copies' own results are not sign-off figures: they used the old tile views, and in the third the SRAMs' power vias stayed where the grid had put them.
