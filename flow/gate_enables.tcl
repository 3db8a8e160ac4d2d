# Worst setup slack at the enable pins of the clock gates, on the routed layout with its extraction, both corners

source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_eco
read_spef $out/final/$design_top.spef

set enables [get_pins -quiet -hierarchical */ENA]
if {![llength $enables]} {
  puts "gate_enables $level: FAIL (no clock gate enable pin)"
  exit 1
}
report_checks -path_delay max -to $enables -group_path_count 1 -format end > $out/reports/gate_enables.rpt
report_checks -path_delay max -to $enables -format full_clock_expanded >> $out/reports/gate_enables.rpt
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay max -to $enables -corner $corner] 0]
  if {$path eq ""} {
    puts "gate_enables $level: FAIL (no path to an enable at $corner)"
    exit 1
  }
  puts [format "gate_enables %s: %d enables, worst setup slack at %s %.1f ps (%s)" $level [llength $enables] \
    $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
