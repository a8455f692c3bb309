# Dibbler-SHF

Dibbler-SHF is the matrix-fragment shuffle unit of a data-center GPU's compute unit. It reads a 16x16 FP32 accumulator fragment from eight wave registers over two 1,024-bit register-file read ports, stages it in 16 single-port SRAM macros, moves its elements across lanes and row groups with a 64-in, 64-out element crossbar that is bit-sliced over eight hardened tiles, converts it to BF16 or FP8 (E4M3) with round to nearest even and saturation, and sends one 1,024-bit operand register per cycle to the matrix engine's operand collector. It is built in ASAP7 at 1.0 GHz.

**Status: release 1.0 (commit a92e03f) is the last release made. Release 1.1 is not made. Its ECO now also holds `cmd_ready` and the read requests low from the third cycle of a core reset and bounds `ring_rst_n`'s path into the core, and that ECO has not been laid out or signed off. Run 036 signed off the ECO as it stood at 059040c, without these two changes. On the machine of run 037, `make` no longer rebuilds release 1.0's top, on which the ECO is made: the global route's hold repair departs from release 1.0's and did not converge (runs/037).**

Release 1.0: `make release` ran at commit a92e03f in a fresh clone whose `build/` was an empty folder (run 031). It rebuilt both levels from the sources to GDS in 5 hours 42 minutes with a peak resident memory of 31.9 GB (GNU time), and `signoff run --release` gave SIGNOFF PASS on `shf_tile` and on `dibbler_shf`. In the same run every own check passed and the hand-off views of both levels were written and read back. The outline is the one locked at RTL freeze: a block of 512 x 320 um (1.6:1) around eight tiles of 54.432 x 111.24 um, each at 52.1% utilization after placement. Release 1.0's RTL, bench, constraints and flow scripts are frozen, so `make release` built it again in runs 033 and 035. On the machine of run 037 the tile still comes out equal byte for byte, but the top's repair on the global route inserts other hold buffers than release 1.0's and did not converge.

Release 1.1 is release 1.0's layout with a functional ECO on the top. It changes five places where 1.0 departs from the interface specification:

- ring reads during a core reset return the reset values, and never counts from before the reset;
- a BIST start or counter clear caught by either reset is lost, as the page states;
- every SRAM macro's enables are held inactive in scan shift;
- `cmd_ready`, `rf0_req` and `rf1_req` are low from the third cycle in which `rst_n` is low, the first cycle whose commands and grants the core discards, where 1.0 could accept a command or a grant in that cycle and lose it;
- every path from `ring_rst_n` into the core is bounded to 400 ps instead of 10 ns, so that the page's cycle figures for a ring reset hold at the pins.

The RTL, constraint and test changes are patches in `eco/`, applied to a copy (`make eco-source`). The ECO is a script on release 1.0's final database (`make eco-patch`). It adds the new cells in free sites, moves no other cell and reroutes incrementally. Its own sign-off configuration, `signoff/dibbler_shf_eco.toml`, includes the same locked limits, a `[frozen]` table against release 1.0's final database and the patched SDC. The tile does not change: its views equal the manifest `eco/tile_views.sha256` (runs 035, 036 and 037). The unread-input allowance of both top configurations now names only the reserved bits 63:20 of `cmd_data`.

On the patched copy all twelve bench runs pass (run 037), and the `core_reset` run's sweep of a core reset over every phase of full-rate traffic fails on the copy without the port gates. Run 036 ran the ECO of commit 059040c on release 1.0's final top, and sign-off gave SIGNOFF PASS (without `--release`, which only a release run gives). The run also passed every own check and wrote and read back the hand-off views. Compared with release 1.0, setup at SS is +49.5 ps (1.0: +49.1). Hold is +19.2 ps at SS and +18.9 ps at TT, as in 1.0, and +7.1 ps at FF (1.0: +7.8). The FF figure is on the same path into tile 7, whose launch clock came 0.7 ps earlier after the ECO's router moved one of its clock wires (runs/034). Flat timing reads +3.3 ps of hold at FF, as in 1.0.

The present ECO was tried only on the databases of run 037 before routing. On the top's placement the patch adds 129 cells and removes 9 (run 036: 121 and 9). On the clock tree's placement estimate at SS, `cmd_ready`'s new path meets its 500 ps budget by 74.5 ps and the requests theirs by 176 ps, and `ring_rst_n` meets its 400 ps bound by 99 ps. Run 037 started `make release-1.1` from an empty build folder. The tile signed off with `--release` again on its way. The top's stages matched release 1.0's figures up to the repair on the global route, whose hold repair had inserted 4,747 buffers, against release 1.0's 1,080, with -20.7 ps left and no progress for 330 iterations, when the run was stopped. On this machine the stages also take 1.6 to 2 times as long as in run 031 (the tile 90 minutes to its views, against 46), so a whole release run would need about 11 hours. The table gives release 1.1's figures from run 036 where a row says 1.1, and release 1.0's elsewhere.

![routed top: eight tiles in one row, the two SRAM blocks below them, the monitor keep-out at the west edge, under the M7 straps](runs/top_small.png)

## Targets and measured results

Figures are from sign-off runs on the files of the commit named, recorded in `runs/` and `runs/signoff.csv`. Power and drop rest on the abstract SRAM model, which has only a typical view, and are estimates. The tile is the same in both releases.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile outline, utilization after placement | at most 6,200 um2, 52% | 6,055 um2, 52.1% (53.3% routed) | a92e03f, runs/031 (as run 022) | met |
| Block outline | at most 163,840 um2, about 1.6:1 | 163,840 um2, 1.600:1 | a286295, runs/026 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` in `make release` and `make release-1.1` from an empty build folder | a92e03f, runs/031; 4b1ae47, runs/037 | met |
| Top sign-off, release 1.0 | SIGNOFF PASS | SIGNOFF PASS with `--release` in `make release` from an empty build folder | a92e03f, runs/031 | met |
| Top sign-off, release 1.1 | SIGNOFF PASS | SIGNOFF PASS without `--release`, on the ECO of 059040c, which lacks the port gates and the `ring_rst_n` bound | 059040c, runs/036 | open: the present ECO is not laid out; no release run has reached the ECO (runs 035 and 037), and on the machine of run 037 release 1.0's top does not rebuild |
| Core clock, tile, at SS 0.63 V 100 C with 5% OCV and 30 ps | 1.0 GHz | +101.3 ps setup slack | a92e03f, runs/031 (as run 022) | met |
| Hold, tile, 8 ps uncertainty | not negative | +12.1 ps (SS), +5.1 ps (FF), both modes | a92e03f, runs/031 (as run 022) | met |
| Tile slew, port skew, clock slew | 0.32 ns, 50 ps, 60 ps | 0 pins over (0.3104 ns), 24.0 ps, 28.1 ps | a92e03f, runs/031 (as run 022) | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passes | a92e03f, runs/031 (as run 022) | met |
| Core clock, top, func, 1.1 | 1.0 GHz | +49.5 ps at SS (1.0: +49.1) | 059040c, runs/036 | met |
| Shift mode, top, 1.1 | 100 MHz | setup met at every corner (+4626.6 ps at SS) | 059040c, runs/036 | met |
| Hold, top, both modes, 1.1 | not negative | +19.2 ps (SS), +18.9 ps (TT), +7.1 ps (FF), both modes (1.0: +19.2, +18.9, +7.8) | 059040c, runs/036 | met; FF 0.7 ps thinner than 1.0, cause in runs/034 |
| Top slew, 1.1 | 0.32 ns | 0 pins over (0.3192 ns at SS) | 059040c, runs/036 | met |
| Top port buffers, 1.1 | every port | every port | 059040c, runs/036 | met |
| Core reset gates on `cmd_ready`, `rf0_req`, `rf1_req`, present ECO | the ports' budgets (500 and 400 ps from the mean clock arrival) | +74.5 ps and +176 ps at SS on the clock tree's placement estimate | 1fde777, runs/037 | open: not yet laid out |
| `ring_rst_n` into the core, present ECO | 400 ps from `ring_clk`'s mean arrival, and never sampled before the `clk` edge at the pins | 301 ps at SS (99 ps of slack) on the clock tree's placement estimate; the clock reaches the synchronizer 383 ps or more after the pin | 704d46e, runs/037 | open: not yet laid out |
| Top port skew, clock slew, 1.1 | 50 ps, 60 ps | 38.1 ps (SS), 39.9 ps at TT (1.0: 38.1, 33.6) | 059040c, runs/036 | met |
| Top equivalence, 1.1 | every point | every point against the resynthesized patched RTL (`equiv`) and the patched RTL (`rtl`) | 059040c, runs/036 | met |
| Top DRC, LVS, routing, 1.1 | clean | 0 markers outside the stock rules, LVS passes, 0 router markers | 059040c, runs/036 | met |
| Frozen layout, 1.1 | ports, pins, pin order, outline, placement and clock tree kept; cells moved 0 | 0 changes beyond the listed cells; 121 added, 9 removed, 0 moved | 059040c, runs/036 | met at 059040c; the present patch adds 129 cells on the placement (run 037) |
| Static IR drop, tile, at the workload | 0.5% | 0.14% (VSS) | a92e03f, runs/031 (as run 022) | met |
| Static IR drop, top from the 60 bumps, at the workload, 1.1 | 1.9% | 0.92% (6.46 mV, VDD) | 059040c, runs/036 | met |
| Static IR drop, both levels, at 1.25 times peak power, 1.1 | 3% | 1.33% | 059040c, runs/036 | met, estimate |
| Power at the workload (TT), 1.1 | | tile 5.35 mW, block 165.2 mW (1.0: 165.3) | 059040c, runs/036 | estimate |
| Throughput (`bench_cycles_per_fragment`), 1.1 | at most 4.0 | 4.0 | 059040c, runs/036 | met |
| Latency (`bench_latency_cycles`), 1.1 | at most 11 | 7 | 059040c, runs/036 | met |
| Mutants caught (all modules, control logic), release 1.0 | | 30 of 30, 18 of 20 | 3f2ba52, runs/019 | 2 survivors: the status mirror loading before the acknowledge (which during a core reset reads the reset values the page asks for, where release 1.0 kept stale counts) and the profile copy loading every cycle (which the page's 1 us window allows) |
| Mutants caught (all modules, control logic), release 1.1 patched copy | | 30 of 30, 18 of 20; coverage 439 of 439 lines, 163 of 163 branches | runs/032, 059040c runs/036 | 2 survivors, the same two sites as in 1.0, both allowed by the page (runs/032) |
| Mutants caught (all modules, control logic), present patched copy | | 30 of 30, 18 of 20 | c7f974b, runs/037 | 2 survivors, the two control sites of runs/032; the core reset's scan bypass survived until the bench checked the ports in a scan-mode reset |
| Cells, placed, 1.1 | 204,000 planned | 302,892 (8 x 30,049 and 62,500) | 059040c, runs/036 | above plan, see the specification's Size |
| SLVT share of cells, 1.1 | at most 35% | 0.3% of 302,892 (tile 0.2%, top 0.8%) | `make eco-checks`, runs/036 | met |
| Flat timing across the hierarchy, 1.1 | not negative | setup +23.3 ps at SS, hold +19.2 ps at SS and +3.3 ps at FF, as in 1.0 | `make eco-checks`, runs/036 | met |
| Port registers from their mean, flat (`port_clock`), 1.1 | 50 ps | top 37.6 ps, tile copies 40.3 ps at SS | `make eco-checks`, runs/036 | met |
| Channels between tiles | at most 12 um | at most 4.32 um | `make check-floorplan-top` | met |
| Scan chains and SRAM enables in shift, 1.1 | every chain flushes, enables at 0 | 18 of 18 top chains (713 and 143 flops on chains 16 and 17), 2 of 2 tile chains, 16 of 16 macros held | `make eco-scan-flush`, runs/036 | met |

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

Release 1.1 has targets of its own in `flow/eco.mk`. `make eco-patch` synthesizes the patched copy (`eco-synth`) and runs the ECO on release 1.0's final top, whose stages it builds first if they are missing. `make signoff-eco` signs off the result with `signoff/dibbler_shf_eco.toml`. `make eco-check-layout`, `make eco-scan-flush` (which also requires every SRAM enable at 0 in shift), `make eco-checks` and `make eco-handoff` run the own checks and the hand-off views on it, and `make eco-tile-views` compares the tile's views with `eco/tile_views.sha256`. `make release-1.1` refuses a build folder that holds stamps, then builds release 1.0's layout without its top's sign-off and runs all of these with `--release` on the tile and the patched top. `make test-eco-scan-flush` shows the patched scan flush failing on release 1.0's top. Run 036 took 1 hour 2 minutes for the ECO stage (32.7 GB) and 1 hour 2 minutes for its sign-off, with nothing else running.

## Testing

The test command is:

    make ci

It runs the reference model's tests, the four-state check of control outputs after reset, sign-off's design and bench checks on release 1.0's sources and on the patched copy, the tile flow through global placement, sign-off's early checks on each level, and the floorplan check. Coverage and mutants run only in the full sign-off runs. The steps run four at a time, and from a fresh clone with an empty HOME `.ci/run` took 1068 s on an otherwise idle machine (commit 8f1fbdb, on the machine of run 037). `.ci/run` installs what it needs and calls it.
