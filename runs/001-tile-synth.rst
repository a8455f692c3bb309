001 Tile synthesis
==================

The tile was synthesized with ``make -f flow/flow.mk tile-synth`` (Yosys with the slang frontend, ABC speed script at 1,000 ps, slow corner, ``ASAP7_USE_VT = LVT RVT SLVT``, empty adder map, ``DFFHQx4`` not used).

.. code-block:: text

       30817 3.12E+03 cells
         898  261.857   DFFHQNx1_ASAP7_75t_L
        2147  156.516   BUFx2_ASAP7_75t_SL
        4120  480.557   OA211x2_ASAP7_75t_L
     Chip area for module '\shf_tile': 3119.201460

The count is 30,817 cells, of which 4,953 are buffers that ABC adds for fanout. Without them the tile holds 25,864 cells (2,667.8 um2), 12% above the estimate of 23,000 and well inside the limit of 46,000. The crossbar is most of it: each of the 256 output bits is a 64:1 multiplexer of about 90 gates, and every staging bit fans out to 64 of them.

Timing-driven global placement removes the ABC buffers and buffers the nets again, so the outline is sized on the logic without them plus the scan flops (2,733 um2). At 52% this gives the 54.432 x 99.9 um tile derived in the physical flow notes, 6.4 um wider than the planned 48 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Synthesized
   * - cells, as mapped
     - 23,000
     - 30,817
   * - cells without ABC buffers
     - 23,000
     - 25,864
   * - flops
     - about 900
     - 898
   * - area without buffers (um2)
     -
     - 2,667.8
