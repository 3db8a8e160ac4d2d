# Top, 1.2 GHz grade: implementation settings, with the grade's lane partition as a hardened block
include = "signoff/hos_top_1g2.limits.toml"
design = "designs/hos_top_1g2.json"

# The grade's build folder; -D layout=build/metal times release 1.1 at the grade's clocks
[vars]
layout = "build/1g2"

[files]
synth = "$layout/hos_top/synth/1_synth.v"
def = "$layout/hos_top/final/hos_top.def"
gds = "$layout/hos_top/final/hos_top.gds"

# The chip sees the same block: release 1.0's ports, pins, pin order and outline
[frozen]
start = "build/base_1.0/build/hos_top/final/hos_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a drop-in for release 1.1, whose outline and pins are release 1.0's"

[[mode]]
name = "func"
sdc = ["constraints/hos_top_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hos_top_1g2.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "hos_lane"
lef = "$layout/hos_lane/final/hos_lane.lef"
gds = "$layout/hos_lane/final/hos_lane.gds"
lib = { SS = "$layout/hos_lane/final/hos_lane_SS.lib", TT = "$layout/hos_lane/final/hos_lane_TT.lib", FF = "$layout/hos_lane/final/hos_lane_FF.lib" }
report = "build/signoff/hos_lane_1g2/report.json"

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

# A centring that lands on a marker word, then four missing markers: every lane must unlock at the fourth
[[extra_bench]]
top = "hos_markers_tb"
files = ["tb/hos_model_pkg.sv", "tests/markers/hos_markers_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=centring"]

# Lane register writes just before a core reset, and lane writes that wait through one: no lane may take the last
# access again as the reset ends
[[extra_bench]]
top = "hos_reset_access_tb"
files = ["tb/hos_model_pkg.sv", "tests/reset_access/hos_reset_access_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=writes", "+test=waiting"]

# Release 2.1's power target for the top's own logic: the partitions and the SRAMs, with the power that the limits
# add to them, are macros and count toward it not at all
[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.0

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

# Register port crossings between reg_clk and core_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.req_flag"]
reason = "request flag, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.done"]
reason = "done flag, a level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.req_we", "u_reg_front.req_addr", "u_reg_front.req_wdata"]
reason = "held request, copied in the core only once the synchronized request flag is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rdata"]
reason = "read data, held by the core while done is high, through a core reset too, and taken by the front end on the synchronized done flag"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous resets, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
reason = "lane resets go straight to the partitions, whose own runs check the reset synchronizer behind each pin"

# The handover reaches the demodulator at edge 14 or 15 from the registered frame start, which holds the lanes'
# swap to at most 5 cycles after the pin
[[goal]]
figure = "bench_handover_output_cycles_max"
max = 15

# The cancel of release 1.1: the default draw of mutants may miss its few lines, so three faults in it must each
# fail the bench
[[fault]]
patch = "tests/faults/cancel_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cancel_keeps_next.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cancel_late_error.patch"
fails = "bench"

# The register file's repair: a done flag that a core reset clears must fail the bench
[[fault]]
patch = "tests/faults/access_made_again.patch"
fails = "bench"

# Lane selects set in a core reset, which makes every lane take the last access again as the reset ends, must fail
# the reset-access bench
[[fault]]
patch = "tests/faults/lane_select_in_reset.patch"
command = "make --no-print-directory reset-access-bench RESET_ACCESS_DESIGN=designs/hos_top_1g2.json"
says = "BENCH FAIL: writes: core reset of 8 cycles"
