# Dibbler-SHF top sign-off

include = "signoff/dibbler_shf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/results/asap7/dibbler_shf/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/dibbler_shf/base/6_final.odb"
gds = "build/flow/top/results/asap7/dibbler_shf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dibbler_shf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dibbler_shf.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "shf_tile"
lef = "build/views/shf_tile.lef"
gds = "build/views/shf_tile.gds"
lib = { slow = "build/views/shf_tile_slow.lib", fast = "build/views/shf_tile_fast.lib", typical = "build/views/shf_tile_typical.lib" }

# scan ports in functional mode, where scan_en holds the chains
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan flops replace the plain ones after floorplan, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
