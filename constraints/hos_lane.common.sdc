# hos_lane constraints for both modes

set here [file dirname [info script]]

# Clocks of the grade that the mode's file names: 1.0 GHz, or the 1.2 GHz grade
if {![info exists hos_grade]} {
    set hos_grade 1g0
}
lassign [dict get {1g0 {1000 4000} 1g2 {833 3333}} $hos_grade] core_func_period lane_func_period
if {$hos_mode eq "shift"} {
    set core_period 10000
    set lane_period 10000
} else {
    set core_period $core_func_period
    set lane_period $lane_func_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_rclk -period $lane_period [get_ports lane_rclk]

set_clock_uncertainty -setup [expr {round(0.03 * $core_period)}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {round(0.03 * $lane_period)}] [get_clocks lane_rclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_rclk}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable is high only in shift, so each mode sees its own paths through the scan muxes and clock gates
set_case_analysis [expr {$hos_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads. Timing views are written with hos_timing_view set to 1, because a view would count the
# clock port's driving cell into every arc.
if {![info exists ::hos_timing_view] || !$::hos_timing_view} {
    source [file join $here port_drivers.sdc]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set lane_ref [at_mean_arrival lane_rclk]

# Lane inputs count from the lane_rclk pin, because the PHY forwards the clock with the data
set lane_inputs [get_ports {lane_data[*] lane_valid}]
set_input_delay -clock lane_rclk -max 1650 $lane_inputs
set_input_delay -clock lane_rclk -min 0 $lane_inputs

# Core side
set core_inputs [get_ports {core_srst_n dsk_go dsk_delay[*] dsk_centre nco_dop_srv[*] nco_dop_tgt[*] nco_load nco_swap
                            cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_ref -max 400 $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs

set core_outputs [get_ports {smp_data[*] smp_valid smp_marker dsk_marker dsk_ready cfg_rdata[*] cfg_ack st_lock st_err}]
set_output_delay {*}$core_ref -max 450 $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# Scan ports at a fifth of their chain's period, which gives the 2000 ps of shift. Chains 0 and 1 run on lane_rclk,
# 2 to 7 on core_clk.
set lane_scan [expr {0.2 * $lane_period}]
set core_scan [expr {0.2 * $core_period}]
set lane_scan_in [get_ports {scan_in[0] scan_in[1]}]
set lane_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
foreach side {-max -min} {
    set_input_delay {*}$lane_ref $side $lane_scan $lane_scan_in
    set_output_delay {*}$lane_ref $side $lane_scan $lane_scan_out
    set_input_delay {*}$core_ref $side $core_scan $core_scan_in
    set_output_delay {*}$core_ref $side $core_scan $core_scan_out
}

# The lane reset is asynchronous and reaches only its synchronizer, so its wire is bounded instead of timed
set_max_delay $core_func_period -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Elastic buffer crossings. lane_rclk and core_clk are asynchronous, so each crossing gets a bound on its wire and
# logic delay in place of a setup check, and no hold check.
set wptr_gray [get_cells u_buffer.wptr_gray*]
set wptr_meta [get_cells u_buffer.u_wptr_sync.meta*]
set stop_flag [get_cells u_buffer.stop*]
set stop_meta [get_cells u_buffer.u_stop_sync.meta*]
# The core-run crossing starts where the RTL that the mode's file names has it: at the srst_n flop in release 1.1's
# RTL, and at its own core_run flop in the head's, so that no exception starts at srst_n, which the core-side banks
# read in their load conditions
if {![info exists hos_rtl]} {
    set hos_rtl release_1.1
}
if {$hos_rtl eq "head"} {
    set core_run [get_cells {core_run$_DFF_P_}]
} elseif {$hos_rtl eq "release_1.1"} {
    set core_run [get_cells srst_n*]
} else {
    error "hos_lane constraints: no RTL '$hos_rtl'"
}
set core_run_meta [get_cells u_buffer.u_core_run_sync.meta*]
set entries [get_cells u_buffer.g_entry*.stored*]
set read_word [get_cells u_buffer.rd_word*]

# Gray write pointer, bounded to 800 ps so that the bits of one step land within a core period of each other
set_max_delay 800 -ignore_clock_latency -from $wptr_gray -to $wptr_meta
set_false_path -hold -from $wptr_gray -to $wptr_meta

# Stop flag to the core side, through a synchronizer as deep as the pointer's, so the stop lands first
set_max_delay $core_func_period -ignore_clock_latency -from $stop_flag -to $stop_meta
set_false_path -hold -from $stop_flag -to $stop_meta

# Core reset state to the lane side, from the flop named above
set_max_delay $core_func_period -ignore_clock_latency -from $core_run -to $core_run_meta
set_false_path -hold -from $core_run -to $core_run_meta

# Buffer entries, read by the core only after the synchronized write pointer has passed them, two or more core
# cycles after the write, so the word is stable when it is sampled
set_max_delay $core_func_period -ignore_clock_latency -from $entries -to $read_word
set_false_path -hold -from $entries -to $read_word
