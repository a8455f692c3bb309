035 Release 1.1: a release run from an empty build folder, stopped in the top's routing
=====================================================================================

``make release-1.1`` was started at 05:59 in a fresh clone at commit e19e8c8, with ``build/`` linked to an empty folder, on 15 cores and 47 GB. It was stopped at 09:26, in the top's detailed routing, and release 1.1 was not made. At the pace of run 031 the steps still to come would have taken about 4 hours 40 minutes (detailed routing 52 minutes, the top's cell ECO 93, its final report and GDS 12, the ECO 66, the patched top's sign-off 44 and the own checks 11), more than the time that was left for the run.

Run 034's ECO stage and sign-off ran beside this run from 06:01 to 09:00. The release run's steps took longer for it: the tile's early views 11.5 minutes (run 031: 6.5), the tile's routing to its views 67 minutes (39.5), the top's placement 27 minutes (15) and the top's global routing and repair 1 hour 50 minutes (1 hour 27 in run 033's rebuild, which ran alone). A release run from an empty build folder takes about 6 hours 40 minutes with nothing beside it: run 031's 4 hours 46 minutes to the top's final layout, then the ECO, the patched top's sign-off and the own checks.

At 09:02, while the top was in global routing, the clone was moved from commit e19e8c8 to e01a095 (``git pull --ff-only``). Between the two commits only the ECO's script (``flow/dibbler_shf/eco_logic.tcl``), the ECO's targets, the pending list, ``runs/signoff.csv``, a new check of the tile's views and documents changed. None of these is an input of a release 1.0 stage, and the run had not reached a step that reads them.

Steps
-----

.. code-block:: text

   signoff: tile-abstract started 05:59:22, log in build/signoff-logs/tile-abstract.log
   signoff: tile-abstract passed 06:10:54
   signoff: tile-final started 06:10:54, log in build/signoff-logs/tile-final.log
   signoff: top-place started 06:10:54, log in build/signoff-logs/top-place.log
   signoff: top-place passed 06:37:37
   signoff: tile-final passed 07:18:28
   signoff: top-final started 07:18:28, log in build/signoff-logs/top-final.log
   signoff: signoff-tile started 07:18:28, log in build/signoff-logs/signoff-tile.log
   signoff: eco-synth started 07:18:28, log in build/signoff-logs/eco-synth.log
   signoff: handoff-tile started 07:18:28, log in build/signoff-logs/handoff-tile.log
   signoff: eco-synth passed 07:20:32
   signoff: signoff-tile passed 07:27:22
   signoff: handoff-tile passed 07:27:33
   make[2]: *** [Makefile:76: signoff-step-top-final] Terminated

What it showed
--------------

- The tile's sign-off with ``--release`` gave ``SIGNOFF PASS shf_tile: 28 passed``, with ``record`` 16 of 16 against release 1.0's rows (setup +101.3 ps, hold +5.1 ps, 3,094.8 um2, 5.3503 mW).
- The tile's views equal those of run 033's rebuild byte for byte, the GDS apart from its time stamps. ``scripts/view_manifest.py`` wrote their hashes into ``eco/tile_views.sha256`` from this run's ``build/views``, and ``make eco-tile-views`` on this run's build then printed ``view_manifest: PASS, 7 views of build/views equal eco/tile_views.sha256``.
- The tile's hand-off views were written and read back.
- The patched copy's synthesis (``eco-synth``) passed.
- The top's logs of global placement, clock tree and global routing with its repair match those of run 033's rebuild line for line, apart from times, folder names and the databases' hashes (among them 2,536 endpoints with hold violations found in the global route's repair).
