# hos_top constraints for both modes

set here [file dirname [info script]]
set lanes {0 1 2 3}

# Clocks of the grade that the mode's file names: 1.0 GHz, or the 1.2 GHz grade. The grade's bench runs its
# register clock at ten core periods of 0.832 ns, and the power check's workload clock may not run faster than the
# SDC's, so the grade's reg_clk is 8.33 ns, tighter than the 10 ns of the specification.
if {![info exists hos_grade]} {
    set hos_grade 1g0
}
lassign [dict get {1g0 {1000 4000 10000} 1g2 {833 3333 8330}} $hos_grade] \
    core_func_period lane_func_period reg_func_period
if {$hos_mode eq "shift"} {
    set core_period 10000
    set lane_period 10000
    set reg_period 10000
} else {
    set core_period $core_func_period
    set lane_period $lane_func_period
    set reg_period $reg_func_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {round(0.03 * $core_period)}] [get_clocks core_clk]
foreach lane $lanes {
    create_clock -name lane_rclk$lane -period $lane_period [get_ports lane_rclk$lane]
    set_clock_uncertainty -setup [expr {round(0.03 * $lane_period)}] [get_clocks lane_rclk$lane]
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation, doubled on the SRAMs because they have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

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
set reg_ref [at_mean_arrival reg_clk]

# Lane inputs count from each lane_rclk pin, because the PHYs abut the north edge and forward the clock with the data
foreach lane $lanes {
    set inputs [get_ports "lane${lane}_data[*] lane${lane}_valid"]
    set_input_delay -clock lane_rclk$lane -max 1600 $inputs
    set_input_delay -clock lane_rclk$lane -min 0 $inputs
}

# Demodulator
set dmd_inputs [get_ports {dmd_frame_start dmd_symcount[*]}]
set_input_delay {*}$core_ref -max 550 $dmd_inputs
set_input_delay {*}$core_ref -min 0 $dmd_inputs
set dmd_outputs [get_ports {dmd_data[*] dmd_valid}]
set_output_delay {*}$core_ref -max 500 $dmd_outputs
set_output_delay {*}$core_ref -min 0 $dmd_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_ref -max 4500 $reg_inputs
set_input_delay {*}$reg_ref -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_ref -max 4500 $reg_outputs
set_output_delay {*}$reg_ref -min 0 $reg_outputs

# Scan ports at a fifth of their chain's period, which gives the 2000 ps of shift. Lane N brings chains 8N to 8N+7,
# the first two on its lane clock. Chain 32 runs on reg_clk and 33 to 43 on core_clk.
set chains {}
foreach lane $lanes {
    lappend chains lane_rclk$lane $lane_period [list [expr {8 * $lane}] [expr {8 * $lane + 1}]]
    lappend chains core_clk $core_period [lmap bit {2 3 4 5 6 7} { expr {8 * $lane + $bit} }]
}
lappend chains reg_clk $reg_period {32} core_clk $core_period {33 34 35 36 37 38 39 40 41 42 43}
foreach {clock period bits} $chains {
    set ref [at_mean_arrival $clock]
    set scan_in [get_ports [lmap bit $bits { format {scan_in[%d]} $bit }]]
    set scan_out [get_ports [lmap bit $bits { format {scan_out[%d]} $bit }]]
    foreach side {-max -min} {
        set_input_delay {*}$ref $side [expr {0.2 * $period}] $scan_in
        set_output_delay {*}$ref $side [expr {0.2 * $period}] $scan_out
    }
}

# The resets are asynchronous and each reaches only a reset synchronizer (the lanes' inside the partitions), so their
# wires are bounded instead of timed
set resets [get_ports {core_rst_n reg_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_max_delay $core_func_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Register port crossings. reg_clk and core_clk are asynchronous, so each crossing gets a bound on its wire and logic
# delay in place of a setup check, and no hold check.
set req_flag [get_cells u_reg_front.req_flag*]
set req_meta [get_cells u_regfile.u_req_sync.meta*]
set req_held [get_cells {u_reg_front.req_we* u_reg_front.req_addr* u_reg_front.req_wdata*}]
set req_copy [get_cells {u_regfile.acc_we* u_regfile.acc_addr* u_regfile.acc_wdata*}]
set done_flag [get_cells u_regfile.done*]
set done_meta [get_cells u_reg_front.u_done_sync.meta*]
set core_rdata [get_cells u_regfile.rdata*]
set port_rdata [get_cells u_reg_front.reg_rdata*]

# Request flag into the core
set_max_delay $core_func_period -ignore_clock_latency -from $req_flag -to $req_meta
set_false_path -hold -from $req_flag -to $req_meta

# Held address, direction and write data, copied in the core only after the synchronized flag is seen and held by
# the front end until the done flag has returned
set_max_delay $core_func_period -ignore_clock_latency -from $req_held -to $req_copy
set_false_path -hold -from $req_held -to $req_copy

# Done flag back to the front end
set_max_delay $core_func_period -ignore_clock_latency -from $done_flag -to $done_meta
set_false_path -hold -from $done_flag -to $done_meta

# Read data, held by the core while done is high, through a core reset too, and registered by the front end only
# after the synchronized done
set_max_delay $core_func_period -ignore_clock_latency -from $core_rdata -to $port_rdata
set_false_path -hold -from $core_rdata -to $port_rdata
