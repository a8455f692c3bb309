031 Release 1.0: make release from an empty build folder
========================================================

``make release`` was started at commit a92e03f at 09:06 in a fresh clone, with ``build/`` linked to an empty folder, on 15 cores and 47 GB. It is ``make signoff`` with sign-off's release bars (``--release``) at both levels and the hand-off views of each level written and read back beside the steps after its final layout. It rebuilds both levels from the sources, signs them off and runs every own check. The flow's settings are those of run 030 (commit 464b053): commit a92e03f changed only the Makefile's sequence of steps and the arguments of sign-off.

Steps
-----

The steps ran as planned, each with its log in ``build/signoff-logs``:

.. code-block:: text

   signoff: tile-abstract started 09:06:09, log in build/signoff-logs/tile-abstract.log
   signoff: tile-abstract passed 09:12:39
   signoff: top-place started 09:12:39, log in build/signoff-logs/top-place.log
   signoff: tile-final started 09:12:39, log in build/signoff-logs/tile-final.log
   signoff: top-place passed 09:27:34
   signoff: tile-final passed 09:52:10
   signoff: signoff-tile started 09:52:10, log in build/signoff-logs/signoff-tile.log
   signoff: top-final started 09:52:10, log in build/signoff-logs/top-final.log
   signoff: handoff-tile started 09:52:10, log in build/signoff-logs/handoff-tile.log
   signoff: handoff-tile passed 09:59:02
   signoff: signoff-tile passed 09:59:07
   signoff: top-final passed 13:53:24
   signoff: check-layout started 13:53:24, log in build/signoff-logs/check-layout.log
   signoff: signoff-top started 13:53:24, log in build/signoff-logs/signoff-top.log
   signoff: handoff-top started 13:53:24, log in build/signoff-logs/handoff-top.log
   signoff: scan-flush started 13:53:24, log in build/signoff-logs/scan-flush.log
   signoff: check-layout passed 13:53:51
   signoff: scan-flush passed 13:56:01
   signoff: handoff-top passed 14:05:35
   signoff: signoff-top passed 14:37:42
   signoff: checks started 14:37:42, log in build/signoff-logs/checks.log
   signoff: checks passed 14:48:21
   signoff: PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 5:42:12
   Maximum resident set size (kbytes): 31938728

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Time
     - Beside it
   * - Tile: synthesis, floorplan, placement, clock tree and early views (8 threads)
     - 6.5 min
     -
   * - Tile: global and detailed routing, threshold ECO, final report, GDS and views
     - 39.5 min
     - top: synthesis to detailed placement (15 min, 12 threads)
   * - Top: clock tree and its repair
     - 7 min
     - tile's sign-off with ``--release`` (7 min, eight jobs), tile's hand-off views (7 min, three threads)
   * - Top: balance of the tree on a global route of its own
     - 6.5 min
     -
   * - Top: global routing and repair (1,080 hold buffers to 20 ps)
     - 73 min
     -
   * - Top: detailed routing (12 threads)
     - 52 min
     -
   * - Top: cell ECO, first pass (1,032 hold buffers, 44 slew buffers, tile 7's clock delayed)
     - 49.5 min
     -
   * - Top: cell ECO, shift-mode hold pass (5 hold buffers)
     - 40 min
     -
   * - Top: extraction and threshold ECO
     - 2 min
     -
   * - Top: final report and GDS
     - 10 min
     -
   * - Top: sign-off with ``--release`` (eight jobs)
     - 44 min
     - ``check-layout`` (27 s), ``scan-flush`` (2.6 min), top's hand-off views (12 min)
   * - Own checks (``make checks``)
     - 11 min
     -

Every stage repeated the runs before it. The tile's Liberty views, LEF, netlist and latency file are equal byte for byte to run 030's (and so to run 026's). The top's logs from synthesis to detailed routing match run 026's line for line apart from times, folder names and the databases' hashes (among them the same 1,080 hold buffers on the global route, 1,161,122 um of wire and no violation after detailed routing), and the logs of its cell ECO, threshold ECO and final report match run 030's in the same way (933 hold endpoints under 15 ps, tile 7's clock pin 40.6 ps before the other tiles' mean, +51.47 ps of setup and +7.84 ps of hold in the flow's last reading).

Sign-off
--------

Both levels gave SIGNOFF PASS with the release bars, on the figures of runs 022 (tile) and 030 (top), and the record of both matched ``runs/signoff.csv``:

.. code-block:: text

   figures: ... cell_area_um2=3094.8 wire_length_um=2.4951e+05 power_mw=5.3503 period_ns=1 setup_slack_ns=0.10133 hold_slack_ns=0.005123 timed_endpoints=4114 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS shf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, ...
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=6532.1 wire_length_um=1.1635e+06 power_mw=165.34 period_ns=1 setup_slack_ns=0.049119 hold_slack_ns=0.007842 timed_endpoints=37541 exceptions=14 excepted_endpoints=354 max_delays_ns=11
   SIGNOFF PASS dibbler_shf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``. ``make tables`` on these runs writes the timing table of doc/integration.rst line for line as run 030 did: the top at +49.1 ps of setup at SS (``cmd_data[5]``) and +7.8 ps of hold at FF (into tile 7's select inputs), the tile at +101.3 ps and +5.1 ps.

Own checks and hand-off views
-----------------------------

.. code-block:: text

   check_floorplan: PASS
   scan_flush: 18 passed, 0 failed
   flat: setup SS  WNS     23.3 ps  TNS        0.0 ps  pass
   flat: hold  SS  WNS     19.2 ps  TNS        0.0 ps  pass
   flat: hold  FF  WNS      3.3 ps  TNS        0.0 ps  pass
   vt_share: total  302780 cells, SLVT    823 (  0.3%), LVT 217088, RVT 84869, SRAM 0  pass
   port_clock: tile clk      SS  mean  637.3 ps,  4752 port registers  596.9 to  675.4 ps, skew  78.5 ps,  40.4 ps from the mean (at most 50.0)  pass
   port_clock: PASS in mode func
   port_clock: PASS in mode shift
   checks: PASS

The hand-off steps wrote and read back every view of both levels (``handoff: every view in build/handoff/shf_tile reads back``, and the same for ``dibbler_shf``). The views equal those of run 026 (tile) and run 030 (top) byte for byte, apart from the date line of each SPEF file and the time stamps in the GDS files, whose geometry KLayout's layout comparison finds equal. The committed pictures and drop map, drawn from run 030's GDS and sign-off, therefore stand for this run too; they were not drawn again.

Where the time goes
-------------------

The run took 5 hours 42 minutes, against 5 hours 56 minutes for run 026, which ran its steps one after another. The top's stages from its clock tree to its GDS take 4 hours on one path that nothing can overlap, and two parts of it are spent on little:

- The repair on the global route spends about 1,100 of its 2,960 iterations (about 25 minutes) with its worst endpoint stuck at 20.7 ps under the 20 ps margin on a converter register (``u_convert.high_q[318]``) while the total stays at -505.8 ps, and then about 200 more on a synchronizer's scan input. The converter captures the tiles' outputs; the cell ECO's repair left no endpoint under its margin for the delay cells that it keeps for such endpoints (``eco_hold: round 1, 0 endpoints under 15 ps``).
- Each pass of the cell ECO runs two full passes of the detailed router over the whole die, about 20 minutes each, however few its nets: the shift-mode pass took 40 minutes for 5 hold buffers.

Capping the iterations of the repair on the global route and leaving its last endpoints to the cell ECO, and repairing the shift mode's few endpoints in the first cell pass, would each save most of their part. Neither was tried, since either changes the layout and needs a run of its own.
