002 First placement of the tile
===============================

The tile was taken through floorplan, scan swap, power grid and placement with ``make -f flow/flow.mk tile-place`` (54.432 x 99.9 um, ``PLACE_DENSITY`` 0.60, timing-driven and routability-driven global placement). Timing was read on ``3_place.odb`` with ideal clocks at SS, 5% derate and 30 ps of setup uncertainty.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 3147.78 (+5.94%)
   slow setup 170.88
   slow hold -9.72
   fast hold -9.62
   Startpoint: element_q[22][0]$_DFF_P_
   Endpoint: output_q[0][28]$_DFF_P_
        5   17.0  220.8  141.1  141.1 ^ element_q[22][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        8   16.4  142.1  131.3  272.4 v _38456_/Y (INVx2_ASAP7_75t_R)
        8   12.9   67.6   76.5  348.9 v place6572/Y (BUFx2_ASAP7_75t_L)
       12   25.0   84.2   63.9  412.8 v place6571/Y (BUFx3_ASAP7_75t_L)
        1    0.6   21.4   56.2  469.0 v _46541_/Y (OA211x2_ASAP7_75t_L)
        1   14.2  118.4   72.9  633.4 v _46632_/Y (OR3x1_ASAP7_75t_SL)
                                283.9   slack (MET)

Placed timing meets the period with margin. The worst path (+170.9 ps) runs from ``scan_en`` to the flops' ``SE`` pins, which exists only in the flow, where ``scan_en`` is left free. The crossbar's own path has +283.9 ps: the element's fanout of 64 takes a three-stage tree of about 270 ps, and the multiplexer four levels of about 220 ps. The 449-flop chains were stitched by location and reach both ``scan_out`` pins.

The count of the result showed 45.4% of the cells in SLVT, against the target of at most 35%, because ABC's speed script picks SLVT for most gates. Run 005 answers that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
   * - worst setup slack (SS)
     - +170.9 ps
   * - crossbar path
     - +283.9 ps
   * - ``stage_data`` to ``element_q``, ``output_q`` to ``xbar_data``
     - +317.0 ps, +235.2 ps
   * - worst hold slack before repair (SS, FF)
     - -9.7 ps, -9.6 ps
   * - cells without taps, cell area
     - 28,692, 2,975.9 um2
   * - utilization with taps
     - 57.1%
   * - SLVT share
     - 45.4%

Global routing was not run, so there is no routing overflow or DRC figure. The placement step took 4 minutes 18 seconds with four threads and at most 1.2 GB.
