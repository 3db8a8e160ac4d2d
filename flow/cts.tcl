# Clock trees, then setup and hold repair on propagated clocks at both corners

source flow/common.tcl
load_stage 4_place

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
run_hook cts_tree

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup > $out/reports/cts_skew.rpt
report_clock_latency > $out/reports/cts_latency.rpt

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
run_hook cts_repair

estimate_parasitics -placement
report_design_area
report_clock_slack $out/reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out/reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_drv.rpt
puts [format "Clock tree: cell area %.1f um2" [cell_area]]

save_stage 5_cts
