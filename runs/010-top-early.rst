010 Early sign-off of the placed top
====================================

The top's constraints were checked with ``signoff run --early`` on the placed top (``build/flow/top/results/asap7/dibbler_shf/base/3_place.odb``), with a configuration under ``build/flow/top/signoff/early.toml`` that names ``constraints/dibbler_shf.sdc`` for both modes and the tile's views in ``build/views``. The first run failed on the scan inputs in ``func``:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed, 38 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

The limits give the test ports in ``func`` a driver and a load but no budget. A false path from ``scan_in`` in ``func`` instead left 16 inputs without an input delay (``constrained`` failed, and the false path matched nothing), and a budget of 0 ns failed as ``max above 0``. The SDC now gives ``scan_in`` a nominal 100 ps in ``func``, because it reaches only scan inputs that ``func`` ignores, and the configuration names that budget:

.. code-block:: toml

   [[timing.port]]
   name = ["scan_in*"]
   modes = ["func"]
   input_ns = [0.0, 0.100]

   [[timing.port]]
   name = ["scan_out*"]
   modes = ["func"]
   output_ns = [0.0, 0.500]

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 50 s
           note: 4877 scan pins have no driver yet, which only an early run allows
   PASS  exceptions   3 of 3 items passed, 50 s
   PASS  sdc          21 of 21 items passed, 54 s
   SIGNOFF PARTIAL dibbler_shf (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Budget for ``scan_in``
   * - sdc
     - 20 of 21
     - 21 of 21
   * - constrained
     - 19 of 19
     - 19 of 19
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

The top's own sign-off configuration names two SDC files and the views in ``build/views``. It must name ``constraints/dibbler_shf.sdc`` for both modes and carry the two entries above before its early run passes. The top's chains are not stitched, so the early run did not judge the scan paths.
