# Lane partition, 1.2 GHz grade: implementation settings and the partition's own port budgets
include = "signoff/hos_lane_1g2.limits.toml"
design = "designs/hos_lane_1g2.json"

# The grade's build folder; -D layout=build times release 1.1's partition at the grade's clocks
[vars]
layout = "build/1g2"

[files]
synth = "$layout/hos_lane/synth/1_synth.v"
def = "$layout/hos_lane/final/hos_lane.def"
gds = "$layout/hos_lane/final/hos_lane.gds"

# The chip sees the same partition: release 1.0's ports and outline
[frozen]
start = "build/base_1.0/build/hos_lane/final/hos_lane.def"
keep = ["ports", "outline"]
reason = "the 1.2 GHz grade is a drop-in for release 1.1, whose partition is release 1.0's"

[[mode]]
name = "func"
sdc = ["constraints/hos_lane_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hos_lane_1g2.shift.sdc"]

# Port budgets, split with the top as the specification derives them
[[timing.port]]
name = ["lane_data", "lane_valid"]
input_ns = [0.0, 1.65]
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [20, 20]
output_pct = [20, 20]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Release 2.1's power target for the partition, beside the grade's own goal
[[goal]]
figure = "partition_power_mw"
value = "power_mw"
max = 5.1

# Power over the workload's steady window, which the bench marks
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties the scan outputs low"

# Clock crossings, all inside the elastic buffer, and the lane reset
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.wptr_gray"]
reason = "Gray-coded write pointer, which moves one bit per word and is bounded to 800 ps in the SDC"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.stop"]
reason = "lane-side stop flag, a level that is held while either side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["core_run"]
reason = "core reset state, a level, so the lane side stops accepting words while the core is in reset; the grade's RTL takes it from its own core_run flop, loaded like srst_n, so that no exception starts at srst_n"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.g_entry*.stored"]
reason = "buffer entries, read by the core side only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "asynchronous lane reset, released through its own two-flop synchronizer"

# The repairs of the centring step and the marker report: each old rule must fail the bench
[[fault]]
patch = "tests/faults/centring_step_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/marker_out_of_place.patch"
fails = "bench"
