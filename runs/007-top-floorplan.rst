007 First floorplan of the top level
====================================

The top level was synthesized with the tile and the SRAMs as macros and floorplanned with ``flow/dibbler_shf/config.mk`` (512 x 300 um, tiles and SRAMs placed by ``flow/dibbler_shf/floorplan.py`` and ``macro_place.tcl``).

.. code-block:: text

   29501 5.17E+04 cells
   4876 DFFHQNx1, 31 ICGx1, 2,459 buffers, 16 fakeram7_64x256, 8 shf_tile
   floorplan: tile row 44.01 to 507.438 um
   floorplan: west SRAM block 55.35 to 262.372 um
   floorplan: east SRAM block 289.062 to 496.084 um
   place_edge: 2136 pins on the south edge, M5
   place_edge: 1037 pins on the north edge, M5
   place_edge: 108 pins on the west edge, M4

The top holds 29,501 cells with the 24 macros, 27,018 without the macros and ABC's buffers, against the estimate of 20,000 and the limit of 40,000. ``scripts/check_floorplan.py`` on the first floorplan found the tap and endcap cells in the keep-out:

.. code-block:: text

   FAIL keep-out holds 56 instances, first TAP_TAPCELL_ROW_644_1_16361

Tap insertion does not honor the placement blockage, so the hook now cuts every row that crosses the keep-out into a west and an east part before taps are placed (112 rows).

.. code-block:: text

   floorplan: cut 112 rows at the keep-out
   pass keep-out holds no instance
   pass keep-out holds no shape on M1 to M7
   pass 3281 pins on their planned edges
   pass macro orientations
   pass widest tile channel 4.00 um
   FAIL chains hold 0 of 4877 scan flops

.. list-table::
   :header-rows: 1

   * - Check
     - First floorplan
     - Rows cut
   * - instances in the keep-out
     - 56
     - 0
   * - M1 to M7 shapes in the keep-out
     - 0
     - 0
   * - pins off their edge
     - 0
     - 0
   * - widest tile channel
     - 4.00 um
     - 4.00 um

The top's flops are swapped to SDFH, but its chains, which join the tiles' chains through lockup latches, are not stitched yet, so the scan check fails. The power grid passed pdngen with M8 and M9 straps of 1.6 um (the layers allow at most 2 um), but its drop was not analyzed.
