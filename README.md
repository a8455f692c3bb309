# Dibbler-SHF

Dibbler-SHF is the matrix-fragment shuffle unit of a data-center GPU's compute unit. It reads a 16x16 FP32 accumulator fragment from eight wave registers over two 1,024-bit register-file read ports, stages it in 16 single-port SRAM macros, moves its elements across lanes and row groups with a 64-in, 64-out element crossbar that is bit-sliced over eight hardened tiles, converts it to BF16 or FP8 (E4M3) with round to nearest even and saturation, and sends one 1,024-bit operand register per cycle to the matrix engine's operand collector. It is built in ASAP7 at 1.0 GHz.

**Status: not signed off; no release.** The outline is the one locked at RTL freeze: a block of 512 x 320 um (1.6:1) around eight tiles of 54.432 x 111.24 um, each at 52.1% utilization after placement. The tile `shf_tile` is signed off: SIGNOFF PASS, also with `--release`, at commit 3d39b09 (run 022, its GDS judged again in run 024). The top `dibbler_shf` is routed to GDS and signed off at commit 219eb3b (run 024) with SIGNOFF FAIL. It meets setup at every corner (+51.2 ps at SS) and hold at TT and FF, and it misses hold by 2.5 ps on one scan input at SS, the slew limit on the inputs of its 13 new `scan_out` port buffers, port skew by 0.5 ps (50.5 ps on 3 registers) and clock slew on 4 pins (87.3 ps). Every open item stands in `signoff/pending` with its figure and cause, and runs/024 gives the fixes that they call for; the one for the port buffers is committed after that run and has not been run. Release 1.0 is not made, because `signoff run --release` requires a top with nothing open. The RTL is frozen.

![routed top: eight tiles in one row, the two SRAM blocks below them, the monitor keep-out at the west edge, under the M7 straps](runs/top_small.png)

## Targets and measured results

Figures are from sign-off runs on the files of the commit named, recorded in `runs/` and `runs/signoff.csv`. Power and drop rest on the abstract SRAM model, which has only a typical view, and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile outline, utilization after placement | at most 6,200 um2, 52% | 6,055 um2, 52.1% (53.3% routed) | 3d39b09, runs/022 | met |
| Block outline | at most 163,840 um2, about 1.6:1 | 163,840 um2, 1.600:1 | 219eb3b, runs/024 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | 3d39b09, runs/022 | met |
| Core clock, tile, at SS 0.63 V 100 C with 5% OCV and 30 ps | 1.0 GHz | +101.3 ps setup slack | 3d39b09, runs/022 | met |
| Hold, tile, 8 ps uncertainty | not negative | +12.1 ps (SS), +5.1 ps (FF), both modes | 3d39b09, runs/022 | met |
| Tile slew, port skew, clock slew | 0.32 ns, 50 ps, 60 ps | 0 pins over (0.3104 ns), 24.0 ps, 28.1 ps | 3d39b09, runs/022 | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passes | 3d39b09, runs/022 | met |
| Core clock, top, func | 1.0 GHz | +51.2 ps at SS, +180.4 ps (TT), +234.0 ps (FF) | 219eb3b, runs/024 | met |
| Shift mode, top | 100 MHz | setup +4.62 ns at SS | 219eb3b, runs/024 | met |
| Hold, top, both modes | not negative | -2.5 ps at SS (1 endpoint, `scan_in[2]`), +14.4 ps at TT, +2.3 ps at FF (func) | 219eb3b, runs/024 | open |
| Top slew | 0.32 ns | 13 pins over (0.964 ns), the inputs of the `scan_out` port buffers | 219eb3b, runs/024 | open |
| Top port buffers | every port | every port | 219eb3b, runs/024 | met |
| Top port skew, clock slew | 50 ps, 60 ps | 50.5 ps at SS (3 of 3,287 registers), 87.3 ps on 4 clock pins | 219eb3b, runs/024 | open |
| Top equivalence with synthesis and RTL | every point | every point, tile inputs included | 219eb3b, runs/024 | met |
| Top DRC, LVS, routing | clean | 0 markers outside the stock rules, LVS passes, 0 router markers | 219eb3b, runs/024 | met |
| Static IR drop, tile, at the workload | 0.5% | 0.14% (VSS) | 3d39b09, runs/022 | met |
| Static IR drop, top from the 60 bumps, at the workload | 1.9% | 0.87% (6.06 mV, VDD) | 219eb3b, runs/024 | met |
| Static IR drop, both levels, at 1.25 times peak power | 3% | 1.25% | runs/022 and 024 | met, estimate |
| Power at the workload (TT) | | tile 5.35 mW, block 165.1 mW (SRAMs 96.5, tiles 42.8) | runs/022, runs/024 | estimate |
| Throughput (`bench_cycles_per_fragment`) | at most 4.0 | 4.0 | 219eb3b, runs/024 | met |
| Latency (`bench_latency_cycles`) | at most 11 | 7 | 219eb3b, runs/024 | met |
| Mutants caught (all modules, control logic) | | 30 of 30, 18 of 20 | 3f2ba52, runs/019 | 2 equivalent, with reasons |
| Cells, placed | 204,000 planned | 301,523 (8 x 30,049 and 61,131) | runs/022, runs/024 | above plan, see the specification's Size |
| SLVT share of cells | at most 35% | 0.3% of 301,523 (tile 0.2%, top 0.8%) | `make checks`, runs/024 | met |
| Flat timing across the hierarchy | not negative | setup +29.4 ps at SS, hold +15.8 ps at SS, -2.8 ps at FF (1 endpoint, tile 6 into the converter) | `make checks`, runs/024 | open |
| Channels between tiles | at most 12 um | at most 4.32 um | `make check-floorplan-top` | met |
| Scan chains | every chain flushes | 2 of 2 tile chains, 18 of 18 top chains | `make scan-flush`, runs/024 | met |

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
| SLVT share of cells | `scripts/checks/vt_share.py` | `make checks` |
| Skew and insertion delay at the port registers | `scripts/checks/port_clock.tcl` | `make checks` |
| Utilization (the tile at 51 to 53% after placement), outline ratio, keep-out free of cells and of M1 to M7 shapes, pin edges, macro orientation, channels between tiles, routing layers, scan chains | `scripts/check_floorplan.py` | `make check-floorplan` (placed), `make check-layout` (final) |
| Scan shift through every chain of the final netlists | `tests/scan/scan_flush.py` | `make scan-flush` |
| Supplies and macro legality after placement | `flow/scripts/check_design.tcl` | in the flow |

`make test-checks`, `make test-check-floorplan`, `make test-check-floorplan-tile` (a tile squeezed to 58%), `make test-check-design` and `make test-scan-flush` show each failing on a bad input. `make handoff` builds and reads back the hand-off views of both levels (both read back, the top's from run 023's database, which is not signed off; the views were not rebuilt from run 024) (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode) under `build/handoff`, and `make test-handoff` shows the read-back failing on damaged views. `make pictures` draws the routed layouts into `runs/`, and `make drop-map` the top's static drop from its last sign-off run (`runs/top_drop.png`). The SDC sets no slew limit on the clock tree, so no own check of it stands; sign-off holds clock pins to 60 ps at the typical corner. The bump-to-grid map is written by `scripts/bump_map.py`.

`make signoff` rebuilds both levels from the sources to GDS and runs the command and these scripts, going on after a failing step and failing at the end. It has not yet been run from a clean checkout to the end. Started on an empty `build/` at commit 3c587e0 (run 025), it built and signed off the tile in 45 minutes (37.5 minutes to GDS and views, 6.5 minutes of sign-off with eight jobs), and took the top to its clock tree in 18 minutes, before its repair on the global route stalled and the run was stopped. The stages that made the figures above took, on this machine of 15 cores and 47 GB: the tile 46 minutes from synthesis to GDS and views on eight threads (peak 11.6 GB) and its sign-off about 13 minutes on three cores (run 022); the top 20 minutes to placement (run 023), then 10 minutes of clock tree and repair, 5 minutes of balance on a global route, 64 minutes of global routing and repair, 43 minutes of detailed routing on 12 threads (peak 29.2 GB, the peak of the whole build), about 9 minutes of ECO, final report and GDS, and 41 minutes of sign-off with eight jobs (run 024); the own checks about 15 minutes. From these, a clean `make signoff` takes about four and a half hours with a peak of 29 GB. Run nothing large beside the top's detailed routing: a cell ECO was killed by the kernel at 28.3 GB while the top's sign-off ran beside it (run 023).

## Testing

The test command is:

    make ci

It runs the reference model's tests, the four-state check of control outputs after reset, sign-off's design and bench checks on the sources, the tile flow through global placement, sign-off's early checks on each level, and the floorplan check. `.ci/run` installs what it needs and calls it.
