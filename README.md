# Dibbler-SHF

Dibbler-SHF is the matrix-fragment shuffle unit of a data-center GPU's compute unit. It reads a 16x16 FP32 accumulator fragment from eight wave registers over two 1,024-bit register-file read ports, stages it in 16 single-port SRAM macros, moves its elements across lanes and row groups with a 64-in, 64-out element crossbar that is bit-sliced over eight hardened tiles, converts it to BF16 or FP8 (E4M3) with round to nearest even and saturation, and sends one 1,024-bit operand register per cycle to the matrix engine's operand collector. It is built in ASAP7 at 1.0 GHz.

**Status: release 1.0 is commit a92e03f.** `make release` ran at that commit in a fresh clone whose `build/` was an empty folder (run 031). It rebuilt both levels from the sources to GDS in 5 hours 42 minutes with a peak resident memory of 31.9 GB (GNU time), and `signoff run --release` gave SIGNOFF PASS on `shf_tile` and on `dibbler_shf`. In the same run every own check passed and the hand-off views of both levels were written and read back. The outline is the one locked at RTL freeze: a block of 512 x 320 um (1.6:1) around eight tiles of 54.432 x 111.24 um, each at 52.1% utilization after placement. The top meets 1.0 GHz with +49.1 ps of setup at SS and the tile with +101.3 ps. Hold is met at every corner in both modes, and sign-off's DRC, LVS, routing, equivalence, slew, clocks and IR drop pass. Flat timing across both levels gives +23.3 ps of setup, and the tile copies' port registers lie within 40.4 ps of the mean of all copies. Every target in the table below is met, and nothing is open. The thinnest figures are hold at FF:

- +7.8 ps at the top, into tile 7's select inputs;
- +5.1 ps inside the tile;
- +3.3 ps in flat timing, on a tile's scan path.

Run 031 repeated runs 026 and 030 stage for stage. Its figures equal theirs, and so does every view it wrote. Release 1.0's RTL, bench, constraints and flow scripts are frozen, so `make release` still builds it.

**Release 1.1 is in progress and not yet made, and it is not signed off.** It is release 1.0's layout with a functional ECO on the top for three places where 1.0 departs from the interface specification: ring reads during a core reset now return the reset values and never counts from before the reset, a BIST start or counter clear caught by either reset is lost as the page states, and every SRAM macro's enables are held inactive in scan shift. The RTL and test changes are patches in `eco/`, applied to a copy (`make eco-source`), and the ECO is a script on release 1.0's final database (`make eco-patch`) with its own sign-off configuration, `signoff/dibbler_shf_eco.toml`, which includes the same locked limits and a `[frozen]` table. On the patched copy all twelve bench runs pass (runs/032). The first ECO on release 1.0's final top (run 033, commit 8095cf4) added 104 cells and removed 9, moved no other cell and routed clean, and a partial sign-off passed `equiv` against the resynthesized patched RTL, `rtl`, `crossings`, `structure`, `placement` and `macros`, with +49.5 ps of setup at SS. It left three misses, listed in `signoff/pending`: 32 SRAM enable gate inputs over the slew limit (0.531 ns at SS), one new scan hand-off 20.4 ps short of hold at FF, and an unmatched entry in the frozen table. Commit 57bdd1b fixes all three in the ECO's scripts and configuration, and has not been run yet. `make release-1.1` builds the release from an empty build folder. The tile does not change. The table below gives release 1.0's figures, except the rows marked 1.1.

![routed top: eight tiles in one row, the two SRAM blocks below them, the monitor keep-out at the west edge, under the M7 straps](runs/top_small.png)

## Targets and measured results

Figures are from sign-off runs on the files of the commit named, recorded in `runs/` and `runs/signoff.csv`. Power and drop rest on the abstract SRAM model, which has only a typical view, and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile outline, utilization after placement | at most 6,200 um2, 52% | 6,055 um2, 52.1% (53.3% routed) | a92e03f, runs/031 (as run 022) | met |
| Block outline | at most 163,840 um2, about 1.6:1 | 163,840 um2, 1.600:1 | a286295, runs/026 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` in `make release` from an empty build folder | a92e03f, runs/031 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` in `make release` from an empty build folder | a92e03f, runs/031 | met |
| Core clock, tile, at SS 0.63 V 100 C with 5% OCV and 30 ps | 1.0 GHz | +101.3 ps setup slack | a92e03f, runs/031 (as run 022) | met |
| Hold, tile, 8 ps uncertainty | not negative | +12.1 ps (SS), +5.1 ps (FF), both modes | a92e03f, runs/031 (as run 022) | met |
| Tile slew, port skew, clock slew | 0.32 ns, 50 ps, 60 ps | 0 pins over (0.3104 ns), 24.0 ps, 28.1 ps | a92e03f, runs/031 (as run 022) | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passes | a92e03f, runs/031 (as run 022) | met |
| Core clock, top, func | 1.0 GHz | +49.1 ps at SS | a92e03f, runs/031 (as run 030) | met |
| Shift mode, top | 100 MHz | setup met at every corner (+4627.7 ps at SS) | a92e03f, runs/031 (as run 030) | met |
| Hold, top, both modes | not negative | +19.2 ps (SS), +18.9 ps (TT), +7.8 ps (FF), both modes | a92e03f, runs/031 (as run 030) | met |
| Top slew | 0.32 ns | 0 pins over (0.3192 ns at SS) | a92e03f, runs/031 (as run 030) | met |
| Top port buffers | every port | every port | a92e03f, runs/031 (as run 030) | met |
| Top port skew, clock slew | 50 ps, 60 ps | 38.1 ps (SS), 33.6 ps at TT | a92e03f, runs/031 (as run 030) | met |
| Top equivalence with synthesis and RTL | every point | every point, tile inputs included | a92e03f, runs/031 (as run 030) | met |
| Top DRC, LVS, routing | clean | 0 markers outside the stock rules, LVS passes, 0 router markers | a92e03f, runs/031 (as run 030) | met |
| Static IR drop, tile, at the workload | 0.5% | 0.14% (VSS) | a92e03f, runs/031 (as run 022) | met |
| Static IR drop, top from the 60 bumps, at the workload | 1.9% | 0.93% (6.48 mV, VDD) | a92e03f, runs/031 (as run 030) | met |
| Static IR drop, both levels, at 1.25 times peak power | 3% | 1.34% | a92e03f, runs/031 (as run 030) | met, estimate |
| Power at the workload (TT) | | tile 5.35 mW, block 165.3 mW | a92e03f, runs/031 (as run 030) | estimate |
| Throughput (`bench_cycles_per_fragment`) | at most 4.0 | 4.0 | a92e03f, runs/031 (as run 030) | met |
| Latency (`bench_latency_cycles`) | at most 11 | 7 | a92e03f, runs/031 (as run 030) | met |
| Mutants caught (all modules, control logic), release 1.0 | | 30 of 30, 18 of 20 | 3f2ba52, runs/019 | 2 survivors: the status mirror loading before the acknowledge (which during a core reset reads the reset values the page asks for, where release 1.0 kept stale counts) and the profile copy loading every cycle (which the page's 1 us window allows) |
| Mutants caught (all modules, control logic), release 1.1 patched copy | | 30 of 30, 18 of 20; coverage 439 of 439 lines, 163 of 163 branches | runs/032 | 2 survivors, the same two sites as in 1.0, both allowed by the page (runs/032) |
| Release 1.1 top, partial sign-off of the first ECO | SIGNOFF PASS | logic, placement and frozen placement pass; 32 pins over the slew limit, hold -20.4 ps at FF on one new scan path | 8095cf4, runs/033 | open, fixed in 57bdd1b, not yet run |
| Release 1.1 scan chains and SRAM enables in shift | every chain flushes, enables at 0 | 18 of 18 chains, 16 of 16 macros held | `make eco-scan-flush`, 8095cf4, runs/033 | met on run 033's layout |
| Cells, placed | 204,000 planned | 302,780 (8 x 30,049 and 62,388) | a92e03f, runs/031 (as run 030) | above plan, see the specification's Size |
| SLVT share of cells | at most 35% | 0.3% of 302,780 (tile 0.2%, top 0.7%) | `make checks`, a92e03f, runs/031 | met |
| Flat timing across the hierarchy | not negative | setup +23.3 ps at SS, hold +19.2 ps at SS and +3.3 ps at FF | `make checks`, a92e03f, runs/031 | met |
| Port registers from their mean, flat (`port_clock`) | 50 ps | top 37.5 ps, tile copies 40.4 ps at SS | `make checks`, a92e03f, runs/031 | met |
| Channels between tiles | at most 12 um | at most 4.32 um | `make check-floorplan-top` | met |
| Scan chains | every chain flushes | 2 of 2 tile chains, 18 of 18 top chains | `make scan-flush`, a92e03f, runs/031 | met |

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
| The tile's views against the manifest of release 1.0's rebuilt views (release 1.1) | `scripts/view_manifest.py` | `make eco-tile-views` |

`make test-checks`, `make test-view-manifest`, `make test-check-floorplan`, `make test-check-floorplan-tile` (a tile squeezed to 58%), `make test-check-design` and `make test-scan-flush` show each failing on a bad input. `make handoff` builds and reads back the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode) under `build/handoff`. Release run 031 built and read back every view of both levels, equal to runs 026 and 030's views apart from the SPEF files' date line and the GDS files' time stamps, and `make test-handoff` shows the read-back failing on damaged views. `make pictures` draws the routed layouts into `runs/`, and `make drop-map` the top's static drop from its last sign-off run (`runs/top_drop.png`), and `make tables` prints the timing by level, mode and corner and the top's power by group from the last sign-off runs. The SDC sets no slew limit on the clock tree, so no own check of it stands; sign-off holds clock pins to 60 ps at the typical corner. The bump-to-grid map is written by `scripts/bump_map.py`.

`make signoff` rebuilds both levels from the sources to GDS and runs the command and these scripts, going on after a failing step and failing at the end. It synthesizes and places the top while the tile routes, runs the tile's sign-off beside the top's clock tree, routing and ECO, and runs `check-layout` and `scan-flush` beside the top's sign-off, and each step writes its log to `build/signoff-logs`. `make release` refuses a build folder that holds stamps, and runs `make signoff` with `--release` at both levels and with the hand-off views of each level written and read back beside the steps that follow its final layout. Release run 031 ran it at commit a92e03f in a fresh clone with an empty `build/`. It took 5 hours 42 minutes with a peak resident memory of 31.9 GB (GNU time) on this machine of 15 cores and 47 GB. The tile took 46 minutes to its GDS and views on eight threads, and its sign-off 7 minutes with eight jobs. The top's stages took 4 hours 1 minute on 12 threads: 15 minutes to placement (beside the tile), 7 of clock tree and repair, 6.5 of balance on a global route, 73 of global routing and repair, 52 of detailed routing (about 29 GB), 93 of cell ECO (50 for the first pass, 40 for the shift-mode pass) and 10 of final report and GDS. Its sign-off took 44 minutes with eight jobs and the own checks 11. Run nothing large beside the top's detailed routing or its cell ECO.

## Testing

The test command is:

    make ci

It runs the reference model's tests, the four-state check of control outputs after reset, sign-off's design and bench checks on the sources, the tile flow through global placement, sign-off's early checks on each level, and the floorplan check. `.ci/run` installs what it needs and calls it.
