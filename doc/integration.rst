Integration notes
=================

These notes are for the compute unit's integrator. The port behaviour is in :doc:`interface`, and the structure in :doc:`specification`.

Operand collector
-----------------

The collector must accept an operand register in every cycle in which ``opd_valid`` is high, because the block never holds one back. The block sends no more operand registers than it holds credits, and it holds 16 after reset. The collector therefore needs 16 entries, and must return one credit on ``opd_credit`` for each entry that it frees.

Full rate (one BF16 operand register per cycle) needs the credit loop to close within 16 cycles. The loop is 7 cycles with a collector that returns a credit in the cycle after it takes the operand register. So a collector can hold an operand register for up to 10 cycles before freeing its entry without slowing the block, less one cycle for each spare pipeline stage that the block spends.

The collector's queue and credit return must be reset with ``rst_n`` and be empty when it rises, because the block starts again with 16 credits.

Register-file read ports
------------------------

The register file must return ``rfN_rvalid`` and the data exactly two cycles after each grant, and the grant must arrive within 400 ps of the clock edge. Port 0 always reads even registers and port 1 odd ones. The ``rdata`` bits of each port reach the south edge in four 256-bit fields, so the register file's wiring should match this order from west to east:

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

Ring and clocks
---------------

The ring, both clocks, both resets and the scan ports are on the west edge. No pin lies between y = 170 and 210 um, beside the monitor keep-out. ``ring_clk`` and ``clk`` are asynchronous. Resets can be asserted and released at any time, and their minimum lengths are in :doc:`interface`.

Power
-----

The block takes its supply from the bump array above it at a 50 um pitch, centered at (25 + 50i, 25 + 50j) um from the block's origin, VDD where i + j is even and VSS where it is odd. Each bump lands on the block's M9 straps of its own net inside a 16 um square centered on it. The bump-to-grid map lists each bump with its net and the M9 straps it lands on.

The monitor keep-out from (8, 175) to (38, 205) um holds no cell, wire or strap on M1 to M7. M8 and M9 straps cross it.
