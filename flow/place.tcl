# Placement: global placement, scan chains by location, port buffers, repair and detailed placement

source flow/common.tcl
load_stage 3_scan

# Cells first without pins, then the pins again near their cells on the same edges
global_placement -skip_io -density $place_density
if {$floorplan_pins_def eq ""} {
  constrain_pins
  place_pins -hor_layers M4 -ver_layers M5
}
global_placement -timing_driven -routability_driven -density $place_density
run_hook place_global

source flow/scan_chains.tcl
source flow/spare_cells.tcl

buffer_ports -inputs -outputs

# Repair at the slow corner: slews, loads and fan-out first, then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
run_hook place_repair

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
report_clock_slack $out/reports/place_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_drv.rpt
puts [format "Placement: cell area %.1f um2" [cell_area]]

save_stage 4_place -def

# Congestion estimate only: the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $out/reports/place_congestion.rpt
