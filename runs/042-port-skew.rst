042 Port skew at the read port's capture registers
==================================================

Sign-off of commit e49ef9e's build (``make signoff`` from a clean checkout, run 041's files) failed on four items that ``signoff/pending`` did not list:

.. code-block:: text

   dibbler_shf:clocks:port_skew/func/SS/clk: 0.051455 ns (at most 0.05), u_rf_capture.port1_data[714]$_DFF_P_/CLK at 0.4776, mean 0.5291; 17 of 3288 port registers over
   dibbler_shf:record:cell_area_um2: 6096.8, recorded as 6532.1 (within 131)
   dibbler_shf:record:excepted_endpoints: 357, recorded as 354 (within 0.02)
   dibbler_shf:record:exceptions: 15, recorded as 14 (within 0.02)

Cause
-----

The port skew is the miss that run 041's first ECO pass showed with the flow's extraction: 63 registers under leaves 60, 62, 64 and 65 of the read port's capture branch, 50 to 55 ps before the mean at SS. The cell ECO judges every leaf once, before its first step, and delays a leaf whose port registers are more than 45 ps early. These four lay inside 45 ps then. The 27 leaves that it delayed beside them raised the mean by 3 ps, and rerouting the input nets that they share moved the four by up to 10 ps in all. Sign-off's extraction, after the whole ECO, puts 17 registers over 50 ps.

The three ``record`` items compare the build with ``runs/signoff.csv``, which holds release 1.0's top. Release 1.1 is a new implementation of the top, and its constraints bound both reset pins into the core (one exception more than release 1.0), so its figures differ. They are recorded with ``signoff run --record`` once the new top signs off.

Fix
---

The cell ECO now delays a leaf of port registers that is more than 35 ps early (``ECO_EARLY_LEAF_PS`` in ``flow/flow.mk``, commit e485c6c). That leaves room inside the 50 ps limit for the 10 ps that the other delays took from an untouched leaf. The late side keeps its 45 ps limit. Each delayed leaf still gets the buffer that brings its port registers nearest the mean.

Run
---

``build/`` was empty on this machine, so the layout is rebuilt from commit e49ef9e's files: ``make -j2 top-route`` from 17:08, then ``make top-final`` with the changed ECO.

Open
----

- The changed ECO, the top's final layout and sign-off, and the record of release 1.1's figures. All four items stand in ``signoff/pending`` until then.
