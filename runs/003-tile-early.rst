003 Early sign-off of the placed tile
=====================================

``signoff run signoff/shf_tile.toml --early build/flow/tile/results/asap7/shf_tile/base/3_place.odb --out build/signoff-early-tile`` was run on the first placed tile.

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 33 s
           fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns (the SDC has [0, 0.45] ns as written at SS)
           fail output_delay/func: scan_out[0], scan_out[1]: no [[timing.port]] gives output_ns (the SDC has [0, 0.5] ns as written at SS)

The SDC gives the scan ports budgets in ``func`` (they are stitched and drive or load real flops), but the sign-off configuration named budgets only for the functional ports. Entries for ``scan_in*`` (450 ps in) and ``scan_out*`` (500 ps out) in mode ``func`` were added to ``signoff/shf_tile.toml``, matching the SDC.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 3 s
   PASS  constrained  19 of 19 items passed, 31 s
   PASS  exceptions   3 of 3 items passed, 31 s
   PASS  sdc          20 of 20 items passed, 32 s
   SIGNOFF PARTIAL shf_tile (not signed off): 5 passed; not run: design, bench, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - sdc
     - 18 of 20
     - 20 of 20
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

The early run leaves out slack, clocks, parasitics and everything after routing. The tile's bench block is still empty, so design and bench were not run.
