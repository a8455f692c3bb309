# Dibbler-SHF

Dibbler-SHF is the matrix-fragment shuffle unit of a data-center GPU's compute unit. It reads a 16x16 FP32 accumulator fragment from eight wave registers over two 1,024-bit register-file read ports, stages it in 16 single-port SRAM macros, moves its elements across lanes and row groups with a 64-in, 64-out element crossbar that is bit-sliced over eight hardened tiles, converts it to BF16 or FP8 (E4M3) with round to nearest even and saturation, and sends one 1,024-bit operand register per cycle to the matrix engine's operand collector. It is built in ASAP7 at 1.0 GHz.

**Status: both levels give SIGNOFF PASS and every own check passes; no release yet.** The outline is the one locked at RTL freeze: a block of 512 x 320 um (1.6:1) around eight tiles of 54.432 x 111.24 um, each at 52.1% utilization after placement. Run 030 ran `make signoff` from a fresh clone at commit 464b053. The tile gave SIGNOFF PASS and every own check passed, among them flat timing across both levels (+23.3 ps of setup, +3.3 ps of hold) and the tile copies' port registers within 40.4 ps of the mean of all copies. The top failed only sign-off's check `record`, because `runs/signoff.csv` still held run 024's figures. With run 030's figures recorded (commit 35b44b2), sign-off on the same top layout gives SIGNOFF PASS: setup +49.1 ps at SS, hold +7.8 ps at FF in both modes, and DRC, LVS, routing, equivalence, slew, clocks and IR drop pass. Run 030's stages up to the top's routing found their inputs unchanged and were taken from the build folder, where run 026 (commit a286295) had built them from an empty folder. `make signoff` has not yet passed in one run from an empty build folder, and `signoff run --release` has passed on the tile (commit 356d462) and on run 028's top but has not been run on run 030's top. Release 1.0 is made once both are done. The RTL is frozen.

![routed top: eight tiles in one row, the two SRAM blocks below them, the monitor keep-out at the west edge, under the M7 straps](runs/top_small.png)

## Targets and measured results

Figures are from sign-off runs on the files of the commit named, recorded in `runs/` and `runs/signoff.csv`. Power and drop rest on the abstract SRAM model, which has only a typical view, and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile outline, utilization after placement | at most 6,200 um2, 52% | 6,055 um2, 52.1% (53.3% routed) | 3d39b09, runs/022 | met |
| Block outline | at most 163,840 um2, about 1.6:1 | 163,840 um2, 1.600:1 | a286295, runs/026 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (runs 026 to 030), also with `--release` (run 027) | 464b053, runs/030 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS on run 030's layout with its figures recorded; in `make signoff`, FAIL on `record` only | 35b44b2, runs/030 | met |
| Core clock, tile, at SS 0.63 V 100 C with 5% OCV and 30 ps | 1.0 GHz | +101.3 ps setup slack | 3d39b09, runs/022 | met |
| Hold, tile, 8 ps uncertainty | not negative | +12.1 ps (SS), +5.1 ps (FF), both modes | 3d39b09, runs/022 | met |
| Tile slew, port skew, clock slew | 0.32 ns, 50 ps, 60 ps | 0 pins over (0.3104 ns), 24.0 ps, 28.1 ps | 3d39b09, runs/022 | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passes | 3d39b09, runs/022 | met |
| Core clock, top, func | 1.0 GHz | +49.1 ps at SS | 464b053, runs/030 | met |
| Shift mode, top | 100 MHz | setup met at every corner (+4627.7 ps at SS) | 464b053, runs/030 | met |
| Hold, top, both modes | not negative | +19.2 ps (SS), +18.9 ps (TT), +7.8 ps (FF), both modes | 464b053, runs/030 | met |
| Top slew | 0.32 ns | 0 pins over (0.3192 ns at SS) | 464b053, runs/030 | met |
| Top port buffers | every port | every port | 464b053, runs/030 | met |
| Top port skew, clock slew | 50 ps, 60 ps | 38.1 ps (SS), 33.6 ps at TT | 464b053, runs/030 | met |
| Top equivalence with synthesis and RTL | every point | every point, tile inputs included | 464b053, runs/030 | met |
| Top DRC, LVS, routing | clean | 0 markers outside the stock rules, LVS passes, 0 router markers | 464b053, runs/030 | met |
| Static IR drop, tile, at the workload | 0.5% | 0.14% (VSS) | 3d39b09, runs/022 | met |
| Static IR drop, top from the 60 bumps, at the workload | 1.9% | 0.93% (6.48 mV, VDD) | 464b053, runs/030 | met |
| Static IR drop, both levels, at 1.25 times peak power | 3% | 1.34% | runs/030 | met, estimate |
| Power at the workload (TT) | | tile 5.35 mW, block 165.3 mW | runs/030 | estimate |
| Throughput (`bench_cycles_per_fragment`) | at most 4.0 | 4.0 | 464b053, runs/030 | met |
| Latency (`bench_latency_cycles`) | at most 11 | 7 | 464b053, runs/030 | met |
| Mutants caught (all modules, control logic) | | 30 of 30, 18 of 20 | 3f2ba52, runs/019 | 2 equivalent, with reasons |
| Cells, placed | 204,000 planned | 302,780 (8 x 30,049 and 62,388) | 464b053, runs/030 | above plan, see the specification's Size |
| SLVT share of cells | at most 35% | 0.3% of 302,780 (tile 0.2%, top 0.7%) | `make checks`, runs/030 | met |
| Flat timing across the hierarchy | not negative | setup +23.3 ps at SS, hold +19.2 ps at SS and +3.3 ps at FF | `make checks`, runs/030 | met |
| Port registers from their mean, flat (`port_clock`) | 50 ps | top 37.5 ps, tile copies 40.4 ps at SS | `make checks`, runs/030 | met |
| Channels between tiles | at most 12 um | at most 4.32 um | `make check-floorplan-top` | met |
| Scan chains | every chain flushes | 2 of 2 tile chains, 18 of 18 top chains | `make scan-flush`, runs/030 | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `shf_select_table.sv` is generated by `model/gen_select_table.py` |
| `macros/` | behavioural model of the SRAM macro |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, generators and their tests |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks by level |
| `signoff/` | sign-off configurations, with the specification's limits |
| `doc/` | specification, interface, integration notes, design review, flow notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs the project writes (`tests/cases/`) and own checks |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the machine's `signoff` command, which is the project's sign-off.

## Sign-off

`make signoff-tile` and `make signoff-top` run the `signoff` command on each level's routed database (`signoff/shf_tile.toml`, `signoff/dibbler_shf.toml`, each including the specification's limits). Run the tile's first, because the top's check `levels` reads it. Items that are not met yet stand in `signoff/pending` with their figures.

The project's own scripts cover what the command does not measure:

| Check | Script | Target |
|---|---|---|
| Flat timing across the hierarchy, setup at SS and hold at SS and FF, and the worst port path of each interface | `scripts/checks/flat_timing.tcl` | `make checks` |
| SLVT share of cells, at most 35% | `scripts/checks/vt_share.py` | `make checks` |
| Skew and insertion delay at the port registers | `scripts/checks/port_clock.tcl` | `make checks` |
| Utilization (the tile at 51 to 53% after placement), outline ratio, keep-out free of cells and of M1 to M7 shapes, pin edges, macro orientation, channels between tiles, routing layers, scan chains | `scripts/check_floorplan.py` | `make check-floorplan` (placed), `make check-layout` (final) |
| Scan shift through every chain of the final netlists | `tests/scan/scan_flush.py` | `make scan-flush` |
| Supplies and macro legality after placement | `flow/scripts/check_design.tcl` | in the flow |

`make test-checks`, `make test-check-floorplan`, `make test-check-floorplan-tile` (a tile squeezed to 58%), `make test-check-design` and `make test-scan-flush` show each failing on a bad input. `make handoff` builds and reads back the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode) under `build/handoff`. The tile's views were built and read back from run 026's database, whose views run 030 wrote again unchanged, and the top's from run 030's, and `make test-handoff` shows the read-back failing on damaged views. `make pictures` draws the routed layouts into `runs/`, and `make drop-map` the top's static drop from its last sign-off run (`runs/top_drop.png`), and `make tables` prints the timing by level, mode and corner and the top's power by group from the last sign-off runs. The SDC sets no slew limit on the clock tree, so no own check of it stands; sign-off holds clock pins to 60 ps at the typical corner. The bump-to-grid map is written by `scripts/bump_map.py`.

`make signoff` rebuilds both levels from the sources to GDS and runs the command and these scripts, going on after a failing step and failing at the end. It synthesizes and places the top while the tile routes, runs the tile's sign-off beside the top's clock tree, routing and ECO, and runs `check-layout` and `scan-flush` beside the top's sign-off, and each step writes its log to `build/signoff-logs`. Run 030 ran it from a fresh clone at commit 464b053 whose `build/` held the stages of the runs before it, so only the tile's ECO and final stages and the top's stages from its cell ECO on were run. It took 3 hours 5 minutes with a peak resident memory of 32.0 GB (GNU time) on this machine of 15 cores and 47 GB: 105 minutes of the top's cell ECO (51 for the first cell pass, 49 for the shift pass), 13 of its final report and GDS, 53 of its sign-off with eight jobs and 11 of the own checks. It ended in FAIL only on the top's check `record`, because `runs/signoff.csv` still held run 024's wire length. The last run from an empty `build/`, run 026 at commit a286295, took 5 hours 56 minutes with a peak of 31.7 GB: the tile 45 minutes to GDS and views on eight threads, and the top 11 minutes to placement, 6.5 of clock tree and repair, 6 of balance on a global route, 81 of global routing and repair and 60 of detailed routing on 12 threads (peak 29.2 GB). Run nothing large beside the top's detailed routing or its cell ECO.

## Testing

The test command is:

    make ci

It runs the reference model's tests, the four-state check of control outputs after reset, sign-off's design and bench checks on the sources, the tile flow through global placement, sign-off's early checks on each level, and the floorplan check. `.ci/run` installs what it needs and calls it.
