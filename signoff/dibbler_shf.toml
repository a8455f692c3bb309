include = "signoff/dibbler_shf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/results/asap7/dibbler_shf/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/dibbler_shf/base/6_final.odb"
gds = "build/flow/top/results/asap7/dibbler_shf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dibbler_shf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dibbler_shf_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "shf_tile"
lef = "build/views/shf_tile.lef"
gds = "build/views/shf_tile.gds"
lib = { slow = "build/views/shf_tile_slow.lib", fast = "build/views/shf_tile_fast.lib", typical = "build/views/shf_tile_typical.lib" }
