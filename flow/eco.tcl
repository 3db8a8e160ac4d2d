# Post-route ECO on the routed database: extracted parasitics, slew, load, setup and hold repair at both corners,
# incremental detailed route, then the final views. Every build runs it and logs what it changed. ASAP7 has one
# set of extraction rules, so both corners read the same parasitics.

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_route
{*}$floorplan_routing
file mkdir $out/final
set rules $platform_dir/rcx_patterns.rules

proc design_state {} {
  set masters {}
  set locations {}
  set wires {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires [$net getName] [$wire getLength] }
  }
  list $masters $locations $wires
}

proc is_fill {name} { regexp {^(FILLER|DECAP)} $name }

# Parasitics of the routed wires, read back at both corners
proc read_extraction {file} {
  extract_parasitics -ext_model_file $::rules
  write_spef $file
  read_spef -corner slow $file
  read_spef -corner fast $file
}

# Before
read_extraction $out/eco_before.spef
set slack_before [worst_slacks]
report_clock_slack $out/reports/eco_before_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_before_drv.rpt
lassign [design_state] masters_before locations_before wires_before

# Repair on the extracted wires, only where a limit or a margin is missed, because the resizer also buffers
# nets that meet every limit. Fill comes out so that new cells find room.
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                        [sta::max_fanout_violation_count]}]
lassign $slack_before setup_slow hold_slow setup_fast hold_fast
remove_fillers
global_route -start_incremental
if {$limit_misses} { repair_design }
if {min($setup_slow, $setup_fast) < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
if {min($hold_slow, $hold_fast) < $eco_hold_margin} { repair_hold $eco_hold_margin $cts_hold_setup_margin }

# Only new and resized cells move in legalization
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on new, resized or moved cells lose their wires and are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [dict get $locations_before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
filler_placement $route_fillers
check_placement
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 0
check_antennas -report_file $out/reports/eco_antenna.rpt

# After, and what changed
set final $out/final/$design_top
read_extraction $final.spef
set slack_after [worst_slacks]
lassign [design_state] masters_after locations_after wires_after
set added {}
set removed {}
set resized {}
dict for {name master} $masters_after {
  if {[is_fill $master]} continue
  if {![dict exists $masters_before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend resized "$name [dict get $masters_before $name] -> $master"
  }
}
dict for {name master} $masters_before {
  if {![is_fill $master] && ![dict exists $masters_after $name]} { lappend removed "$name $master" }
}
set touched {}
dict for {name length} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $length} { lappend touched $name }
}
foreach name [dict keys $wires_before] {
  if {![dict exists $wires_after $name]} { lappend touched $name }
}

set report [open $out/reports/eco_changes.rpt w]
puts $report "ECO on the routed database of $design_top"
puts $report [format "limits missed before: %d (slew, capacitance, fanout); margins: setup %s ps, hold %s ps" \
                $limit_misses $eco_setup_margin $eco_hold_margin]
puts $report [format "%-28s %10s %10s" "worst slack (ps)" before after]
foreach label {"setup, slow corner" "hold, slow corner" "setup, fast corner" "hold, fast corner"} \
        before $slack_before after $slack_after {
  puts $report [format "%-28s %10s %10s" $label $before $after]
}
set moved 0
dict for {name location} $locations_after {
  if {[dict exists $locations_before $name] && [dict get $locations_before $name] ne $location
      && ![is_fill [dict get $masters_after $name]]} { incr moved }
}
puts $report [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d, nets whose wire changed %d" \
                [llength $added] [llength $removed] [llength $resized] $moved [dict size $rerouted] [llength $touched]]
if {![llength $added] && ![llength $removed] && ![llength $resized] && !$moved && ![llength $touched]} {
  puts $report "nothing to fix: the routed database is unchanged but for fill"
}
foreach {title items} [list added $added removed $removed resized $resized "wire touched" $touched] {
  foreach item $items { puts $report "$title: $item" }
}
close $report
puts [exec head -8 $out/reports/eco_changes.rpt]

# Final database, DEF and netlist; the parasitics were written above
save_stage 7_eco
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pg.v
report_design_area
report_clock_slack $out/reports/eco_slack.rpt
close [open $out/reports/eco_paths.rpt w]
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  foreach delay {max min} {
    report_checks -path_delay $delay -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded >> $out/reports/eco_paths.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_drv.rpt
report_clock_skew -setup > $out/reports/eco_skew.rpt
report_clock_latency > $out/reports/eco_latency.rpt

# GDS: the cells' layouts merged into the final DEF
set gds_cells [concat [cell_gds {RVT LVT SLVT}] $block_gds]
exec $::env(KLAYOUT) -zz -r flow/gds.py -rd in_def=$final.def -rd out=$final.gds -rd top=$design_top \
  -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=[join [concat $tech_lef [cell_lefs {RVT LVT SLVT}] \
  [lmap name $macro_names { macro_lef $name }] $block_lefs] ,] -rd gds=[join $gds_cells ,] \
  -rd allow_empty=$route_gds_allow_empty >@ stdout 2>@ stderr
