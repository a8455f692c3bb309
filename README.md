# Dibbler-SHF

Dibbler-SHF is the matrix-fragment shuffle unit of a data-center GPU's compute unit. It reads a 16x16 FP32 accumulator fragment from eight wave registers over two 1,024-bit register-file read ports, stages it in 16 single-port SRAM macros, moves its elements across lanes and row groups with a 64-in, 64-out element crossbar that is bit-sliced over eight hardened tiles, converts it to BF16 or FP8 (E4M3) with round to nearest even and saturation, and sends one 1,024-bit operand register per cycle to the matrix engine's operand collector. It is built in ASAP7 at 1.0 GHz.

**Status: release 1.0 (commit a92e03f) is the last release made. Release 1.1 is a new implementation of the top with release 1.0's tile. In run 042 its layout, rebuilt from an empty build folder with the cell ECO of commit e485c6c, gave SIGNOFF PASS at the top (files of commit c7a6a1d, empty pending list) and at the tile, and `check-layout`, `scan-flush` and `make checks` passed. Its figures are recorded in `runs/signoff.csv`. In run 043 `make checks` passed again on that layout at commit 2dd6918, with its new check of where the core's synchronizers sample both reset pins. Release 1.1 is not released: sign-off with the release bars (`--release`) and the hand-off views have not run on this layout.**

Release 1.1 changes five places where release 1.0 departs from the Dibbler-SHF interface specification:

- ring reads during a core reset return the reset values, and never counts from before the reset;
- a BIST start or counter clear caught by either reset is lost, as the page states;
- every SRAM macro's enables are held inactive in scan shift;
- `cmd_ready`, `rf0_req` and `rf1_req` are low from the third cycle in which `rst_n` is low, the first cycle whose commands and grants the core discards;
- both reset pins' delays into the core's synchronizers are bounded (`rst_n` to 300 ps from the `clk` pin, `ring_rst_n` to 400 ps from `ring_clk`'s mean arrival). The bounds do not order a pin against the clock. On the signed-off layout the synchronizers take both pins 0.26 to 0.50 ns after the `clk` edge (run 043), within the page's window of 0.2 to 0.6 ns. A change of either pin in the first 0.6 ns after an edge can therefore move the page's cycle figures for the resets one cycle earlier, as the page states.

These changes are in `rtl/`, `tb/`, `tests/scan/` and `constraints/`. They were first made as a functional ECO on release 1.0's routed top, but release 1.0's final top database is kept nowhere and the installed tools do not rebuild it (run 037), so the top is implemented anew. The ECO's patches, scripts, make targets (`flow/eco.mk`) and sign-off configuration with its `[frozen]` table stay in the tree, outside the build and CI, and run at commit ba0f210. Release 1.0 builds at commit a92e03f with `make release`. The tile's views still equal release 1.0's (`make tile-views` against `flow/shf_tile/views.sha256`).

The new top's flow differs from release 1.0's in four steps.

- Before the clock tree, each clock gate's registers are kept on one side of the tile row and the gate is placed at their median. Placement had left a few of the converter's and the operand register's registers beside the spine, the tree builder rooted the converter's gated branch inside the tile row, and on the global route its registers missed hold against the tiles by 49 ps (run 037).
- On the global route, the branches that the balance leaves more than 20 ps off the mean move to taps chosen by routing and timing each candidate (`flow/dibbler_shf/route_taps.tcl`). The balance counts no wire from a tap, and left the west corner, with the core reset synchronizer, 48 to 94 ps late (runs 038 and 039).
- On the global route, hold is repaired with a delay cell at each endpoint under the 20 ps margin, because the installed tools' hold repair does not end once it stops gaining and none of its options bounds it (runs 037 and 038). The cell ECO after routing repairs hold the same way.
- The cell ECO gives a leaf of port registers that is clocked more than 35 ps early a delay buffer, and a late one more than 45 ps late an earlier tap of its own tree (commits 9cb118f and e485c6c).

The flow's own timing in the functional mode (wires extracted by the flow, the committed constraints read again on them by `scripts/reset_timing.tcl`; not sign-off) read as follows on run 041's routed top, which equals run 039's, and after the cell ECO's first pass (clock steps, 300 hold and slew cells, incremental routing with 0 violations):

| Item | SS, routed | SS, after the first pass | FF, routed | FF, after the first pass |
|---|---|---|---|---|
| worst setup slack | -39.6 ps (`opd_index[1]`), total -152.5 ps | +11.3 ps | +75.9 ps | +130.9 ps |
| worst hold slack | +6.4 ps | +12.9 ps | -6.6 ps | +1.5 ps |
| `cmd_ready`, `rf0_req`, `rf1_req` against 500, 400 and 400 ps | +154.7, +193.9, +188.3 ps | +153.2, +198.2, +192.7 ps | +280.2, +329.8, +328.3 ps | +284.1, +333.7, +332.2 ps |
| `rst_n` into the core's synchronizer and its scan bypass, against 300 ps from the pin | +203.2 ps (60.2 ps late arrival) | the same | +247.4 ps (35.9 ps) | the same |
| `ring_rst_n` into the core, against 400 ps | +133.1 ps | +132.9 ps | +240.2 ps | +240.2 ps |
| clock at the core reset synchronizer (early to late), and the registers' mean | 477 to 544 ps, mean 562.0 ps | 477 to 543 ps, mean 565.0 ps | 315 to 360 ps, mean 373.8 ps | 315 to 360 ps, mean 375.0 ps |
| port registers on `clk` more than 50 ps from the mean | 204 (-61.7 to +47.7 ps) | 63 (-54.8 to +43.5 ps) | 0 (-46.8 to +40.6 ps) | 0 (-38.9 to +39.7 ps) |

The first pass met setup and hold at both corners on these wires. The 63 port registers still outside 50 ps at SS are the read port's capture registers under four leaves of its gated branch that the ECO did not delay, because they lay within its 45 ps limit before the leaves beside them were delayed (runs/041). After the whole ECO, sign-off of commit e49ef9e's build read 17 port registers beyond 50 ps at SS, the earliest 51.5 ps before the mean. The ECO now delays early leaves from 35 ps, which leaves room for the 10 ps by which the delays moved the untouched leaves in run 041, and sign-off read 40.0 ps at SS on run 042's layout.

Release 1.0 was rebuilt from an empty build folder by `make release` in run 031, in 5 hours 42 minutes, with SIGNOFF PASS with `--release` on both levels, every own check passing and the hand-off views of both levels written and read back. On the machines of runs 037 to 041 the flow's stages take 1.6 to 2 times as long as in run 031, so a whole release run would take about 11 hours. Run 041 reached the routed top in 4 hours 47 minutes.

![routed top: eight tiles in one row, the two SRAM blocks below them, the monitor keep-out at the west edge, under the M7 straps](runs/top_small.png)

## Targets and measured results

Figures are from sign-off runs on the files of the commit named, recorded in `runs/` and `runs/signoff.csv`, unless the row says otherwise. Power and drop rest on the abstract SRAM model, which has only a typical view, and are estimates. The tile is the same in both releases. The layout picture is release 1.0's top (run 030).

| Target | Limit | Release 1.0 (a92e03f) | Release 1.1, new top (runs 041 and 042) | State |
|---|---|---|---|---|
| Tile outline, utilization after placement | at most 6,200 um2, 52% | 6,055 um2, 52.1% (53.3% routed), runs/031 | the same tile | met |
| Block outline | at most 163,840 um2, about 1.6:1 | 163,840 um2, 1.600:1, runs/026 | 512 x 320 um, 1.600:1 (`check-floorplan-top` on the placement) | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, runs/031 | the same tile, SIGNOFF PASS with `--release` in run 041 (628a9b8), views equal to the manifest | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, runs/031 | SIGNOFF PASS, run 042 (c7a6a1d's files); `--release` not run | met; release bars open |
| Core clock, tile, at SS 0.63 V 100 C with 5% OCV and 30 ps | 1.0 GHz | +101.3 ps setup slack, runs/031 | the same tile | met |
| Hold, tile, 8 ps uncertainty | not negative | +12.1 ps (SS), +5.1 ps (FF), both modes | the same tile | met |
| Tile slew, port skew, clock slew | 0.32 ns, 50 ps, 60 ps | 0 pins over (0.3104 ns), 24.0 ps, 28.1 ps | the same tile | met |
| Tile DRC, LVS, routing | clean | 0 markers, LVS passes | the same tile | met |
| Core clock, top, func | 1.0 GHz | +49.1 ps at SS, runs/031 | +29.8 ps at SS, run 042 | met |
| Shift mode, top | 100 MHz | met at every corner, runs/031 | +4,629 ps at SS, run 042 | met |
| Hold, top, both modes | not negative | +19.2 ps (SS), +18.9 ps (TT), +7.8 ps (FF), runs/031 | +13.7 ps (SS), +8.0 ps (TT), +5.0 ps (FF) in both modes, run 042 | met |
| `cmd_ready`, `rf0_req`, `rf1_req` with the core reset gates | 500 ps and 400 ps from the mean clock arrival | no gates in release 1.0 | met in sign-off's slack check, run 042; +153.8, +197.1, +191.5 ps at SS after the cell ECO's first pass (flow's extraction) | met |
| `rst_n` into the core's synchronizer | 300 ps from the `clk` pin | one period from the mean arrival | met in sign-off's slack check, run 042; +203.2 ps at SS, +247.4 ps at FF after the cell ECO's first pass (flow's extraction) | met |
| `ring_rst_n` into the core | 400 ps from `ring_clk`'s mean arrival | 10 ns | met in sign-off's slack check, run 042; +132.9 ps at SS after the cell ECO's first pass (flow's extraction) | met |
| Where the core's synchronizers sample `rst_n` and `ring_rst_n` (interface, section Resets) | 0.2 to 0.6 ns after the `clk` edge at the pins | not measured | `rst_n` 263 to 495 ps, `ring_rst_n` 259 to 488 ps over SS, TT and FF, with sign-off's parasitics of run 042's layout, run 043 (`scripts/checks/reset_windows.tcl`) | met |
| Top slew, port skew, clock slew | 0.32 ns, 50 ps, 60 ps | 0.3192 ns, 38.1 ps, 33.6 ps, runs/030 and 031 | 0.3164 ns, 40.0 ps (SS; 36.7 TT, 36.0 FF), 28.1 ps, run 042; sign-off of e49ef9e's build had read 51.5 ps | met |
| Top equivalence, DRC, LVS, routing | every point, clean | met, runs/031 | every point proved equal, 0 DRC, LVS and routing faults, run 042 | met |
| Static IR drop, tile, at the workload | 0.5% | 0.14% (VSS), runs/031 | the same tile | met |
| Static IR drop, top from the 60 bumps, at the workload | 1.9% | 0.93% (VDD), runs/030 and 031 | 0.95% (VDD), 0.89% (VSS), run 042 | met, estimate |
| Power at the workload (TT) | | tile 5.35 mW, block 165.3 mW | tile 5.25 mW, block 162.2 mW, run 042 | estimate |
| Throughput (`bench_cycles_per_fragment`) | at most 4.0 | 4.0 | 4.0 (sign-off's bench on commit 56bfad4's sources) | met |
| Latency (`bench_latency_cycles`) | at most 11 | 7 | 7 (the same run) | met |
| Mutants caught (all modules, control logic) | | 30 of 30, 18 of 20, runs/019 | 30 of 30, 18 of 20; coverage 439 of 439 lines, 163 of 163 branches | 2 survivors, the same two sites as in 1.0, both allowed by the page (runs/032) |
| Cells, synthesized top | | 32,535 | 32,541 | |
| Cells, placed | 204,000 planned | 302,780 (8 x 30,049 and 62,388), runs/031 | 296,258 (8 x 30,049 and 55,866), run 042 | above plan, see the specification's Size |
| SLVT share of cells | at most 35% | 0.3% of 302,780, runs/031 | 0.3% of 296,258 (top 0.9%, tile 0.2%), run 042 | met |
| Flat timing across the hierarchy | not negative | setup +23.3 ps at SS, hold +19.2 ps at SS and +3.3 ps at FF, runs/031 | setup +26.0 ps at SS, hold +13.7 ps at SS and +3.0 ps at FF, run 042 | met |
| Channels between tiles | at most 12 um | at most 4.32 um | at most 4.32 um (`check-floorplan-top` on the placement) | met |
| Scan chains and SRAM enables in shift | every chain flushes, enables at 0 | 18 of 18 top chains and 2 of 2 tile chains, runs/031; release 1.0's enables follow chain data | 18 of 18 top chains and 2 of 2 tile chains, all 16 SRAMs' enables at 0 in all 1,478 shift cycles, run 042 | met |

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
| Where the core's synchronizers sample both reset pins, 0.2 to 0.6 ns after the `clk` edge | `scripts/checks/reset_windows.tcl` | `make checks` |
| Utilization (the tile at 51 to 53% after placement), outline ratio, keep-out free of cells and of M1 to M7 shapes, pin edges, macro orientation, channels between tiles, routing layers, scan chains | `scripts/check_floorplan.py` | `make check-floorplan` (placed), `make check-layout` (final) |
| Scan shift through every chain of the final netlists, with every SRAM enable at 0 in shift | `tests/scan/scan_flush.py` | `make scan-flush` |
| Supplies and macro legality after placement | `flow/scripts/check_design.tcl` | in the flow |
| The tile's views against the manifest of release 1.0's rebuilt views | `scripts/view_manifest.py` | `make tile-views` |

`flat_timing.tcl` loads SS and FF in one session, and `port_clock.tcl` SS, TT and FF. In run 043 a session with several corners read `clk`'s arrivals at FF about 9 ps earlier than a session of FF alone and than sign-off's own FF report, and flat hold at FF read +3.0 ps where a copy of the script that loads FF alone read +5.0 ps on the same layout. The two scripts' TT and FF figures are therefore not sign-off's, and they have not been changed. `reset_windows.tcl` loads one corner in each session.

`make test-checks`, `make test-view-manifest`, `make test-check-floorplan`, `make test-check-floorplan-tile` (a tile squeezed to 58%), `make test-check-design` and `make test-scan-flush` show each failing on a bad input. `make handoff` builds and reads back the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode) under `build/handoff`. Release run 031 built and read back every view of both levels, equal to runs 026 and 030's views apart from the SPEF files' date line and the GDS files' time stamps, and `make test-handoff` shows the read-back failing on damaged views. `make pictures` draws the routed layouts into `runs/`, and `make drop-map` the top's static drop from its last sign-off run (`runs/top_drop.png`), and `make tables` prints the timing by level, mode and corner and the top's power by group from the last sign-off runs. The SDC sets no slew limit on the clock tree, so no own check of it stands; sign-off holds clock pins to 60 ps at the typical corner. The bump-to-grid map is written by `scripts/bump_map.py`.

`make signoff` rebuilds both levels from the sources to GDS and runs the command and these scripts, going on after a failing step and failing at the end. It synthesizes and places the top while the tile routes, runs the tile's sign-off and `tile-views` beside the top's clock tree, routing and ECO, and runs `check-layout` and `scan-flush` beside the top's sign-off, and each step writes its log to `build/signoff-logs`. `make release` refuses a build folder that holds stamps, and runs `make signoff` with `--release` at both levels and with the hand-off views of each level written and read back beside the steps that follow its final layout. Release run 031 ran it at commit a92e03f in a fresh clone with an empty `build/`, on an earlier machine of the same size. It took 5 hours 42 minutes with a peak resident memory of 31.9 GB (GNU time) on this machine of 15 cores and 47 GB. The tile took 46 minutes to its GDS and views on eight threads, and its sign-off 7 minutes with eight jobs. The top's stages took 4 hours 1 minute on 12 threads: 15 minutes to placement (beside the tile), 7 of clock tree and repair, 6.5 of balance on a global route, 73 of global routing and repair, 52 of detailed routing (about 29 GB), 93 of cell ECO (50 for the first pass, 40 for the shift-mode pass) and 10 of final report and GDS. Its sign-off took 44 minutes with eight jobs and the own checks 11. Run nothing large beside the top's detailed routing or its cell ECO.

The top's routing is two stages: `top-grt` (the tree's balance on a global route, global routing and its repair) and `top-route` (detailed routing), so that a stopped run starts again from the saved global route.

## Testing

The test command is:

    make ci

It runs the reference model's tests, the check of the tile's view manifest on a damaged copy, the four-state check of control outputs after reset, sign-off's design and bench checks on both levels, the tile flow through global placement, sign-off's early checks on each level, and the floorplan checks. Coverage and mutants run only in the full sign-off runs. The steps run four at a time, and from a fresh clone with an empty HOME `.ci/run` passed in 495 s at commit d9a3b4d, with nothing else running on the machine. `.ci/run` installs what it needs and calls it.
