# Top: implementation settings, with the lane partition as a hardened block
include = "signoff/hos_top.limits.toml"
design = "designs/hos_top.json"

[files]
synth = "build/hos_top/synth/1_synth.v"
def = "build/hos_top/final/hos_top.def"
gds = "build/hos_top/final/hos_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hos_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hos_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "hos_lane"
lef = "build/hos_lane/final/hos_lane.lef"
gds = "build/hos_lane/final/hos_lane.gds"
lib = { SS = "build/hos_lane/final/hos_lane_SS.lib", TT = "build/hos_lane/final/hos_lane_TT.lib", FF = "build/hos_lane/final/hos_lane_FF.lib" }

# Scan shift keeps the functional budgets on the functional ports. The lane inputs still count from the clock pin,
# since lane_rclkN reaches no register of the top's own.
[[timing.port]]
name = ["lane*_data", "lane*_valid"]
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["dmd_frame_start", "dmd_symcount"]
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["dmd_data", "dmd_valid"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# A fifth of each chain's period: 2 ns in shift
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [20, 20]
output_pct = [20, 20]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the scan ports are tied off in the RTL"
