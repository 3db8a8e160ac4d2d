# Lane partition, 1.2 GHz grade: the 1.0 GHz grade's settings with release 1.0's outline

source flow/hos_lane.cfg.tcl

# The grade's partition RTL: the core-run crossing starts at its own flop, and the operand registers load with
# their qualifiers
set rtl_files [string map {rtl/release_1.1/ rtl/} $rtl_files]

# Synthesis: clock gates inferred from each bank's load condition. A gate's clock pin draws about what one or two
# flops' pins do, and every gate is one more branch for the tree to balance, so banks of under 8 bits stay on the
# free clock. No gate goes on the synchronizers, the lane reset synchronizer, the Gray write pointer or the lane
# capture flops.
set synth_clock_gate_cell ICGx1_ASAP7_75t_R
set synth_clock_gate_min_bits 8
set synth_clock_gate_max_bits 32
set synth_clock_gate_except {u_buffer.u_core_run_sync.* u_buffer.u_wptr_sync.* u_buffer.u_stop_sync.* u_lane_reset.*
  u_buffer.wptr_gray* u_input.*}

# Floorplan: the chip keeps release 1.0's partition outline, and its pins stay where release 1.0 has them
set floorplan_die {49.248 82.620}
set floorplan_pins_def build/base_1.0/build/hos_lane/final/hos_lane.def
set floorplan_inputs [list $floorplan_pins_def]

# Clock tree: LVT BUFx6f cells over clusters of 30 sinks, in place of BUFx12 cells over clusters of about 12. The
# workload's clock network power fell from 0.82 to 0.73 mW; RVT cells over clusters of 40 gave 0.80 mW.
set cts_buffers {BUFx6f_ASAP7_75t_L}
set cts_cluster_size 30

# The falling-edge capture flops are clocked late by a BUFx4 and an HB4 delay cell, about 120 ps at SS and 63 ps at
# FF. At 300 MHz their edge comes 67 ps after the PHY's 1.6 ns, and at FF, where the tree is fastest, the port paths
# missed by 31 ps without it.
set cts_delayed_sinks {u_input.capture_* BUFx4_ASAP7_75t_R {HB4xp67_ASAP7_75t_R}}

# RVT wherever setup allows
set cts_rvt_first 1
