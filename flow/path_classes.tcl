# Setup and hold of a routed level by path class: worst slack, failing endpoints and their total, for one mode at
# one corner a session. The class of a path is that of its endpoint (register or port), by the level's
# report_classes list. LEVEL, ODB, SPEF, SDC and CORNER come from the environment; BLOCK_VIEWS optionally names a
# folder whose LEVEL_CORNER.lib files replace the level's block views.

set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/platform.tcl
source flow/$level.cfg.tcl

read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lefs { read_lef $lef }
foreach lib [cell_libs $corner {RVT LVT SLVT}] { read_liberty $lib }
foreach name $macro_names { read_liberty [macro_lib $name] }
foreach name $block_names {
  set lib [lindex [set block_libs_[string tolower $corner]] [lsearch $block_names $name]]
  if {[info exists ::env(BLOCK_VIEWS)]} { set lib $::env(BLOCK_VIEWS)/${name}_$corner.lib }
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Class of an endpoint pin or port
proc path_class {name} {
  foreach {class patterns} $::report_classes {
    foreach pattern $patterns { if {[string match $pattern $name]} { return $class } }
  }
  return other
}

set report [open $::env(REPORT) w]
puts $report "path classes of $level: $::env(ODB) at $corner with [file tail $::env(SDC)]"
foreach delay {max min} {
  set worst [dict create]
  set failing [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set class [path_class [get_full_name [get_property $path endpoint]]]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    if {![dict exists $failing $class]} {
      dict set failing $class 0
      dict set total $class 0.0
    }
    if {$slack < 0} {
      dict incr failing $class
      dict set total $class [expr {[dict get $total $class] + $slack}]
    }
  }
  puts $report [format "%s: %d failing endpoints" [expr {$delay eq "max" ? "setup" : "hold"}] \
                  [tcl::mathop::+ 0 {*}[dict values $failing]]]
  puts $report [format "  %-28s %14s %10s %14s" class "worst ps" failing "failing total"]
  foreach class [lsort -command {apply {{a b} { expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1} }}} \
                   [dict keys $worst]] {
    puts $report [format "  %-28s %14.1f %10d %14.1f" $class [dict get $worst $class] [dict get $failing $class] \
                    [dict get $total $class]]
  }
}
close $report
puts [exec cat $::env(REPORT)]
