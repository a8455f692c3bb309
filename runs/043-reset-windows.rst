043 Sampling windows of both reset pins on the signed-off top
============================================================

The interface's cycle figures for ``rst_n`` and ``ring_rst_n`` hold at the pins only while the core's synchronizers take each pin after the ``clk`` edge at the pins. Both pins' bounds in the top's SDC ignore clock latency, so they limit the pins' delays and do not check that order. Until this run the documents credited the bounds with it, gave ``ring_rst_n``'s window from placement estimates of the clock tree (0.1 to 0.7 ns), gave no window for ``rst_n``, and rested a 0.37 ns clock arrival at FF on run 038's placement. Run 041's record gives the late arrivals of ``rst_n`` (35 to 60 ps) and of ``ring_rst_n`` (146 to 244 ps) at the synchronizers on the flow's extraction. The second range is not a delay from the pin. It counts from ``ring_clk``'s ideal edge, because ``ring_rst_n``'s input delay counts from ``ring_clk``'s mean arrival (173 ps late at SS), and the pin's own delay is 60 to 70 ps at SS.

Measurement
-----------

``scripts/checks/reset_windows.tcl`` (commit 2dd6918, in ``make checks``) reads run 042's signed-off top and tile flat from their sign-off folders (``build/signoff/dibbler_shf``, netlists and the parasitics that sign-off extracted), with the committed constraints in ``func`` and 5% OCV, one corner in each session. It removes the hold exceptions on both pins in its own session, because the timer keeps no early arrival behind them. For each pin it gives the early and late delay into every cell that the pin reaches through buffers, and for each synchronizer on ``clk`` the early and late arrival of ``clk``'s rising edge at its clock pin, its setup and hold times, and the window in which it samples the pin:

.. code-block:: text

   from = clock early - data late - setup
   to   = clock late - data early + hold

A change of the pin before ``from`` is taken at that edge, and one after ``to`` at the next. The check fails when a window leaves the interface's 0.2 to 0.6 ns. All times count from the input of each pin's driving cell (``BUFx4_ASAP7_75t_L``), as the SDC's input delays do, so the drivers' own delays lie inside them.

``make check-reset-windows`` at commit 2dd6918, SS (TT and FF give the same lines with the figures of the table):

.. code-block:: text

   reset_windows: SS clk driver into the first cell 37.7 ps late
   reset_windows: SS rst_n driver into the first cell 1.3 ps late
   reset_windows: SS ring_rst_n driver into the first cell 29.5 ps late
   reset_windows: SS rst_n at u_core_reset_sync.u_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 49.7 to 60.2 ps after the pin
   reset_windows: SS rst_n at _41332_/B (NOR2x1_ASAP7_75t_R) 49.7 to 60.2 ps after the pin
   reset_windows: SS ring_rst_n at u_ring_reset_sync.u_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 59.3 to 69.8 ps after the pin
   reset_windows: SS ring_rst_n at u_ring_reset_seen_sync.u_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 59.5 to 70.0 ps after the pin
   reset_windows: SS ring_rst_n at _41680_/A (NOR2x1_ASAP7_75t_R) 59.5 to 70.0 ps after the pin
   reset_windows: SS rst_n into u_core_reset_sync.u_sync.stage1_q$_DFF_P_ 49.7 to 60.2 ps, clk at its clock pin 477.3 to 543.4 ps, setup 36.6 ps, hold 1.0 ps
   reset_windows: SS rst_n sampled 380.5 to 494.7 ps after the clk edge, limit 200 to 600 ps  ok
   reset_windows: SS ring_rst_n into u_ring_reset_seen_sync.u_sync.stage1_q$_DFF_P_ 59.5 to 70.0 ps, clk at its clock pin 477.6 to 543.9 ps, setup 25.8 ps, hold 3.3 ps
   reset_windows: SS ring_rst_n sampled 381.8 to 487.7 ps after the clk edge, limit 200 to 600 ps  ok
   reset_windows: PASS

``_41332_`` and ``_41680_`` are the scan bypasses beside the two synchronizers, and each takes its pin within 0.1 ps of the synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Item (ps)
     - ``rst_n`` SS
     - ``rst_n`` TT
     - ``rst_n`` FF
     - ``ring_rst_n`` SS
     - ``ring_rst_n`` TT
     - ``ring_rst_n`` FF
   * - pin to synchronizer and bypass, early to late
     - 49.7 to 60.2
     - 37.2 to 44.2
     - 30.4 to 35.9
     - 59.5 to 70.0
     - 45.8 to 55.2
     - 37.8 to 46.4
   * - ``clk`` at the synchronizer, early to late
     - 477.3 to 543.4
     - 371.8 to 423.8
     - 315.2 to 359.8
     - 477.6 to 543.9
     - 372.2 to 424.3
     - 315.6 to 360.3
   * - setup, hold
     - 36.6, 1.0
     - 23.8, -0.6
     - 16.8, 1.9
     - 25.8, 3.3
     - 17.0, 2.6
     - 9.9, 4.9
   * - sampling window after the ``clk`` edge
     - 380.5 to 494.7
     - 303.8 to 386.0
     - 262.6 to 331.3
     - 381.8 to 487.7
     - 299.9 to 381.1
     - 259.4 to 327.4

``ring_rst_n`` also reaches the ring domain's own synchronizer 59.3 to 69.8 ps after the pin at SS, against its bound of one ring period.

One corner a session
--------------------

The first version of the script loaded SS, TT and FF in one session. Its SS figures equal those above, but at FF it put ``clk`` at the core reset synchronizer at 306.0 to 350.1 ps and ``rst_n``'s late delay at 35.0 ps, and at TT at 367.6 to 419.7 ps and 43.8 ps. Sign-off's own reports of the same layout give ``rst_n`` 35.8 ps at FF and 44.2 ps at TT (``timing/func/FF/setup.rpt`` and ``TT/setup.rpt``), and ``scripts/reset_timing.tcl`` with sign-off's FF parasitics, FF alone, gives 315.2 to 359.8 ps, as does the script with FF alone. The check therefore loads one corner in each session.

``flat_timing.tcl`` and ``port_clock.tcl`` in ``make checks`` load several corners too. A copy of ``flat_timing.tcl`` that loads FF alone read flat hold at FF as +5.0 ps and the registers' mean ``clk`` arrival at FF as 358.0 ps, where the committed script reads +3.0 ps and 348.9 ps. The two scripts were left as they are, and the README says that their TT and FF figures are not sign-off's.

Result
------

Both synchronizers on ``clk`` take their pins between 259 and 495 ps after the ``clk`` edge, at every corner. The clock's delay to them is about seven to nine times the pins' own, and the order does not depend on either bound. Counted from the pins themselves rather than from the drivers' inputs, the windows move about 7 to 36 ps earlier (``clk``'s driver takes 28.9 to 37.7 ps, ``rst_n``'s about 1 ps and ``ring_rst_n``'s 21.9 to 29.5 ps), to about 234 to 480 ps. The interface therefore gives 0.2 to 0.6 ns for both pins. That replaces ``ring_rst_n``'s 0.1 to 0.7 ns, which the figures also meet. A change within that window can move a figure one cycle earlier, and the interface lists which figures those are for each pin. The integration notes, the specification, the physical flow notes and the two comments in the top's SDC now say that the bounds limit the pins' delays and that the order comes from the layout, and the flow notes give this run's figures.

At SS, ``scripts/reset_timing.tcl`` on the flow's extraction of the first ECO pass (run 042) gave the same clock arrivals at the synchronizers to 0.1 ps, and at FF 315.3 to 359.9 ps against 315.2 to 359.8 ps here. The two extractions agree on these pins. The registers' mean arrival that the flow's figures give (565.5 ps at SS with sign-off's parasitics) is the mean of late arrivals, and sign-off's 529.7 ps for the port skew is taken midway between early and late, which a flat run also gives (529.5 ps over the top's 4,789 registers).

``make checks`` at commit 2dd6918 passed on the layout, its other checks with run 042's figures (flat setup +26.0 ps at SS, hold +13.7 ps at SS and +3.0 ps at FF). ``make test-checks`` at the same commit shows the check failing with the window's start raised to 1000 ps (both windows at FF), beside the other three checks' failures on their bad inputs:

.. code-block:: text

   reset_windows: FF rst_n sampled 262.6 to 331.3 ps after the clk edge, limit 1000 to 600 ps  FAIL
   reset_windows: FF ring_rst_n sampled 259.4 to 327.4 ps after the clk edge, limit 1000 to 600 ps  FAIL
   test-checks: reset_windows failed as expected
   test-checks: every check failed on its bad input

Not done: the windows were measured on run 042's layout only, and no simulation with back-annotated delays checks them. Sign-off with ``--release`` and the hand-off views have still not run on this layout.
