# Dibbler-SHF top sign-off, release 1.1 ECO

include = ["signoff/dibbler_shf.limits.toml", "signoff/dibbler_shf_common.toml"]
name = "dibbler_shf-eco"
design = "build/eco/design.json"

[files]
synth = "build/flow/top/results/asap7/dibbler_shf/eco_synth/1_2_yosys.v"
odb = "build/flow/top/results/asap7/dibbler_shf/eco_patch/6_final.odb"
gds = "build/flow/top/results/asap7/dibbler_shf/eco_patch/6_final.gds"

# the ring side follows the core's synchronized reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.sync_out"]
reason = "the core's reset, already synchronized on clk, into a two-stage synchronizer on ring_clk that drops BIST starts and counter clears during a core reset"

# the ECO's start is release 1.0's final database
[frozen]
start = "build/flow/top/results/asap7/dibbler_shf/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on release 1.0's routed top: only the patch's cells are added or removed, and no other cell moves"

[[goal]]
figure = "cells_moved"
max = 0
