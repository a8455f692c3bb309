# Dibbler-SHF top sign-off settings of every variant

# the flat top holds eight tiles and 16 SRAMs, so every tool gets three times its time
patience = 3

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
# the tiles' scan inputs are held too, because the chains reach them through lockup latches that the RTL lacks, and a tile ignores them while scan_en is low
[[inserted]]
hold = { scan_en = 0, "g_tile*u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latches into the tiles are added by the flow after synthesis"

# synthesis maps each tile's select table as a table with registered outputs, ahead of the layout and group registers
[[retimed]]
registers = ["g_tile*u_select_stage*"]
reason = "each tile's select table is moved ahead of its layout and group registers, which then hold the decoded selects"

# bits 63:20 of a command are reserved and ignored, as the interface specification gives them
[[allow]]
what = "unread_input"
names = ["cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "the command's bits 63:20 are reserved and ignored"

# the core and ring domains exchange profiles and status by two four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config.command_request_q", "u_config.command_acknowledge_q", "u_config.status_request_q", "u_config.status_acknowledge_q", "u_config.profiles_valid"]
reason = "handshake requests, acknowledges and the profiles-valid flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.command_format_q", "u_config.command_saturate_q", "u_config.command_start_q", "u_config.command_clear_q", "u_config.holding_status_q", "u_config.holding_count_q"]
reason = "words that the handshake holds stable; the far side loads them only on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized on assertion and release; scan mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, synchronized into both domains on assertion and release; scan mode bypasses it"

# lockup latches where a chain passes from the top's flops into a tile
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last top flop's scan bit for half a cycle, so that the tile's later clock does not take it early in shift"

# peak load, fed at the bumps
# Each SRAM counts 6 mW at one access per cycle, of which its Liberty gives 2.83 mW.
[power]
workload = "test=workload"
macro_mw.fakeram7_64x256 = 3.17
# feed points on the M9 straps under each bump, from scripts/bump_map.py
sources.VDD = [
  ["M9", 17.54, 18.0], ["M9", 17.54, 20.0], ["M9", 17.54, 22.0], ["M9", 17.54, 24.0], ["M9", 17.54, 26.0], ["M9", 17.54, 28.0], ["M9", 17.54, 30.0], ["M9", 17.54, 32.0],
  ["M9", 23.08, 18.0], ["M9", 23.08, 20.0], ["M9", 23.08, 22.0], ["M9", 23.08, 24.0], ["M9", 23.08, 26.0], ["M9", 23.08, 28.0], ["M9", 23.08, 30.0], ["M9", 23.08, 32.0],
  ["M9", 29.08, 18.0], ["M9", 29.08, 20.0], ["M9", 29.08, 22.0], ["M9", 29.08, 24.0], ["M9", 29.08, 26.0], ["M9", 29.08, 28.0], ["M9", 29.08, 30.0], ["M9", 29.08, 32.0],
  ["M9", 17.54, 118.0], ["M9", 17.54, 120.0], ["M9", 17.54, 122.0], ["M9", 17.54, 124.0], ["M9", 17.54, 126.0], ["M9", 17.54, 128.0], ["M9", 17.54, 130.0], ["M9", 17.54, 132.0],
  ["M9", 23.08, 118.0], ["M9", 23.08, 120.0], ["M9", 23.08, 122.0], ["M9", 23.08, 124.0], ["M9", 23.08, 126.0], ["M9", 23.08, 128.0], ["M9", 23.08, 130.0], ["M9", 23.08, 132.0],
  ["M9", 29.08, 118.0], ["M9", 29.08, 120.0], ["M9", 29.08, 122.0], ["M9", 29.08, 124.0], ["M9", 29.08, 126.0], ["M9", 29.08, 128.0], ["M9", 29.08, 130.0], ["M9", 29.08, 132.0],
  ["M9", 17.54, 218.0], ["M9", 17.54, 220.0], ["M9", 17.54, 222.0], ["M9", 17.54, 224.0], ["M9", 17.54, 226.0], ["M9", 17.54, 228.0], ["M9", 17.54, 230.0], ["M9", 17.54, 232.0],
  ["M9", 23.08, 218.0], ["M9", 23.08, 220.0], ["M9", 23.08, 222.0], ["M9", 23.08, 224.0], ["M9", 23.08, 226.0], ["M9", 23.08, 228.0], ["M9", 23.08, 230.0], ["M9", 23.08, 232.0],
  ["M9", 29.08, 218.0], ["M9", 29.08, 220.0], ["M9", 29.08, 222.0], ["M9", 29.08, 224.0], ["M9", 29.08, 226.0], ["M9", 29.08, 228.0], ["M9", 29.08, 230.0], ["M9", 29.08, 232.0],
  ["M9", 71.08, 68.0], ["M9", 71.08, 70.0], ["M9", 71.08, 72.0], ["M9", 71.08, 74.0], ["M9", 71.08, 76.0], ["M9", 71.08, 78.0], ["M9", 71.08, 80.0], ["M9", 71.08, 82.0],
  ["M9", 77.08, 68.0], ["M9", 77.08, 70.0], ["M9", 77.08, 72.0], ["M9", 77.08, 74.0], ["M9", 77.08, 76.0], ["M9", 77.08, 78.0], ["M9", 77.08, 80.0], ["M9", 77.08, 82.0],
  ["M9", 82.54, 68.0], ["M9", 82.54, 70.0], ["M9", 82.54, 72.0], ["M9", 82.54, 74.0], ["M9", 82.54, 76.0], ["M9", 82.54, 78.0], ["M9", 82.54, 80.0], ["M9", 82.54, 82.0],
  ["M9", 71.08, 168.0], ["M9", 71.08, 170.0], ["M9", 71.08, 172.0], ["M9", 71.08, 174.0], ["M9", 71.08, 176.0], ["M9", 71.08, 178.0], ["M9", 71.08, 180.0], ["M9", 71.08, 182.0],
  ["M9", 77.08, 168.0], ["M9", 77.08, 170.0], ["M9", 77.08, 172.0], ["M9", 77.08, 174.0], ["M9", 77.08, 176.0], ["M9", 77.08, 178.0], ["M9", 77.08, 180.0], ["M9", 77.08, 182.0],
  ["M9", 82.54, 168.0], ["M9", 82.54, 170.0], ["M9", 82.54, 172.0], ["M9", 82.54, 174.0], ["M9", 82.54, 176.0], ["M9", 82.54, 178.0], ["M9", 82.54, 180.0], ["M9", 82.54, 182.0],
  ["M9", 71.08, 268.0], ["M9", 71.08, 270.0], ["M9", 71.08, 272.0], ["M9", 71.08, 274.0], ["M9", 71.08, 276.0], ["M9", 71.08, 278.0], ["M9", 71.08, 280.0], ["M9", 71.08, 282.0],
  ["M9", 77.08, 268.0], ["M9", 77.08, 270.0], ["M9", 77.08, 272.0], ["M9", 77.08, 274.0], ["M9", 77.08, 276.0], ["M9", 77.08, 278.0], ["M9", 77.08, 280.0], ["M9", 77.08, 282.0],
  ["M9", 82.54, 268.0], ["M9", 82.54, 270.0], ["M9", 82.54, 272.0], ["M9", 82.54, 274.0], ["M9", 82.54, 276.0], ["M9", 82.54, 278.0], ["M9", 82.54, 280.0], ["M9", 82.54, 282.0],
  ["M9", 119.08, 18.0], ["M9", 119.08, 20.0], ["M9", 119.08, 22.0], ["M9", 119.08, 24.0], ["M9", 119.08, 26.0], ["M9", 119.08, 28.0], ["M9", 119.08, 30.0], ["M9", 119.08, 32.0],
  ["M9", 125.08, 18.0], ["M9", 125.08, 20.0], ["M9", 125.08, 22.0], ["M9", 125.08, 24.0], ["M9", 125.08, 26.0], ["M9", 125.08, 28.0], ["M9", 125.08, 30.0], ["M9", 125.08, 32.0],
  ["M9", 131.08, 18.0], ["M9", 131.08, 20.0], ["M9", 131.08, 22.0], ["M9", 131.08, 24.0], ["M9", 131.08, 26.0], ["M9", 131.08, 28.0], ["M9", 131.08, 30.0], ["M9", 131.08, 32.0],
  ["M9", 119.08, 118.0], ["M9", 119.08, 120.0], ["M9", 119.08, 122.0], ["M9", 119.08, 124.0], ["M9", 119.08, 126.0], ["M9", 119.08, 128.0], ["M9", 119.08, 130.0], ["M9", 119.08, 132.0],
  ["M9", 125.08, 118.0], ["M9", 125.08, 120.0], ["M9", 125.08, 122.0], ["M9", 125.08, 124.0], ["M9", 125.08, 126.0], ["M9", 125.08, 128.0], ["M9", 125.08, 130.0], ["M9", 125.08, 132.0],
  ["M9", 131.08, 118.0], ["M9", 131.08, 120.0], ["M9", 131.08, 122.0], ["M9", 131.08, 124.0], ["M9", 131.08, 126.0], ["M9", 131.08, 128.0], ["M9", 131.08, 130.0], ["M9", 131.08, 132.0],
  ["M9", 119.08, 218.0], ["M9", 119.08, 220.0], ["M9", 119.08, 222.0], ["M9", 119.08, 224.0], ["M9", 119.08, 226.0], ["M9", 119.08, 228.0], ["M9", 119.08, 230.0], ["M9", 119.08, 232.0],
  ["M9", 125.08, 218.0], ["M9", 125.08, 220.0], ["M9", 125.08, 222.0], ["M9", 125.08, 224.0], ["M9", 125.08, 226.0], ["M9", 125.08, 228.0], ["M9", 125.08, 230.0], ["M9", 125.08, 232.0],
  ["M9", 131.08, 218.0], ["M9", 131.08, 220.0], ["M9", 131.08, 222.0], ["M9", 131.08, 224.0], ["M9", 131.08, 226.0], ["M9", 131.08, 228.0], ["M9", 131.08, 230.0], ["M9", 131.08, 232.0],
  ["M9", 167.54, 68.0], ["M9", 167.54, 70.0], ["M9", 167.54, 72.0], ["M9", 167.54, 74.0], ["M9", 167.54, 76.0], ["M9", 167.54, 78.0], ["M9", 167.54, 80.0], ["M9", 167.54, 82.0],
  ["M9", 173.08, 68.0], ["M9", 173.08, 70.0], ["M9", 173.08, 72.0], ["M9", 173.08, 74.0], ["M9", 173.08, 76.0], ["M9", 173.08, 78.0], ["M9", 173.08, 80.0], ["M9", 173.08, 82.0],
  ["M9", 179.08, 68.0], ["M9", 179.08, 70.0], ["M9", 179.08, 72.0], ["M9", 179.08, 74.0], ["M9", 179.08, 76.0], ["M9", 179.08, 78.0], ["M9", 179.08, 80.0], ["M9", 179.08, 82.0],
  ["M9", 167.54, 168.0], ["M9", 167.54, 170.0], ["M9", 167.54, 172.0], ["M9", 167.54, 174.0], ["M9", 167.54, 176.0], ["M9", 167.54, 178.0], ["M9", 167.54, 180.0], ["M9", 167.54, 182.0],
  ["M9", 173.08, 168.0], ["M9", 173.08, 170.0], ["M9", 173.08, 172.0], ["M9", 173.08, 174.0], ["M9", 173.08, 176.0], ["M9", 173.08, 178.0], ["M9", 173.08, 180.0], ["M9", 173.08, 182.0],
  ["M9", 179.08, 168.0], ["M9", 179.08, 170.0], ["M9", 179.08, 172.0], ["M9", 179.08, 174.0], ["M9", 179.08, 176.0], ["M9", 179.08, 178.0], ["M9", 179.08, 180.0], ["M9", 179.08, 182.0],
  ["M9", 167.54, 268.0], ["M9", 167.54, 270.0], ["M9", 167.54, 272.0], ["M9", 167.54, 274.0], ["M9", 167.54, 276.0], ["M9", 167.54, 278.0], ["M9", 167.54, 280.0], ["M9", 167.54, 282.0],
  ["M9", 173.08, 268.0], ["M9", 173.08, 270.0], ["M9", 173.08, 272.0], ["M9", 173.08, 274.0], ["M9", 173.08, 276.0], ["M9", 173.08, 278.0], ["M9", 173.08, 280.0], ["M9", 173.08, 282.0],
  ["M9", 179.08, 268.0], ["M9", 179.08, 270.0], ["M9", 179.08, 272.0], ["M9", 179.08, 274.0], ["M9", 179.08, 276.0], ["M9", 179.08, 278.0], ["M9", 179.08, 280.0], ["M9", 179.08, 282.0],
  ["M9", 221.08, 18.0], ["M9", 221.08, 20.0], ["M9", 221.08, 22.0], ["M9", 221.08, 24.0], ["M9", 221.08, 26.0], ["M9", 221.08, 28.0], ["M9", 221.08, 30.0], ["M9", 221.08, 32.0],
  ["M9", 227.08, 18.0], ["M9", 227.08, 20.0], ["M9", 227.08, 22.0], ["M9", 227.08, 24.0], ["M9", 227.08, 26.0], ["M9", 227.08, 28.0], ["M9", 227.08, 30.0], ["M9", 227.08, 32.0],
  ["M9", 232.54, 18.0], ["M9", 232.54, 20.0], ["M9", 232.54, 22.0], ["M9", 232.54, 24.0], ["M9", 232.54, 26.0], ["M9", 232.54, 28.0], ["M9", 232.54, 30.0], ["M9", 232.54, 32.0],
  ["M9", 221.08, 118.0], ["M9", 221.08, 120.0], ["M9", 221.08, 122.0], ["M9", 221.08, 124.0], ["M9", 221.08, 126.0], ["M9", 221.08, 128.0], ["M9", 221.08, 130.0], ["M9", 221.08, 132.0],
  ["M9", 227.08, 118.0], ["M9", 227.08, 120.0], ["M9", 227.08, 122.0], ["M9", 227.08, 124.0], ["M9", 227.08, 126.0], ["M9", 227.08, 128.0], ["M9", 227.08, 130.0], ["M9", 227.08, 132.0],
  ["M9", 232.54, 118.0], ["M9", 232.54, 120.0], ["M9", 232.54, 122.0], ["M9", 232.54, 124.0], ["M9", 232.54, 126.0], ["M9", 232.54, 128.0], ["M9", 232.54, 130.0], ["M9", 232.54, 132.0],
  ["M9", 221.08, 218.0], ["M9", 221.08, 220.0], ["M9", 221.08, 222.0], ["M9", 221.08, 224.0], ["M9", 221.08, 226.0], ["M9", 221.08, 228.0], ["M9", 221.08, 230.0], ["M9", 221.08, 232.0],
  ["M9", 227.08, 218.0], ["M9", 227.08, 220.0], ["M9", 227.08, 222.0], ["M9", 227.08, 224.0], ["M9", 227.08, 226.0], ["M9", 227.08, 228.0], ["M9", 227.08, 230.0], ["M9", 227.08, 232.0],
  ["M9", 232.54, 218.0], ["M9", 232.54, 220.0], ["M9", 232.54, 222.0], ["M9", 232.54, 224.0], ["M9", 232.54, 226.0], ["M9", 232.54, 228.0], ["M9", 232.54, 230.0], ["M9", 232.54, 232.0],
  ["M9", 269.08, 68.0], ["M9", 269.08, 70.0], ["M9", 269.08, 72.0], ["M9", 269.08, 74.0], ["M9", 269.08, 76.0], ["M9", 269.08, 78.0], ["M9", 269.08, 80.0], ["M9", 269.08, 82.0],
  ["M9", 275.08, 68.0], ["M9", 275.08, 70.0], ["M9", 275.08, 72.0], ["M9", 275.08, 74.0], ["M9", 275.08, 76.0], ["M9", 275.08, 78.0], ["M9", 275.08, 80.0], ["M9", 275.08, 82.0],
  ["M9", 281.08, 68.0], ["M9", 281.08, 70.0], ["M9", 281.08, 72.0], ["M9", 281.08, 74.0], ["M9", 281.08, 76.0], ["M9", 281.08, 78.0], ["M9", 281.08, 80.0], ["M9", 281.08, 82.0],
  ["M9", 269.08, 168.0], ["M9", 269.08, 170.0], ["M9", 269.08, 172.0], ["M9", 269.08, 174.0], ["M9", 269.08, 176.0], ["M9", 269.08, 178.0], ["M9", 269.08, 180.0], ["M9", 269.08, 182.0],
  ["M9", 275.08, 168.0], ["M9", 275.08, 170.0], ["M9", 275.08, 172.0], ["M9", 275.08, 174.0], ["M9", 275.08, 176.0], ["M9", 275.08, 178.0], ["M9", 275.08, 180.0], ["M9", 275.08, 182.0],
  ["M9", 281.08, 168.0], ["M9", 281.08, 170.0], ["M9", 281.08, 172.0], ["M9", 281.08, 174.0], ["M9", 281.08, 176.0], ["M9", 281.08, 178.0], ["M9", 281.08, 180.0], ["M9", 281.08, 182.0],
  ["M9", 269.08, 268.0], ["M9", 269.08, 270.0], ["M9", 269.08, 272.0], ["M9", 269.08, 274.0], ["M9", 269.08, 276.0], ["M9", 269.08, 278.0], ["M9", 269.08, 280.0], ["M9", 269.08, 282.0],
  ["M9", 275.08, 268.0], ["M9", 275.08, 270.0], ["M9", 275.08, 272.0], ["M9", 275.08, 274.0], ["M9", 275.08, 276.0], ["M9", 275.08, 278.0], ["M9", 275.08, 280.0], ["M9", 275.08, 282.0],
  ["M9", 281.08, 268.0], ["M9", 281.08, 270.0], ["M9", 281.08, 272.0], ["M9", 281.08, 274.0], ["M9", 281.08, 276.0], ["M9", 281.08, 278.0], ["M9", 281.08, 280.0], ["M9", 281.08, 282.0],
  ["M9", 317.54, 18.0], ["M9", 317.54, 20.0], ["M9", 317.54, 22.0], ["M9", 317.54, 24.0], ["M9", 317.54, 26.0], ["M9", 317.54, 28.0], ["M9", 317.54, 30.0], ["M9", 317.54, 32.0],
  ["M9", 323.08, 18.0], ["M9", 323.08, 20.0], ["M9", 323.08, 22.0], ["M9", 323.08, 24.0], ["M9", 323.08, 26.0], ["M9", 323.08, 28.0], ["M9", 323.08, 30.0], ["M9", 323.08, 32.0],
  ["M9", 329.08, 18.0], ["M9", 329.08, 20.0], ["M9", 329.08, 22.0], ["M9", 329.08, 24.0], ["M9", 329.08, 26.0], ["M9", 329.08, 28.0], ["M9", 329.08, 30.0], ["M9", 329.08, 32.0],
  ["M9", 317.54, 118.0], ["M9", 317.54, 120.0], ["M9", 317.54, 122.0], ["M9", 317.54, 124.0], ["M9", 317.54, 126.0], ["M9", 317.54, 128.0], ["M9", 317.54, 130.0], ["M9", 317.54, 132.0],
  ["M9", 323.08, 118.0], ["M9", 323.08, 120.0], ["M9", 323.08, 122.0], ["M9", 323.08, 124.0], ["M9", 323.08, 126.0], ["M9", 323.08, 128.0], ["M9", 323.08, 130.0], ["M9", 323.08, 132.0],
  ["M9", 329.08, 118.0], ["M9", 329.08, 120.0], ["M9", 329.08, 122.0], ["M9", 329.08, 124.0], ["M9", 329.08, 126.0], ["M9", 329.08, 128.0], ["M9", 329.08, 130.0], ["M9", 329.08, 132.0],
  ["M9", 317.54, 218.0], ["M9", 317.54, 220.0], ["M9", 317.54, 222.0], ["M9", 317.54, 224.0], ["M9", 317.54, 226.0], ["M9", 317.54, 228.0], ["M9", 317.54, 230.0], ["M9", 317.54, 232.0],
  ["M9", 323.08, 218.0], ["M9", 323.08, 220.0], ["M9", 323.08, 222.0], ["M9", 323.08, 224.0], ["M9", 323.08, 226.0], ["M9", 323.08, 228.0], ["M9", 323.08, 230.0], ["M9", 323.08, 232.0],
  ["M9", 329.08, 218.0], ["M9", 329.08, 220.0], ["M9", 329.08, 222.0], ["M9", 329.08, 224.0], ["M9", 329.08, 226.0], ["M9", 329.08, 228.0], ["M9", 329.08, 230.0], ["M9", 329.08, 232.0],
  ["M9", 371.08, 68.0], ["M9", 371.08, 70.0], ["M9", 371.08, 72.0], ["M9", 371.08, 74.0], ["M9", 371.08, 76.0], ["M9", 371.08, 78.0], ["M9", 371.08, 80.0], ["M9", 371.08, 82.0],
  ["M9", 377.08, 68.0], ["M9", 377.08, 70.0], ["M9", 377.08, 72.0], ["M9", 377.08, 74.0], ["M9", 377.08, 76.0], ["M9", 377.08, 78.0], ["M9", 377.08, 80.0], ["M9", 377.08, 82.0],
  ["M9", 382.54, 68.0], ["M9", 382.54, 70.0], ["M9", 382.54, 72.0], ["M9", 382.54, 74.0], ["M9", 382.54, 76.0], ["M9", 382.54, 78.0], ["M9", 382.54, 80.0], ["M9", 382.54, 82.0],
  ["M9", 371.08, 168.0], ["M9", 371.08, 170.0], ["M9", 371.08, 172.0], ["M9", 371.08, 174.0], ["M9", 371.08, 176.0], ["M9", 371.08, 178.0], ["M9", 371.08, 180.0], ["M9", 371.08, 182.0],
  ["M9", 377.08, 168.0], ["M9", 377.08, 170.0], ["M9", 377.08, 172.0], ["M9", 377.08, 174.0], ["M9", 377.08, 176.0], ["M9", 377.08, 178.0], ["M9", 377.08, 180.0], ["M9", 377.08, 182.0],
  ["M9", 382.54, 168.0], ["M9", 382.54, 170.0], ["M9", 382.54, 172.0], ["M9", 382.54, 174.0], ["M9", 382.54, 176.0], ["M9", 382.54, 178.0], ["M9", 382.54, 180.0], ["M9", 382.54, 182.0],
  ["M9", 371.08, 268.0], ["M9", 371.08, 270.0], ["M9", 371.08, 272.0], ["M9", 371.08, 274.0], ["M9", 371.08, 276.0], ["M9", 371.08, 278.0], ["M9", 371.08, 280.0], ["M9", 371.08, 282.0],
  ["M9", 377.08, 268.0], ["M9", 377.08, 270.0], ["M9", 377.08, 272.0], ["M9", 377.08, 274.0], ["M9", 377.08, 276.0], ["M9", 377.08, 278.0], ["M9", 377.08, 280.0], ["M9", 377.08, 282.0],
  ["M9", 382.54, 268.0], ["M9", 382.54, 270.0], ["M9", 382.54, 272.0], ["M9", 382.54, 274.0], ["M9", 382.54, 276.0], ["M9", 382.54, 278.0], ["M9", 382.54, 280.0], ["M9", 382.54, 282.0],
  ["M9", 419.08, 18.0], ["M9", 419.08, 20.0], ["M9", 419.08, 22.0], ["M9", 419.08, 24.0], ["M9", 419.08, 26.0], ["M9", 419.08, 28.0], ["M9", 419.08, 30.0], ["M9", 419.08, 32.0],
  ["M9", 425.08, 18.0], ["M9", 425.08, 20.0], ["M9", 425.08, 22.0], ["M9", 425.08, 24.0], ["M9", 425.08, 26.0], ["M9", 425.08, 28.0], ["M9", 425.08, 30.0], ["M9", 425.08, 32.0],
  ["M9", 431.08, 18.0], ["M9", 431.08, 20.0], ["M9", 431.08, 22.0], ["M9", 431.08, 24.0], ["M9", 431.08, 26.0], ["M9", 431.08, 28.0], ["M9", 431.08, 30.0], ["M9", 431.08, 32.0],
  ["M9", 419.08, 118.0], ["M9", 419.08, 120.0], ["M9", 419.08, 122.0], ["M9", 419.08, 124.0], ["M9", 419.08, 126.0], ["M9", 419.08, 128.0], ["M9", 419.08, 130.0], ["M9", 419.08, 132.0],
  ["M9", 425.08, 118.0], ["M9", 425.08, 120.0], ["M9", 425.08, 122.0], ["M9", 425.08, 124.0], ["M9", 425.08, 126.0], ["M9", 425.08, 128.0], ["M9", 425.08, 130.0], ["M9", 425.08, 132.0],
  ["M9", 431.08, 118.0], ["M9", 431.08, 120.0], ["M9", 431.08, 122.0], ["M9", 431.08, 124.0], ["M9", 431.08, 126.0], ["M9", 431.08, 128.0], ["M9", 431.08, 130.0], ["M9", 431.08, 132.0],
  ["M9", 419.08, 218.0], ["M9", 419.08, 220.0], ["M9", 419.08, 222.0], ["M9", 419.08, 224.0], ["M9", 419.08, 226.0], ["M9", 419.08, 228.0], ["M9", 419.08, 230.0], ["M9", 419.08, 232.0],
  ["M9", 425.08, 218.0], ["M9", 425.08, 220.0], ["M9", 425.08, 222.0], ["M9", 425.08, 224.0], ["M9", 425.08, 226.0], ["M9", 425.08, 228.0], ["M9", 425.08, 230.0], ["M9", 425.08, 232.0],
  ["M9", 431.08, 218.0], ["M9", 431.08, 220.0], ["M9", 431.08, 222.0], ["M9", 431.08, 224.0], ["M9", 431.08, 226.0], ["M9", 431.08, 228.0], ["M9", 431.08, 230.0], ["M9", 431.08, 232.0],
  ["M9", 467.54, 68.0], ["M9", 467.54, 70.0], ["M9", 467.54, 72.0], ["M9", 467.54, 74.0], ["M9", 467.54, 76.0], ["M9", 467.54, 78.0], ["M9", 467.54, 80.0], ["M9", 467.54, 82.0],
  ["M9", 473.08, 68.0], ["M9", 473.08, 70.0], ["M9", 473.08, 72.0], ["M9", 473.08, 74.0], ["M9", 473.08, 76.0], ["M9", 473.08, 78.0], ["M9", 473.08, 80.0], ["M9", 473.08, 82.0],
  ["M9", 479.08, 68.0], ["M9", 479.08, 70.0], ["M9", 479.08, 72.0], ["M9", 479.08, 74.0], ["M9", 479.08, 76.0], ["M9", 479.08, 78.0], ["M9", 479.08, 80.0], ["M9", 479.08, 82.0],
  ["M9", 467.54, 168.0], ["M9", 467.54, 170.0], ["M9", 467.54, 172.0], ["M9", 467.54, 174.0], ["M9", 467.54, 176.0], ["M9", 467.54, 178.0], ["M9", 467.54, 180.0], ["M9", 467.54, 182.0],
  ["M9", 473.08, 168.0], ["M9", 473.08, 170.0], ["M9", 473.08, 172.0], ["M9", 473.08, 174.0], ["M9", 473.08, 176.0], ["M9", 473.08, 178.0], ["M9", 473.08, 180.0], ["M9", 473.08, 182.0],
  ["M9", 479.08, 168.0], ["M9", 479.08, 170.0], ["M9", 479.08, 172.0], ["M9", 479.08, 174.0], ["M9", 479.08, 176.0], ["M9", 479.08, 178.0], ["M9", 479.08, 180.0], ["M9", 479.08, 182.0],
  ["M9", 467.54, 268.0], ["M9", 467.54, 270.0], ["M9", 467.54, 272.0], ["M9", 467.54, 274.0], ["M9", 467.54, 276.0], ["M9", 467.54, 278.0], ["M9", 467.54, 280.0], ["M9", 467.54, 282.0],
  ["M9", 473.08, 268.0], ["M9", 473.08, 270.0], ["M9", 473.08, 272.0], ["M9", 473.08, 274.0], ["M9", 473.08, 276.0], ["M9", 473.08, 278.0], ["M9", 473.08, 280.0], ["M9", 473.08, 282.0],
  ["M9", 479.08, 268.0], ["M9", 479.08, 270.0], ["M9", 479.08, 272.0], ["M9", 479.08, 274.0], ["M9", 479.08, 276.0], ["M9", 479.08, 278.0], ["M9", 479.08, 280.0], ["M9", 479.08, 282.0],
]
sources.VSS = [
  ["M9", 20.08, 68.0], ["M9", 20.08, 70.0], ["M9", 20.08, 72.0], ["M9", 20.08, 74.0], ["M9", 20.08, 76.0], ["M9", 20.08, 78.0], ["M9", 20.08, 80.0], ["M9", 20.08, 82.0],
  ["M9", 26.08, 68.0], ["M9", 26.08, 70.0], ["M9", 26.08, 72.0], ["M9", 26.08, 74.0], ["M9", 26.08, 76.0], ["M9", 26.08, 78.0], ["M9", 26.08, 80.0], ["M9", 26.08, 82.0],
  ["M9", 32.04, 68.0], ["M9", 32.04, 70.0], ["M9", 32.04, 72.0], ["M9", 32.04, 74.0], ["M9", 32.04, 76.0], ["M9", 32.04, 78.0], ["M9", 32.04, 80.0], ["M9", 32.04, 82.0],
  ["M9", 20.08, 168.0], ["M9", 20.08, 170.0], ["M9", 20.08, 172.0], ["M9", 20.08, 174.0], ["M9", 20.08, 176.0], ["M9", 20.08, 178.0], ["M9", 20.08, 180.0], ["M9", 20.08, 182.0],
  ["M9", 26.08, 168.0], ["M9", 26.08, 170.0], ["M9", 26.08, 172.0], ["M9", 26.08, 174.0], ["M9", 26.08, 176.0], ["M9", 26.08, 178.0], ["M9", 26.08, 180.0], ["M9", 26.08, 182.0],
  ["M9", 32.04, 168.0], ["M9", 32.04, 170.0], ["M9", 32.04, 172.0], ["M9", 32.04, 174.0], ["M9", 32.04, 176.0], ["M9", 32.04, 178.0], ["M9", 32.04, 180.0], ["M9", 32.04, 182.0],
  ["M9", 20.08, 268.0], ["M9", 20.08, 270.0], ["M9", 20.08, 272.0], ["M9", 20.08, 274.0], ["M9", 20.08, 276.0], ["M9", 20.08, 278.0], ["M9", 20.08, 280.0], ["M9", 20.08, 282.0],
  ["M9", 26.08, 268.0], ["M9", 26.08, 270.0], ["M9", 26.08, 272.0], ["M9", 26.08, 274.0], ["M9", 26.08, 276.0], ["M9", 26.08, 278.0], ["M9", 26.08, 280.0], ["M9", 26.08, 282.0],
  ["M9", 32.04, 268.0], ["M9", 32.04, 270.0], ["M9", 32.04, 272.0], ["M9", 32.04, 274.0], ["M9", 32.04, 276.0], ["M9", 32.04, 278.0], ["M9", 32.04, 280.0], ["M9", 32.04, 282.0],
  ["M9", 68.08, 18.0], ["M9", 68.08, 20.0], ["M9", 68.08, 22.0], ["M9", 68.08, 24.0], ["M9", 68.08, 26.0], ["M9", 68.08, 28.0], ["M9", 68.08, 30.0], ["M9", 68.08, 32.0],
  ["M9", 74.08, 18.0], ["M9", 74.08, 20.0], ["M9", 74.08, 22.0], ["M9", 74.08, 24.0], ["M9", 74.08, 26.0], ["M9", 74.08, 28.0], ["M9", 74.08, 30.0], ["M9", 74.08, 32.0],
  ["M9", 80.08, 18.0], ["M9", 80.08, 20.0], ["M9", 80.08, 22.0], ["M9", 80.08, 24.0], ["M9", 80.08, 26.0], ["M9", 80.08, 28.0], ["M9", 80.08, 30.0], ["M9", 80.08, 32.0],
  ["M9", 68.08, 118.0], ["M9", 68.08, 120.0], ["M9", 68.08, 122.0], ["M9", 68.08, 124.0], ["M9", 68.08, 126.0], ["M9", 68.08, 128.0], ["M9", 68.08, 130.0], ["M9", 68.08, 132.0],
  ["M9", 74.08, 118.0], ["M9", 74.08, 120.0], ["M9", 74.08, 122.0], ["M9", 74.08, 124.0], ["M9", 74.08, 126.0], ["M9", 74.08, 128.0], ["M9", 74.08, 130.0], ["M9", 74.08, 132.0],
  ["M9", 80.08, 118.0], ["M9", 80.08, 120.0], ["M9", 80.08, 122.0], ["M9", 80.08, 124.0], ["M9", 80.08, 126.0], ["M9", 80.08, 128.0], ["M9", 80.08, 130.0], ["M9", 80.08, 132.0],
  ["M9", 68.08, 218.0], ["M9", 68.08, 220.0], ["M9", 68.08, 222.0], ["M9", 68.08, 224.0], ["M9", 68.08, 226.0], ["M9", 68.08, 228.0], ["M9", 68.08, 230.0], ["M9", 68.08, 232.0],
  ["M9", 74.08, 218.0], ["M9", 74.08, 220.0], ["M9", 74.08, 222.0], ["M9", 74.08, 224.0], ["M9", 74.08, 226.0], ["M9", 74.08, 228.0], ["M9", 74.08, 230.0], ["M9", 74.08, 232.0],
  ["M9", 80.08, 218.0], ["M9", 80.08, 220.0], ["M9", 80.08, 222.0], ["M9", 80.08, 224.0], ["M9", 80.08, 226.0], ["M9", 80.08, 228.0], ["M9", 80.08, 230.0], ["M9", 80.08, 232.0],
  ["M9", 117.04, 68.0], ["M9", 117.04, 70.0], ["M9", 117.04, 72.0], ["M9", 117.04, 74.0], ["M9", 117.04, 76.0], ["M9", 117.04, 78.0], ["M9", 117.04, 80.0], ["M9", 117.04, 82.0],
  ["M9", 122.08, 68.0], ["M9", 122.08, 70.0], ["M9", 122.08, 72.0], ["M9", 122.08, 74.0], ["M9", 122.08, 76.0], ["M9", 122.08, 78.0], ["M9", 122.08, 80.0], ["M9", 122.08, 82.0],
  ["M9", 128.08, 68.0], ["M9", 128.08, 70.0], ["M9", 128.08, 72.0], ["M9", 128.08, 74.0], ["M9", 128.08, 76.0], ["M9", 128.08, 78.0], ["M9", 128.08, 80.0], ["M9", 128.08, 82.0],
  ["M9", 117.04, 168.0], ["M9", 117.04, 170.0], ["M9", 117.04, 172.0], ["M9", 117.04, 174.0], ["M9", 117.04, 176.0], ["M9", 117.04, 178.0], ["M9", 117.04, 180.0], ["M9", 117.04, 182.0],
  ["M9", 122.08, 168.0], ["M9", 122.08, 170.0], ["M9", 122.08, 172.0], ["M9", 122.08, 174.0], ["M9", 122.08, 176.0], ["M9", 122.08, 178.0], ["M9", 122.08, 180.0], ["M9", 122.08, 182.0],
  ["M9", 128.08, 168.0], ["M9", 128.08, 170.0], ["M9", 128.08, 172.0], ["M9", 128.08, 174.0], ["M9", 128.08, 176.0], ["M9", 128.08, 178.0], ["M9", 128.08, 180.0], ["M9", 128.08, 182.0],
  ["M9", 117.04, 268.0], ["M9", 117.04, 270.0], ["M9", 117.04, 272.0], ["M9", 117.04, 274.0], ["M9", 117.04, 276.0], ["M9", 117.04, 278.0], ["M9", 117.04, 280.0], ["M9", 117.04, 282.0],
  ["M9", 122.08, 268.0], ["M9", 122.08, 270.0], ["M9", 122.08, 272.0], ["M9", 122.08, 274.0], ["M9", 122.08, 276.0], ["M9", 122.08, 278.0], ["M9", 122.08, 280.0], ["M9", 122.08, 282.0],
  ["M9", 128.08, 268.0], ["M9", 128.08, 270.0], ["M9", 128.08, 272.0], ["M9", 128.08, 274.0], ["M9", 128.08, 276.0], ["M9", 128.08, 278.0], ["M9", 128.08, 280.0], ["M9", 128.08, 282.0],
  ["M9", 170.08, 18.0], ["M9", 170.08, 20.0], ["M9", 170.08, 22.0], ["M9", 170.08, 24.0], ["M9", 170.08, 26.0], ["M9", 170.08, 28.0], ["M9", 170.08, 30.0], ["M9", 170.08, 32.0],
  ["M9", 176.08, 18.0], ["M9", 176.08, 20.0], ["M9", 176.08, 22.0], ["M9", 176.08, 24.0], ["M9", 176.08, 26.0], ["M9", 176.08, 28.0], ["M9", 176.08, 30.0], ["M9", 176.08, 32.0],
  ["M9", 182.04, 18.0], ["M9", 182.04, 20.0], ["M9", 182.04, 22.0], ["M9", 182.04, 24.0], ["M9", 182.04, 26.0], ["M9", 182.04, 28.0], ["M9", 182.04, 30.0], ["M9", 182.04, 32.0],
  ["M9", 170.08, 118.0], ["M9", 170.08, 120.0], ["M9", 170.08, 122.0], ["M9", 170.08, 124.0], ["M9", 170.08, 126.0], ["M9", 170.08, 128.0], ["M9", 170.08, 130.0], ["M9", 170.08, 132.0],
  ["M9", 176.08, 118.0], ["M9", 176.08, 120.0], ["M9", 176.08, 122.0], ["M9", 176.08, 124.0], ["M9", 176.08, 126.0], ["M9", 176.08, 128.0], ["M9", 176.08, 130.0], ["M9", 176.08, 132.0],
  ["M9", 182.04, 118.0], ["M9", 182.04, 120.0], ["M9", 182.04, 122.0], ["M9", 182.04, 124.0], ["M9", 182.04, 126.0], ["M9", 182.04, 128.0], ["M9", 182.04, 130.0], ["M9", 182.04, 132.0],
  ["M9", 170.08, 218.0], ["M9", 170.08, 220.0], ["M9", 170.08, 222.0], ["M9", 170.08, 224.0], ["M9", 170.08, 226.0], ["M9", 170.08, 228.0], ["M9", 170.08, 230.0], ["M9", 170.08, 232.0],
  ["M9", 176.08, 218.0], ["M9", 176.08, 220.0], ["M9", 176.08, 222.0], ["M9", 176.08, 224.0], ["M9", 176.08, 226.0], ["M9", 176.08, 228.0], ["M9", 176.08, 230.0], ["M9", 176.08, 232.0],
  ["M9", 182.04, 218.0], ["M9", 182.04, 220.0], ["M9", 182.04, 222.0], ["M9", 182.04, 224.0], ["M9", 182.04, 226.0], ["M9", 182.04, 228.0], ["M9", 182.04, 230.0], ["M9", 182.04, 232.0],
  ["M9", 218.08, 68.0], ["M9", 218.08, 70.0], ["M9", 218.08, 72.0], ["M9", 218.08, 74.0], ["M9", 218.08, 76.0], ["M9", 218.08, 78.0], ["M9", 218.08, 80.0], ["M9", 218.08, 82.0],
  ["M9", 224.08, 68.0], ["M9", 224.08, 70.0], ["M9", 224.08, 72.0], ["M9", 224.08, 74.0], ["M9", 224.08, 76.0], ["M9", 224.08, 78.0], ["M9", 224.08, 80.0], ["M9", 224.08, 82.0],
  ["M9", 230.08, 68.0], ["M9", 230.08, 70.0], ["M9", 230.08, 72.0], ["M9", 230.08, 74.0], ["M9", 230.08, 76.0], ["M9", 230.08, 78.0], ["M9", 230.08, 80.0], ["M9", 230.08, 82.0],
  ["M9", 218.08, 168.0], ["M9", 218.08, 170.0], ["M9", 218.08, 172.0], ["M9", 218.08, 174.0], ["M9", 218.08, 176.0], ["M9", 218.08, 178.0], ["M9", 218.08, 180.0], ["M9", 218.08, 182.0],
  ["M9", 224.08, 168.0], ["M9", 224.08, 170.0], ["M9", 224.08, 172.0], ["M9", 224.08, 174.0], ["M9", 224.08, 176.0], ["M9", 224.08, 178.0], ["M9", 224.08, 180.0], ["M9", 224.08, 182.0],
  ["M9", 230.08, 168.0], ["M9", 230.08, 170.0], ["M9", 230.08, 172.0], ["M9", 230.08, 174.0], ["M9", 230.08, 176.0], ["M9", 230.08, 178.0], ["M9", 230.08, 180.0], ["M9", 230.08, 182.0],
  ["M9", 218.08, 268.0], ["M9", 218.08, 270.0], ["M9", 218.08, 272.0], ["M9", 218.08, 274.0], ["M9", 218.08, 276.0], ["M9", 218.08, 278.0], ["M9", 218.08, 280.0], ["M9", 218.08, 282.0],
  ["M9", 224.08, 268.0], ["M9", 224.08, 270.0], ["M9", 224.08, 272.0], ["M9", 224.08, 274.0], ["M9", 224.08, 276.0], ["M9", 224.08, 278.0], ["M9", 224.08, 280.0], ["M9", 224.08, 282.0],
  ["M9", 230.08, 268.0], ["M9", 230.08, 270.0], ["M9", 230.08, 272.0], ["M9", 230.08, 274.0], ["M9", 230.08, 276.0], ["M9", 230.08, 278.0], ["M9", 230.08, 280.0], ["M9", 230.08, 282.0],
  ["M9", 267.04, 18.0], ["M9", 267.04, 20.0], ["M9", 267.04, 22.0], ["M9", 267.04, 24.0], ["M9", 267.04, 26.0], ["M9", 267.04, 28.0], ["M9", 267.04, 30.0], ["M9", 267.04, 32.0],
  ["M9", 272.08, 18.0], ["M9", 272.08, 20.0], ["M9", 272.08, 22.0], ["M9", 272.08, 24.0], ["M9", 272.08, 26.0], ["M9", 272.08, 28.0], ["M9", 272.08, 30.0], ["M9", 272.08, 32.0],
  ["M9", 278.08, 18.0], ["M9", 278.08, 20.0], ["M9", 278.08, 22.0], ["M9", 278.08, 24.0], ["M9", 278.08, 26.0], ["M9", 278.08, 28.0], ["M9", 278.08, 30.0], ["M9", 278.08, 32.0],
  ["M9", 267.04, 118.0], ["M9", 267.04, 120.0], ["M9", 267.04, 122.0], ["M9", 267.04, 124.0], ["M9", 267.04, 126.0], ["M9", 267.04, 128.0], ["M9", 267.04, 130.0], ["M9", 267.04, 132.0],
  ["M9", 272.08, 118.0], ["M9", 272.08, 120.0], ["M9", 272.08, 122.0], ["M9", 272.08, 124.0], ["M9", 272.08, 126.0], ["M9", 272.08, 128.0], ["M9", 272.08, 130.0], ["M9", 272.08, 132.0],
  ["M9", 278.08, 118.0], ["M9", 278.08, 120.0], ["M9", 278.08, 122.0], ["M9", 278.08, 124.0], ["M9", 278.08, 126.0], ["M9", 278.08, 128.0], ["M9", 278.08, 130.0], ["M9", 278.08, 132.0],
  ["M9", 267.04, 218.0], ["M9", 267.04, 220.0], ["M9", 267.04, 222.0], ["M9", 267.04, 224.0], ["M9", 267.04, 226.0], ["M9", 267.04, 228.0], ["M9", 267.04, 230.0], ["M9", 267.04, 232.0],
  ["M9", 272.08, 218.0], ["M9", 272.08, 220.0], ["M9", 272.08, 222.0], ["M9", 272.08, 224.0], ["M9", 272.08, 226.0], ["M9", 272.08, 228.0], ["M9", 272.08, 230.0], ["M9", 272.08, 232.0],
  ["M9", 278.08, 218.0], ["M9", 278.08, 220.0], ["M9", 278.08, 222.0], ["M9", 278.08, 224.0], ["M9", 278.08, 226.0], ["M9", 278.08, 228.0], ["M9", 278.08, 230.0], ["M9", 278.08, 232.0],
  ["M9", 320.08, 68.0], ["M9", 320.08, 70.0], ["M9", 320.08, 72.0], ["M9", 320.08, 74.0], ["M9", 320.08, 76.0], ["M9", 320.08, 78.0], ["M9", 320.08, 80.0], ["M9", 320.08, 82.0],
  ["M9", 326.08, 68.0], ["M9", 326.08, 70.0], ["M9", 326.08, 72.0], ["M9", 326.08, 74.0], ["M9", 326.08, 76.0], ["M9", 326.08, 78.0], ["M9", 326.08, 80.0], ["M9", 326.08, 82.0],
  ["M9", 332.04, 68.0], ["M9", 332.04, 70.0], ["M9", 332.04, 72.0], ["M9", 332.04, 74.0], ["M9", 332.04, 76.0], ["M9", 332.04, 78.0], ["M9", 332.04, 80.0], ["M9", 332.04, 82.0],
  ["M9", 320.08, 168.0], ["M9", 320.08, 170.0], ["M9", 320.08, 172.0], ["M9", 320.08, 174.0], ["M9", 320.08, 176.0], ["M9", 320.08, 178.0], ["M9", 320.08, 180.0], ["M9", 320.08, 182.0],
  ["M9", 326.08, 168.0], ["M9", 326.08, 170.0], ["M9", 326.08, 172.0], ["M9", 326.08, 174.0], ["M9", 326.08, 176.0], ["M9", 326.08, 178.0], ["M9", 326.08, 180.0], ["M9", 326.08, 182.0],
  ["M9", 332.04, 168.0], ["M9", 332.04, 170.0], ["M9", 332.04, 172.0], ["M9", 332.04, 174.0], ["M9", 332.04, 176.0], ["M9", 332.04, 178.0], ["M9", 332.04, 180.0], ["M9", 332.04, 182.0],
  ["M9", 320.08, 268.0], ["M9", 320.08, 270.0], ["M9", 320.08, 272.0], ["M9", 320.08, 274.0], ["M9", 320.08, 276.0], ["M9", 320.08, 278.0], ["M9", 320.08, 280.0], ["M9", 320.08, 282.0],
  ["M9", 326.08, 268.0], ["M9", 326.08, 270.0], ["M9", 326.08, 272.0], ["M9", 326.08, 274.0], ["M9", 326.08, 276.0], ["M9", 326.08, 278.0], ["M9", 326.08, 280.0], ["M9", 326.08, 282.0],
  ["M9", 332.04, 268.0], ["M9", 332.04, 270.0], ["M9", 332.04, 272.0], ["M9", 332.04, 274.0], ["M9", 332.04, 276.0], ["M9", 332.04, 278.0], ["M9", 332.04, 280.0], ["M9", 332.04, 282.0],
  ["M9", 368.08, 18.0], ["M9", 368.08, 20.0], ["M9", 368.08, 22.0], ["M9", 368.08, 24.0], ["M9", 368.08, 26.0], ["M9", 368.08, 28.0], ["M9", 368.08, 30.0], ["M9", 368.08, 32.0],
  ["M9", 374.08, 18.0], ["M9", 374.08, 20.0], ["M9", 374.08, 22.0], ["M9", 374.08, 24.0], ["M9", 374.08, 26.0], ["M9", 374.08, 28.0], ["M9", 374.08, 30.0], ["M9", 374.08, 32.0],
  ["M9", 380.08, 18.0], ["M9", 380.08, 20.0], ["M9", 380.08, 22.0], ["M9", 380.08, 24.0], ["M9", 380.08, 26.0], ["M9", 380.08, 28.0], ["M9", 380.08, 30.0], ["M9", 380.08, 32.0],
  ["M9", 368.08, 118.0], ["M9", 368.08, 120.0], ["M9", 368.08, 122.0], ["M9", 368.08, 124.0], ["M9", 368.08, 126.0], ["M9", 368.08, 128.0], ["M9", 368.08, 130.0], ["M9", 368.08, 132.0],
  ["M9", 374.08, 118.0], ["M9", 374.08, 120.0], ["M9", 374.08, 122.0], ["M9", 374.08, 124.0], ["M9", 374.08, 126.0], ["M9", 374.08, 128.0], ["M9", 374.08, 130.0], ["M9", 374.08, 132.0],
  ["M9", 380.08, 118.0], ["M9", 380.08, 120.0], ["M9", 380.08, 122.0], ["M9", 380.08, 124.0], ["M9", 380.08, 126.0], ["M9", 380.08, 128.0], ["M9", 380.08, 130.0], ["M9", 380.08, 132.0],
  ["M9", 368.08, 218.0], ["M9", 368.08, 220.0], ["M9", 368.08, 222.0], ["M9", 368.08, 224.0], ["M9", 368.08, 226.0], ["M9", 368.08, 228.0], ["M9", 368.08, 230.0], ["M9", 368.08, 232.0],
  ["M9", 374.08, 218.0], ["M9", 374.08, 220.0], ["M9", 374.08, 222.0], ["M9", 374.08, 224.0], ["M9", 374.08, 226.0], ["M9", 374.08, 228.0], ["M9", 374.08, 230.0], ["M9", 374.08, 232.0],
  ["M9", 380.08, 218.0], ["M9", 380.08, 220.0], ["M9", 380.08, 222.0], ["M9", 380.08, 224.0], ["M9", 380.08, 226.0], ["M9", 380.08, 228.0], ["M9", 380.08, 230.0], ["M9", 380.08, 232.0],
  ["M9", 417.04, 68.0], ["M9", 417.04, 70.0], ["M9", 417.04, 72.0], ["M9", 417.04, 74.0], ["M9", 417.04, 76.0], ["M9", 417.04, 78.0], ["M9", 417.04, 80.0], ["M9", 417.04, 82.0],
  ["M9", 422.08, 68.0], ["M9", 422.08, 70.0], ["M9", 422.08, 72.0], ["M9", 422.08, 74.0], ["M9", 422.08, 76.0], ["M9", 422.08, 78.0], ["M9", 422.08, 80.0], ["M9", 422.08, 82.0],
  ["M9", 428.08, 68.0], ["M9", 428.08, 70.0], ["M9", 428.08, 72.0], ["M9", 428.08, 74.0], ["M9", 428.08, 76.0], ["M9", 428.08, 78.0], ["M9", 428.08, 80.0], ["M9", 428.08, 82.0],
  ["M9", 417.04, 168.0], ["M9", 417.04, 170.0], ["M9", 417.04, 172.0], ["M9", 417.04, 174.0], ["M9", 417.04, 176.0], ["M9", 417.04, 178.0], ["M9", 417.04, 180.0], ["M9", 417.04, 182.0],
  ["M9", 422.08, 168.0], ["M9", 422.08, 170.0], ["M9", 422.08, 172.0], ["M9", 422.08, 174.0], ["M9", 422.08, 176.0], ["M9", 422.08, 178.0], ["M9", 422.08, 180.0], ["M9", 422.08, 182.0],
  ["M9", 428.08, 168.0], ["M9", 428.08, 170.0], ["M9", 428.08, 172.0], ["M9", 428.08, 174.0], ["M9", 428.08, 176.0], ["M9", 428.08, 178.0], ["M9", 428.08, 180.0], ["M9", 428.08, 182.0],
  ["M9", 417.04, 268.0], ["M9", 417.04, 270.0], ["M9", 417.04, 272.0], ["M9", 417.04, 274.0], ["M9", 417.04, 276.0], ["M9", 417.04, 278.0], ["M9", 417.04, 280.0], ["M9", 417.04, 282.0],
  ["M9", 422.08, 268.0], ["M9", 422.08, 270.0], ["M9", 422.08, 272.0], ["M9", 422.08, 274.0], ["M9", 422.08, 276.0], ["M9", 422.08, 278.0], ["M9", 422.08, 280.0], ["M9", 422.08, 282.0],
  ["M9", 428.08, 268.0], ["M9", 428.08, 270.0], ["M9", 428.08, 272.0], ["M9", 428.08, 274.0], ["M9", 428.08, 276.0], ["M9", 428.08, 278.0], ["M9", 428.08, 280.0], ["M9", 428.08, 282.0],
  ["M9", 470.08, 18.0], ["M9", 470.08, 20.0], ["M9", 470.08, 22.0], ["M9", 470.08, 24.0], ["M9", 470.08, 26.0], ["M9", 470.08, 28.0], ["M9", 470.08, 30.0], ["M9", 470.08, 32.0],
  ["M9", 476.08, 18.0], ["M9", 476.08, 20.0], ["M9", 476.08, 22.0], ["M9", 476.08, 24.0], ["M9", 476.08, 26.0], ["M9", 476.08, 28.0], ["M9", 476.08, 30.0], ["M9", 476.08, 32.0],
  ["M9", 482.04, 18.0], ["M9", 482.04, 20.0], ["M9", 482.04, 22.0], ["M9", 482.04, 24.0], ["M9", 482.04, 26.0], ["M9", 482.04, 28.0], ["M9", 482.04, 30.0], ["M9", 482.04, 32.0],
  ["M9", 470.08, 118.0], ["M9", 470.08, 120.0], ["M9", 470.08, 122.0], ["M9", 470.08, 124.0], ["M9", 470.08, 126.0], ["M9", 470.08, 128.0], ["M9", 470.08, 130.0], ["M9", 470.08, 132.0],
  ["M9", 476.08, 118.0], ["M9", 476.08, 120.0], ["M9", 476.08, 122.0], ["M9", 476.08, 124.0], ["M9", 476.08, 126.0], ["M9", 476.08, 128.0], ["M9", 476.08, 130.0], ["M9", 476.08, 132.0],
  ["M9", 482.04, 118.0], ["M9", 482.04, 120.0], ["M9", 482.04, 122.0], ["M9", 482.04, 124.0], ["M9", 482.04, 126.0], ["M9", 482.04, 128.0], ["M9", 482.04, 130.0], ["M9", 482.04, 132.0],
  ["M9", 470.08, 218.0], ["M9", 470.08, 220.0], ["M9", 470.08, 222.0], ["M9", 470.08, 224.0], ["M9", 470.08, 226.0], ["M9", 470.08, 228.0], ["M9", 470.08, 230.0], ["M9", 470.08, 232.0],
  ["M9", 476.08, 218.0], ["M9", 476.08, 220.0], ["M9", 476.08, 222.0], ["M9", 476.08, 224.0], ["M9", 476.08, 226.0], ["M9", 476.08, 228.0], ["M9", 476.08, 230.0], ["M9", 476.08, 232.0],
  ["M9", 482.04, 218.0], ["M9", 482.04, 220.0], ["M9", 482.04, 222.0], ["M9", 482.04, 224.0], ["M9", 482.04, 226.0], ["M9", 482.04, 228.0], ["M9", 482.04, 230.0], ["M9", 482.04, 232.0],
]
