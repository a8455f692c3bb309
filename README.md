# Dibbler-SHF

Dibbler-SHF is the matrix-fragment shuffle unit of a data-center GPU's compute unit. It reads a 16x16 FP32 accumulator fragment from eight wave registers over two 1,024-bit register-file read ports, stages it in 16 single-port SRAM macros, moves its elements across lanes and row groups with a 64-in, 64-out element crossbar that is bit-sliced over eight hardened tiles, converts it to BF16 or FP8 (E4M3) with round to nearest even and saturation, and sends one 1,024-bit operand register per cycle to the matrix engine's operand collector. It is built in ASAP7 at 1.0 GHz.

**Status: not signed off; no release.** The outline is the one locked at RTL freeze: a block of 512 x 320 um (1.6:1) around eight tiles of 54.432 x 111.24 um, each at 52.1% utilization after placement. `make signoff` has run once from an empty build folder, at commit a286295 (run 026). The tile `shf_tile` is signed off there (SIGNOFF PASS, with the figures of run 022, where it also passed `--release`). The top `dibbler_shf` is routed to GDS and ends with SIGNOFF FAIL. It meets setup at every corner (+39.3 ps at SS) and hold in func at every corner, and DRC, LVS, routing, equivalence and IR drop pass. It misses hold in shift by 3.6 ps on one scan input (`scan_in[17]`), the slew limit on 4 pins (0.344 ns), port skew on 1 register (88.0 ps) and clock slew on 4 pins (92.7 ps). Each of these has a known cause, given in runs/026 with its fix, and stands in `signoff/pending`; the run's FAIL rather than OPEN comes from a pending row for func hold that no longer matched a miss, which is removed. Release 1.0 is not made, because `signoff run --release` requires a top with nothing open. The RTL is frozen.

![routed top: eight tiles in one row, the two SRAM blocks below them, the monitor keep-out at the west edge, under the M7 straps](runs/top_small.png)

## Targets and measured results

Figures are from sign-off runs on the files of the commit named, recorded in `runs/` and `runs/signoff.csv`. Power and drop rest on the abstract SRAM model, which has only a typical view, and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile outline, utilization after placement | at most 6,200 um2, 52% | 6,055 um2, 52.1% (53.3% routed) | 3d39b09, runs/022 | met |
| Block outline | at most 163,840 um2, about 1.6:1 | 163,840 um2, 1.600:1 | a286295, runs/026 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (run 026), also with `--release` (run 022) | a286295, runs/026 | met |
| Core clock, tile, at SS 0.63 V 100 C with 5% OCV and 30 ps | 1.0 GHz | +101.3 ps setup slack | 3d39b09, runs/022 | met |
| Hold, tile, 8 ps uncertainty | not negative | +12.1 ps (SS), +5.1 ps (FF), both modes | 3d39b09, runs/022 | met |
| Tile slew, port skew, clock slew | 0.32 ns, 50 ps, 60 ps | 0 pins over (0.3104 ns), 24.0 ps, 28.1 ps | 3d39b09, runs/022 | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passes | 3d39b09, runs/022 | met |
| Core clock, top, func | 1.0 GHz | +39.3 ps at SS | a286295, runs/026 | met |
| Shift mode, top | 100 MHz | setup met at every corner | a286295, runs/026 | met |
| Hold, top, both modes | not negative | func met at SS, TT and FF; shift -3.6 ps at FF and -0.7 ps at TT (1 endpoint, `scan_in[17]`) | a286295, runs/026 | open |
| Top slew | 0.32 ns | 4 pins over (0.344 ns), two OR5 inputs behind delay cells used as wire buffers | a286295, runs/026 | open |
| Top port buffers | every port | every port | a286295, runs/026 | met |
| Top port skew, clock slew | 50 ps, 60 ps | 88.0 ps at SS (1 of 3,286 registers), 92.7 ps on 4 clock pins at TT | a286295, runs/026 | open |
| Top equivalence with synthesis and RTL | every point | every point, tile inputs included | a286295, runs/026 | met |
| Top DRC, LVS, routing | clean | 0 markers outside the stock rules, LVS passes, 0 router markers | a286295, runs/026 | met |
| Static IR drop, tile, at the workload | 0.5% | 0.14% (VSS) | 3d39b09, runs/022 | met |
| Static IR drop, top from the 60 bumps, at the workload | 1.9% | 0.93% (6.48 mV, VDD) | a286295, runs/026 | met |
| Static IR drop, both levels, at 1.25 times peak power | 3% | 1.34% | runs/026 | met, estimate |
| Power at the workload (TT) | | tile 5.35 mW, block 165.2 mW | runs/026 | estimate |
| Throughput (`bench_cycles_per_fragment`) | at most 4.0 | 4.0 | a286295, runs/026 | met |
| Latency (`bench_latency_cycles`) | at most 11 | 7 | a286295, runs/026 | met |
| Mutants caught (all modules, control logic) | | 30 of 30, 18 of 20 | 3f2ba52, runs/019 | 2 equivalent, with reasons |
| Cells, placed | 204,000 planned | 302,302 (8 x 30,049 and 61,910) | a286295, runs/026 | above plan, see the specification's Size |
| SLVT share of cells | at most 35% | 0.2% of 302,302 (tile 0.2%, top 0.6%) | `make checks`, runs/026 | met |
| Flat timing across the hierarchy | not negative | setup +9.4 ps at SS, hold +11.8 ps at SS and +3.3 ps at FF | `make checks`, runs/026 | met |
| Channels between tiles | at most 12 um | at most 4.32 um | `make check-floorplan-top` | met |
| Scan chains | every chain flushes | 2 of 2 tile chains, 18 of 18 top chains | `make scan-flush`, runs/026 | met |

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
| Flat timing across the hierarchy, setup at SS and hold at SS and FF | `scripts/checks/flat_timing.tcl` | `make checks` |
| SLVT share of cells, at most 35% | `scripts/checks/vt_share.py` | `make checks` |
| Skew and insertion delay at the port registers | `scripts/checks/port_clock.tcl` | `make checks` |
| Utilization (the tile at 51 to 53% after placement), outline ratio, keep-out free of cells and of M1 to M7 shapes, pin edges, macro orientation, channels between tiles, routing layers, scan chains | `scripts/check_floorplan.py` | `make check-floorplan` (placed), `make check-layout` (final) |
| Scan shift through every chain of the final netlists | `tests/scan/scan_flush.py` | `make scan-flush` |
| Supplies and macro legality after placement | `flow/scripts/check_design.tcl` | in the flow |

`make test-checks`, `make test-check-floorplan`, `make test-check-floorplan-tile` (a tile squeezed to 58%), `make test-check-design` and `make test-scan-flush` show each failing on a bad input. `make handoff` builds and reads back the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode) under `build/handoff`. Both levels' views were built and read back from run 026's databases, the top's of which is not signed off, and `make test-handoff` shows the read-back failing on damaged views. `make pictures` draws the routed layouts into `runs/`, and `make drop-map` the top's static drop from its last sign-off run (`runs/top_drop.png`). The SDC sets no slew limit on the clock tree, so no own check of it stands; sign-off holds clock pins to 60 ps at the typical corner. The bump-to-grid map is written by `scripts/bump_map.py`.

`make signoff` rebuilds both levels from the sources to GDS and runs the command and these scripts, going on after a failing step and failing at the end. Run once from an empty `build/` at commit a286295 (run 026) on this machine of 15 cores and 47 GB, it took 5 hours 56 minutes with a peak resident memory of 31.7 GB (GNU time), and ended in FAIL on the top's sign-off and on `port_clock`, while the tile's sign-off, `check-layout`, `scan-flush`, flat timing and the SLVT share passed. The tile took 45 minutes to GDS and views on eight threads and 7.5 minutes of sign-off with eight jobs. The top took 11 minutes to placement, 6.5 minutes of clock tree and repair, 6 minutes of balance on a global route, 81 minutes of global routing and repair, 60 minutes of detailed routing on 12 threads (peak 29.2 GB), 57 minutes of cell ECO with its incremental routing (about 29.5 GB), 15 minutes of final report and GDS, and 50 minutes of sign-off with eight jobs; the own checks took 15 minutes. Run nothing large beside the top's detailed routing or its cell ECO.

## Testing

The test command is:

    make ci

It runs the reference model's tests, the four-state check of control outputs after reset, sign-off's design and bench checks on the sources, the tile flow through global placement, sign-off's early checks on each level, and the floorplan check. `.ci/run` installs what it needs and calls it.
