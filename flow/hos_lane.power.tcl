# Lane partition: the power settings of release 2.2, read by both grades' settings on the head's RTL

# Synthesis: clock gates inferred from each bank's load condition. A gate's clock pin draws about what one or two
# flops' pins do, and every gate is one more branch for the tree to balance, so banks of under 8 bits stay on the
# free clock. No gate goes on the synchronizers, the lane reset synchronizer, the Gray write pointer or the lane
# capture flops.
set synth_clock_gate_cell ICGx1_ASAP7_75t_R
set synth_clock_gate_min_bits 8
set synth_clock_gate_max_bits 32
set synth_clock_gate_except {u_buffer.u_core_run_sync.* u_buffer.u_wptr_sync.* u_buffer.u_stop_sync.* u_lane_reset.*
  u_buffer.wptr_gray* u_input.*}

# Clock tree: LVT BUFx6f cells over clusters of 30 sinks, in place of BUFx12 cells over clusters of about 12. The
# workload's clock network power fell from 0.82 to 0.73 mW at 1.2 GHz; RVT cells over clusters of 40 gave 0.80 mW.
set cts_buffers {BUFx6f_ASAP7_75t_L}
set cts_cluster_size 30

# RVT wherever setup allows
set cts_rvt_first 1
