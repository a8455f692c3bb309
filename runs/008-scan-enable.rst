008 Scan enable in the flow
===========================

The flow reads the SDCs with the mode unset, so that ``scan_en`` and ``scan_mode`` stay free and the shift paths get hold repair. They were then timed as 1 GHz inputs with the functional budgets. In the tile the path from ``scan_en`` to the flops' ``SE`` pins was the worst one (+64.0 ps after the tree), and in the first placed top it was -364.9 ps, with a TNS of -969 ns over the 4,877 scan flops:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_convert.high_q[155]$_DFF_P_
                         500.0  500.0 v input external delay
       46   55.9   99.7   43.4 1106.0 v place27145/Y (BUFx6f_ASAP7_75t_L)
       25   29.6  136.2  156.1 1262.2 v place27142/Y (BUFx2_ASAP7_75t_L)
                              -364.9   slack (VIOLATED)

Neither path exists in sign-off, which holds both pins in ``func`` and ``shift``, and both pins change only at the 100 MHz shift rate. In the flow's own mode both SDCs now check their setup over ten core cycles, with the hold check on the launching edge. The top's ``scan_in`` pins reach only scan inputs, which ``func`` ignores, so their ``func`` budget is now 0 ps. Both levels were run again (tile from synthesis, top through placement).

.. list-table::
   :header-rows: 1

   * - Figure (tile, SS)
     - Before
     - After
   * - worst setup slack, placed
     - +180.0 ps
     - +206.4 ps
   * - worst setup slack after the tree
     - +64.0 ps
     - +202.2 ps
   * - hold buffers
     - 218
     - 219
   * - worst hold slack after the tree (SS, FF)
     - +7.1 ps, +7.3 ps
     - +8.7 ps, +10.0 ps

The tile's worst path is now the ``xbar_valid`` output (+206.4 ps placed, +202.2 ps after the tree), and the crossbar's path has +248.2 ps placed and +207.7 ps after the tree.
