run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001-tile-synth,before 19af781,shf_tile,synthesis,,,,,,3119.2,30817
002-tile-place,before 19af781,shf_tile,detailed placement,0.000,0.000,-0.010,,,2975.9,28692
003-tile-early,before 19af781,shf_tile,early sign-off,,,,,,,
004-tile-cts,before 19af781,shf_tile,clock tree and repair,0.000,0.000,0.008,,,3131.1,30580
005-tile-lvt,before 19af781,shf_tile,detailed placement,0.000,0.000,-0.009,,,2979.7,28698
006-tile-input-hold,before 19af781,shf_tile,clock tree and repair,0.000,0.000,0.007,,,3025.4,29088
007-top-floorplan,before 19af781,dibbler_shf,floorplan and power grid,,,,,,,29501
008-scan-enable,19af781,shf_tile,clock tree and repair,0.000,0.000,0.009,,,3027.2,29110
009-top-place,19af781,dibbler_shf,detailed placement,0.000,0.000,-0.021,0,,4481.7,37191
010-top-early,19af781,dibbler_shf,early sign-off,,,,,,,
011-bench-mutants,7db947e,dibbler_shf,RTL bench and mutants,,,,,,,
012-tile-route,19af781 tile grid,shf_tile,GDS and sign-off,0.000,0.000,-0.036,0,0,3030.9,29154
013-top-scan-tree,698ea84,dibbler_shf,clock tree and repair,-0.142,-0.728,-0.016,,,,
014-top-route,698ea84,dibbler_shf,global route (detailed route stopped),,,,0,,,
015-tile-grid,698ea84,shf_tile,GDS and sign-off,0.000,0.000,-0.054,0,0,3038.0,
040-power-grid,d4d9f49,both,power grid on placed copies,,,,,,,
016-top-sram-clock,45c0af6,dibbler_shf,clock tree and repair on copies; detailed route tried,-0.144,-0.229,,0,,,
017-tile-eco,6f9ea85,shf_tile,GDS and sign-off after the threshold-voltage ECO,0.000,0.000,0.004,0,0,3039.0,29198
018-top-route,2789d34,dibbler_shf,GDS and sign-off after the threshold-voltage ECO,0.002,0.000,-0.054,0,0,5572.0,49677
019-bench-mutants,3f2ba52,dibbler_shf,RTL bench and mutants with single-SRAM faults,,,,,,,
020-tile-outline,ba5ee45,shf_tile,GDS and sign-off on the outline at freeze,0.106,0.000,0.003,0,0,3079.8,29940
021-top-outline,f1c143f,dibbler_shf,GDS and sign-off on the outline at freeze,0.009,0.000,-0.049,0,0,5909.0,54053
022-tile-slew,3d39b09,shf_tile,GDS and sign-off with a slew margin of 30%,0.101,0.000,0.005,0,0,3094.8,30049
023-top-tree-balance,2915a4c,dibbler_shf,GDS and sign-off with the tiles and free leaves balanced,-0.005,-0.005,-0.061,0,0,5882.3,53699
024-top-route-balance,219eb3b,dibbler_shf,GDS and sign-off with the tree balanced on the global route,0.051,0.000,-0.002,0,0,6435.4,61131
025-clean-build,3c587e0,shf_tile,GDS and sign-off from an empty build folder,0.101,0.000,0.005,0,0,3094.8,30049
025-clean-build,3c587e0,dibbler_shf,global route repair at a 30 ps hold margin (stopped),,,,,,,
026-clean-build,a286295,shf_tile,GDS and sign-off from an empty build folder,0.101,0.000,0.005,0,0,3094.8,30049
026-clean-build,a286295,dibbler_shf,GDS and sign-off from an empty build folder with the cell ECO,0.039,0.000,-0.004,0,0,6513.2,
027-top-eco-clock,388d745,shf_tile,sign-off on run 026's tile (also --release at 356d462),0.101,0.000,0.005,0,0,3094.8,30049
027-top-eco-clock,356d462,dibbler_shf,cell ECO with clock repairs and a shift-mode hold pass,0.038,0.000,0.011,0,0,6513.2,61912
028-top-signoff,f45f0b5,dibbler_shf,cell ECO with the flow's excluded cells and tree buffers moved to their loads; SIGNOFF PASS,0.053,0.000,0.011,0,0,6497.3,61912
029-top-tile-delay,a84d84a,shf_tile,sign-off on run 026's tile,0.101,0.000,0.005,0,0,3094.8,30049
029-top-tile-delay,a84d84a,dibbler_shf,cell ECO with tile 7's clock pin delayed; SIGNOFF FAIL on one slew pin,0.054,0.000,0.008,0,0,6497.7,
030-signoff,464b053,shf_tile,final stages and sign-off again; views equal to run 026's,0.101,0.000,0.005,0,0,3094.8,30049
030-signoff,464b053,dibbler_shf,cell ECO at 15 ps of hold with tile 7's clock delayed; every check but the record passes,0.049,0.000,0.008,0,0,6532.1,62388
031-release,a92e03f,shf_tile,make release from an empty build folder; SIGNOFF PASS with --release,0.101,0.000,0.005,0,0,3094.8,30049
031-release,a92e03f,dibbler_shf,make release from an empty build folder; SIGNOFF PASS with --release,0.049,0.000,0.008,0,0,6532.1,62388
033-eco-layout,8095cf4,dibbler_shf-eco,"ECO on release 1.0's final top; partial sign-off: 32 SRAM enable gate inputs over the slew limit, one new scan hand-off misses hold",0.0495,0.000,-0.0204,0,0,6542.9,62483
034-eco-signoff,e19e8c8,dibbler_shf-eco,"fixed ECO on release 1.0's final top; full sign-off: every check passes but for the three pending rows left behind; hold +1.9 ps at FF on the new scan hand-off",0.0495,0.000,0.0019,0,0,6544.0,62500
035-release-1.1-stopped,e19e8c8 then e01a095,dibbler_shf-eco,"make release-1.1 from an empty build folder, stopped in the top's detailed routing; tile SIGNOFF PASS with --release",,,,,,,
036-eco-hand-off,059040c,dibbler_shf-eco,"ECO with HB4 scan hand-offs on release 1.0's final top; SIGNOFF PASS (without --release), every own check passes",0.0495,0.000,0.0071,0,0,6544.1,62500
037-reset-ports,4b1ae47,dibbler_shf-eco,"port reset gates and ring_rst_n bound in the ECO, tried on the placement and clock tree only; make release-1.1 stopped in the top's global-route hold repair, which departs from release 1.0's and did not converge; tile SIGNOFF PASS with --release",,,,,,,
038-new-top,629d7b8,dibbler_shf,"new top from release 1.1 sources: global route, setup repair and 1,296 hold delay cells (flow estimate in func); detailed routing started",-0.0197,-0.0466,0.0089,0,,,
039-route-taps,e0a66e5,dibbler_shf,"run 038's tree balanced again with taps chosen by measured arrival on the global route; global route, setup repair and 1,260 hold delay cells (flow estimate in func); detailed routing started",-0.0018,-0.0033,0.0027,0,,,
041-rebuild,628a9b8,dibbler_shf,"make release from an empty build folder: tile SIGNOFF PASS with --release; top repeats run 039 exactly through detailed routing (0 violations, 0 antenna), cell ECO running at this record's commit; timing is run 039's routed top (flow extraction, func)",-0.0396,-0.1525,-0.0066,0,0,,
042-port-skew,4aeff65,dibbler_shf,"rebuild with the cell ECO that delays early port-register leaves from 35 ps: every sign-off item passes (port skew 40.0 ps at SS, was 51.5 ps); figures recorded; SIGNOFF PASS with the pending list emptied (c7a6a1d)",0.0298,0,0.0050,0,0,6098.5,
043-reset-windows,2dd6918,dibbler_shf,"run 042's signed-off top read flat with sign-off's parasitics, one corner a session: rst_n and ring_rst_n sampled 259 to 495 ps after the clk edge at SS, TT and FF (reset_windows.tcl PASS, limit 0.2 to 0.6 ns); no layout change",,,,,,,
