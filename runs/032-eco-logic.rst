032 Release 1.1: the RTL patch, the patched bench and the netlist change
=======================================================================

Release 1.0 departs from the interface page in three places: ring reads during a core reset return counts from before it, a BIST start or counter clear caught by a reset can be carried out after it, and the SRAM enables follow the chain data in scan shift. The change is made as an ECO. ``eco/rtl.patch`` changes ``shf_config.sv``, ``shf_sram.sv``, ``shf_bank.sv`` and ``dibbler_shf.sv`` in a copy of the sources (``make eco-source``), ``eco/bench.patch`` adds the reset cases to the bench, and ``eco/scan.patch`` adds the SRAM check to the scan flush. This record covers the patches and the netlist change on the placed top. The layout run on release 1.0's final database is in record 033.

Bench
-----

The bench holds twelve runs, the most that sign-off takes, so the new cases went into ``core_reset`` and ``ring_reset``, which keep every check that they made before. On release 1.0's RTL (a scratch design file naming ``rtl/`` with the patched bench) ``core_reset`` failed 29 checks and ``ring_reset`` 4, for example:

.. code-block:: text

   BENCH FAIL cycle 12896: BIST_STATUS after the long reset reads 0x0003, expected 0x0000
   BENCH FAIL cycle 22080: core_reset start sweep: rst_n asserted in cycle a - 25 (a = 19162), cmd_ready low in cycle a + 4, back 794 cycles after the release, BIST_STATUS 3, so a march ran after the release, where the start must be lost or ended by the reset
   BENCH FAIL cycle 478848: core_reset snapshot sweep step 0: 298 of 298 reads from 2 us into the reset not at the reset value, first COMMAND_WAIT read 2004 ns into the 5000 ns core reset returned 0x002d, expected 0x0000 from 2 us on (0x002d before the reset)
   BENCH FAIL cycle 112569: ring_reset start sweep: ring_rst_n asserted in cycle a + 1 (a = 109651), cmd_ready low in cycle a + 4, back 742 cycles after the release, BIST_STATUS 3, so the start was carried out, but ring_rst_n was low at the end of cycle a + 1, so it must be lost
   BENCH FAIL cycle 320827: ring_reset clear sweep behind a profile write: ring_rst_n asserted in cycle a + 1 (a = 318734), GRANT_WAIT reads 48 with 407 cycles counted since the core reset and 46 to 48 from cycle a + 2 to a + 4 on, so the clear was carried out, but ring_rst_n was low at the end of cycle a + 1, so it must be lost

The snapshot sweep holds a 5 us core reset, moves its start over one status-snapshot loop (6 ring cycles) in 64 clk steps, and reads all five status registers every ring cycle before, during and for 40 ring cycles after it. On release 1.0 every step failed, and steps 19 to 27 returned values from before the reset in 9 to 10 reads after the release.

The first version of the RTL patch dropped a start or clear only when the ring side saw a core reset. The patched bench then still failed ``core_reset``: a 16-cycle reset let a start through in 9 of 36 steps, and 15 of 86 behind a profile write, because the ring side sees a core reset up to four ``ring_clk`` cycles late, launched the transfer meanwhile, and the core, already out of reset, took it. The core now arms for transfers only after 63 cycles out of reset, and the page gives the window after release in which a write can still be lost (review case 22). With that, all twelve runs pass on the patched copy (16 of 16 items, ``signoff run signoff/dibbler_shf_eco.toml --only design,bench``). Starts written after a core reset were lost in ring cycles 1 to 5 (2,500-cycle reset) and 1 to 2 (16 cycles) and carried out from then on, inside the page's 7.

The two checks added last, starts written just after a core reset and status reads after a ring reset alone, pass on release 1.0 too, since it carries out every late start and resets its mirror. Each was seen to fail on a scratch copy of the patched RTL: a release window of 127 cycles (``0 of 3 starts written from ring cycle 8 on were carried out, expected all``) and a mirror without its ring reset (``the read in the first ring cycle out of reset returned 0x0003, expected 0x0000 before any copy``). The ``copy within 2 us`` part of the ring-reset check and the ``neither outcome`` part of the release sweep have not been seen to fail.

Mutants and coverage
--------------------

On the patched copy the bench caught 30 of 30 mutants over all modules, with one more proved equivalent by sign-off (``shf_select_table.sv``, ``group[1]`` stuck at 0 in the layout table's case) and one set aside by its rule (``shf_read_seq.sv``, ``rst_n`` stuck at 1 in the reset of ``valid4_q``), and 18 of 20 in control logic. Coverage is 439 of 439 lines and 163 of 163 branches. The two survivors are the draw's two of record 019, now named by site:

- ``shf_config.sv``, ``mirror_enable``, with ``status_acknowledge_sync`` held at 1. The mirror then loads once the request has been stable for two ring cycles, without waiting for the acknowledge. In the patched RTL the core answers every snapshot request in under four clk cycles, in reset too, so at the page's clocks the acknowledge is always back when the mirror loads. A late answer would copy the previous snapshot, which the page's 2 us bound allows. The case 1 sweep therefore cannot catch it, although it caught the same mutant's effect on release 1.0 (where the mutant read the reset values and the RTL did not).
- ``shf_config.sv``, ``copy_enable = !rst_n || command_accept``, with ``!rst_n`` held at 1. The core's copy registers then follow the ring's transfer registers in every cycle instead of only at an accept, so a profile takes effect up to three cycles early. The page lets a command taken within 1 us of the write's response use either value, and a start or clear acts only three cycles after an accept, when the copy is the same either way.

No output port changed in any of the twelve runs with either mutant built into the RTL by hand (a scratch bench hashed every output at each falling edge of both clocks), but both change port behaviour in cases that the page allows, so neither is called equivalent.

Scan flush
----------

The patched scan flush finds every ``fakeram7_64x256`` in the netlist and fails when a ``ce_in`` or ``we_in`` is 1 or unknown in any shift cycle. On release 1.0's placed top (``make scan-netlist-top`` from ``3_place.odb``, with the tile's final netlist) every chain flushed and all 32 enables failed:

.. code-block:: text

   FAIL sram: g_bank[0].u_bank.u_sram_0.u_macro ce_in is 1 or unknown in 633 of 1476 shift cycles (0 unknown), first at cycle 143
   FAIL sram: g_bank[7].u_bank.u_sram_1.u_macro we_in is 1 or unknown in 234 of 1476 shift cycles (0 unknown), first at cycle 0
   sram: FAIL, 16 of 16 macros not held in shift, ce_in on 16 and we_in on 16
   scan_flush: 18 passed, 0 failed

Sign-off's ``equiv`` and ``rtl`` compare with ``scan_en`` held at 0, and the RTL has no chains, so neither sees this change. ``make test-eco-scan-flush`` runs the patched check on release 1.0's final top and passes only if it fails on all 16 macros.

Netlist change on the placed top
--------------------------------

No tool computes a functional patch, so ``flow/dibbler_shf/eco_logic.tcl`` makes the change by hand, one step for each change of the RTL patch, and ``equiv`` proves it. Run on release 1.0's placed top (``3_place.odb``), it added 104 cells and removed 6:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Cells
   * - ring side's synchronizer of the core reset, and the gate on the pending start and four clears
     - 2 flops, 2 inverters, 5 AND2, 2 delay cells
   * - copies of the two reset synchronizers' scan-mode bypass
     - 1 inverter for ``scan_mode``, 2 inverters, 2 AO22
   * - commit pipeline after ``command_accepted_q``
     - 2 flops, 3 inverters, 2 AND3, 1 NAND2, 2 delay cells
   * - release counter and the gate on ``command_armed_q``
     - 6 flops, 7 inverters, 11 AND2, 6 XOR2, 6 AND2 with the reset, 6 delay cells
   * - status handshake without the armed flag
     - 1 inverter, 1 AND2, and ``status_armed_q`` with 5 gates of its next state and of the old capture removed
   * - SRAM enables held in shift
     - 2 inverters, 32 SLVT AND2

Against the resynthesized patched RTL (``make eco-synth``, whose registers differ from release 1.0's synthesis by the 10 added and the one removed, apart from the suffix of ``status_acknowledge_q``, which lost its reset, and the generated name of one register), the edited netlist passed ``equiv`` (6 of 6), ``rtl``, ``structure`` and ``crossings`` with the new synchronizer listed, and ``gatesim`` with the patched bench (24 of 24, 583 s on three jobs). The unedited placed top failed ``equiv`` on the four new and the one removed register of the first patch. The patched scan flush passed on the edited netlist: every chain flushed (chain 16 has 713 flops, 706 before, and chain 17 143, 141 before) and all 16 macros were held.

Placement
---------

``flow/dibbler_shf/eco_patch.tcl`` places each new cell at the mean of the pins on its small nets and legalizes it with every other cell locked. On the top's clock-tree database (``4_cts.odb``, estimated wires) it placed 104 cells and moved none of release 1.0's. The first version placed each cell at the mean of its neighbours' instance centres, which put the SRAM enable gates far from the macros' west-edge pins: the slowest ``ce_in`` then read -168.0 ps of setup at SS, against -10.6 ps before the ECO. Counting a macro's pin where it lies, and only nets of up to 8 pins, with SLVT AND gates, it read +6.0 ps. A new flop's scan input straight from its neighbour read +13.5 to +17.7 ps of hold in func mode on those wires, and the flow's hold repair does not run again after the ECO, so each new scan input has an HB2 delay cell in front (lowest +35.5 ps).
