# Metal-only change, last session: the spliced DEF is checked for rule violations and antennas, extracted and
# timed, and written as the level's final views with the stage's report

source flow/common.tcl
set ::clock_tree_built 1
set final $out/final/$design_top
read_def $final.def
read_constraints
{*}$floorplan_routing

# Rules, on the whole layout
detailed_route -check_only -output_drc $out/reports/metal_eco_drc.rpt
set violations [llength [regexp -all -inline {violation type} [read [open $out/reports/metal_eco_drc.rpt]]]]
check_antennas -report_file $out/reports/metal_eco_antenna.rpt
set wiring_faults [check_wiring]

# After
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
set slack_after [worst_slacks]

set report [open $out/reports/metal_eco.rpt w]
puts $report [string trimright [read [open $out/reports/metal_eco_edit.rpt]]]
puts $report [format "worst slack after (ps):  setup SS %s, hold SS %s, setup FF %s, hold FF %s" {*}$slack_after]
puts $report "rule violations: $violations; wiring faults (opens, dead ends, rings): $wiring_faults"
puts $report [string trimright [read [open $out/reports/metal_eco_diff.rpt]]]
close $report
puts [exec cat $out/reports/metal_eco.rpt]
if {$violations || $wiring_faults} { error "metal eco: the changed layout breaks rules or wiring" }

write_db $out/7_eco.odb
write_db $final.odb
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pg.v
report_clock_slack $out/reports/metal_eco_slack.rpt
close [open $out/reports/metal_eco_paths.rpt w]
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  foreach delay {max min} {
    report_checks -path_delay $delay -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded >> $out/reports/metal_eco_paths.rpt
  }
}
foreach net [split [string trim [read [open $out/eco_nets.txt]]] \n] {
  foreach delay {max min} {
    report_checks -through [get_nets $net] -path_delay $delay -format full_clock_expanded \
      >> $out/reports/metal_eco_paths.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/metal_eco_drv.rpt

set gds_cells [concat [cell_gds {RVT LVT SLVT}] $block_gds]
exec $::env(KLAYOUT) -zz -r flow/gds.py -rd in_def=$final.def -rd out=$final.gds -rd top=$design_top \
  -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=[join [concat $tech_lef [cell_lefs {RVT LVT SLVT}] \
  [lmap name $macro_names { macro_lef $name }] $block_lefs] ,] -rd gds=[join $gds_cells ,] \
  -rd allow_empty=$route_gds_allow_empty >@ stdout 2>@ stderr
