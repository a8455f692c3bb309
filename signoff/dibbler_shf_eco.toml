# Dibbler-SHF top sign-off, release 1.1 ECO

include = ["signoff/dibbler_shf.limits.toml", "signoff/dibbler_shf_common.toml"]
name = "dibbler_shf-eco"
design = "build/eco/design.json"

[files]
synth = "build/flow/top/results/asap7/dibbler_shf/eco_synth/1_2_yosys.v"
odb = "build/flow/top/results/asap7/dibbler_shf/eco_patch/6_final.odb"
gds = "build/flow/top/results/asap7/dibbler_shf/eco_patch/6_final.gds"

# the patched constraints bound ring_rst_n's path into the core
[[mode]]
name = "func"
sdc = ["build/eco/source/constraints/dibbler_shf.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/source/constraints/dibbler_shf.sdc"]

# the ring side follows the core's synchronized reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.sync_out"]
reason = "the core's reset, already synchronized on clk, into a two-stage synchronizer on ring_clk that drops BIST starts and counter clears during a core reset"

# the ECO's start is release 1.0's final database
[frozen]
start = "build/flow/top/results/asap7/dibbler_shf/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.command_commit_q*", "u_config.release_count_q*", "u_config.u_core_reset_seen_sync*",
  "u_config.status_armed_q*", "_41691_", "_41692_", "_41693_", "_41694_", "_44643_",
  "hold28692", "hold36134", "hold39985",
]
reason = "release 1.1 is a functional ECO on release 1.0's routed top. The patch adds ten flops, which join the clock tree, and removes status_armed_q with five gates of its logic and three hold buffers that the change leaves without loads (eco_patch_cells.txt in the variant's results lists them). Fill cells are taken out where the new cells go and put back around them, and the check does not count them. No other cell moves."

[[goal]]
figure = "cells_moved"
max = 0

# the patch's own cells: ten flops, their logic, a scan-enable inverter and
# two enable gates for each of the 16 SRAMs, the scan hand-off's delay cells,
# and the reset gates of cmd_ready and both requests with their reset copy and
# its three inverters
[[goal]]
figure = "cells_added"
max = 129

# status_armed_q, five gates of its logic and three hold buffers left without loads
[[goal]]
figure = "cells_removed"
max = 9
