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
