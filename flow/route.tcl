# Routing: global route, repair on its wires, fill and detailed route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_cts
{*}$floorplan_routing

# Global route: any overflow stops the run here, before the long detailed route
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_hold $cts_hold_margin $cts_hold_setup_margin
detailed_placement
check_placement
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
report_clock_slack $out/reports/groute_slack.rpt

# Fill goes in ahead of the detailed route, so that the router sees it
filler_placement $route_fillers
check_placement

detailed_route -output_drc $out/reports/route_drc.rpt -verbose 0
run_hook route_detailed
check_antennas -report_file $out/reports/route_antenna.rpt

save_stage 6_route
