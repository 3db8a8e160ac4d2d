# Routing: global route, repair on its wires, fill, detailed route, then the final views and timing

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_cts
{*}$floorplan_routing
file mkdir $out/final

# Global route: any overflow stops the run here, before the long detailed route
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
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

# Final database, DEF and netlist, written before extraction
set final $out/final/$design_top
save_stage 6_route
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pg.v

# Parasitics: ASAP7 has one set of rules, so both corners read the same extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
report_design_area
report_clock_slack $out/reports/route_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/reports/route_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out/reports/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_drv.rpt
report_clock_skew -setup > $out/reports/route_skew.rpt
report_clock_latency > $out/reports/route_latency.rpt

# GDS: the cells' layouts merged into the routed DEF
set gds_cells [concat [cell_gds {RVT LVT SLVT}] $block_gds]
exec $::env(KLAYOUT) -zz -r flow/gds.py -rd in_def=$final.def -rd out=$final.gds -rd top=$design_top \
  -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=[join [concat $tech_lef [cell_lefs {RVT LVT SLVT}] \
  [lmap name $macro_names { macro_lef $name }] $block_lefs] ,] -rd gds=[join $gds_cells ,] \
  -rd allow_empty=$route_gds_allow_empty >@ stdout 2>@ stderr
