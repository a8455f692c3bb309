# Dibbler-SHF top sign-off

include = ["signoff/dibbler_shf.limits.toml", "signoff/dibbler_shf_common.toml"]
design = "design.json"

[files]
synth = "build/flow/top/results/asap7/dibbler_shf/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/dibbler_shf/eco/6_final.odb"
gds = "build/flow/top/results/asap7/dibbler_shf/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dibbler_shf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dibbler_shf.sdc"]
