# Crossbar tile sign-off

include = "signoff/shf_tile.limits.toml"
design = "designs/shf_tile.json"

[files]
synth = "build/flow/tile/results/asap7/shf_tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/asap7/shf_tile/eco/6_final.odb"
gds = "build/flow/tile/results/asap7/shf_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shf_tile.sdc"]

# staging data from the SRAM read through the set multiplexers and the spine
# the earliest is the SRAM's clock-to-output with its 10% early derate, less the clock skew to the tile
[[timing.port]]
name = ["stage_data*"]
modes = ["func"]
input_ns = [0.150, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# selects, valid and reset from the read sequencer at the south center, through at least three repeaters
[[timing.port]]
name = ["stage_select*", "stage_valid", "rst_n"]
modes = ["func"]
input_ns = [0.030, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# crossbar outputs to the registers of the north band
[[timing.port]]
name = ["xbar_data*", "xbar_valid"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan ports in functional mode, where the chains are held by scan_en
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# staging data and selects in scan shift, from the same SRAMs and registers as in func
[[timing.port]]
name = ["stage_data*"]
modes = ["shift"]
input_ns = [0.150, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["stage_select*", "stage_valid", "rst_n"]
modes = ["shift"]
input_ns = [0.030, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan flops replace the plain ones after floorplan, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# the SRAM macros of the surrounding top, which the tile's bench runs in
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# peak load, fed at the M6 supply pins
[power]
workload = "test=workload"

# the tile's registers reset synchronously from the top's synchronizer, so scan mode has nothing to bypass here
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "kept in the tile's scan interface for the top's chains; the tile has no reset synchronizer for it to bypass"
