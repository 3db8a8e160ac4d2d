# Hand-off constraints of one level and mode: written on the routed layout (ROLE=write), or read back (ROLE=load)

set level $::env(LEVEL)
set mode $::env(MODE)
set role $::env(ROLE)
set handoff $::env(HANDOFF)
set work $::env(WORK)
set corners [expr {$role eq "write" ? {SS TT FF} : [list $::env(CORNER)]}]
source flow/platform.tcl
source flow/$level.cfg.tcl

# A grade's settings and constraints carry its suffix (hos_lane_1g2), while its views and hand-off files keep the
# design's name
set final $::env(FINAL)/$design_top
set handoff_sdc $handoff/$design_top.$mode.sdc
set flow_facts $work/$design_top.$mode.flow.tsv
set target "make handoff"
if {$level ne $design_top} { set target "make handoff-[string range $level [string length ${design_top}_] end]" }

# Slack agreement between the two sessions, in ps
set tolerance 0.1

# Worst setup and hold slack of every path group at every corner, in ps
proc worst_slacks {} {
  set rows {}
  foreach corner $::corners {
    foreach group [lsort [sta::path_group_names]] {
      if {$group eq "unconstrained"} continue
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
        if {![llength $paths]} continue
        lappend rows [list $corner $group $check [format %.3f [get_property [lindex $paths 0] slack]]]
      }
    }
  }
  return $rows
}

# The timer's own account of the constraints: every command of write_sdc on one line, comments left out. A driving
# cell's library is dropped, because it names whichever corner was read first.
proc held_constraints {file} {
  write_sdc -no_timestamp $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set commands {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && ([string match #* $line] || [string trim $line] eq "")} continue
    append command [string trimright [string trimright $line] \\] " "
    if {[info complete $command] && ![string match {*\\} [string trimright $line]]} {
      regsub -all {\s+} [string trim $command] " " command
      lappend commands [regsub {^(set_driving_cell) -library \S+} $command {\1}]
      set command ""
    }
  }
  return $commands
}

# Libraries. The partition's timing views come from the hand-off set when it is read back.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [cell_libs $corner {RVT LVT SLVT}] { read_liberty -corner $corner $lib }
  foreach name $macro_names { read_liberty -corner $corner [macro_lib $name] }
  foreach name $block_names {
    if {$role eq "write"} {
      read_liberty -corner $corner [lindex [set block_libs_[string tolower $corner]] [lsearch $block_names $name]]
    } else {
      read_liberty -corner $corner $handoff/${name}_$corner.lib
    }
  }
}

if {$role eq "write"} {
  read_lef $tech_lef
  foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
  foreach name $macro_names { read_lef [macro_lef $name] }
  foreach lef $block_lefs { read_lef $lef }
  read_def $final.def

  # The budgets are placed from the routed clock arrivals, so the parasitics go in first: the set's own SPEF, which
  # is the flow's or extracted again from the same DEF. They are read again after the SDC, because a load set after
  # an arrival was asked for is not seen until then.
  foreach corner $corners { read_spef -corner $corner $handoff/$design_top.spef }
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  foreach corner $corners { read_spef -corner $corner $handoff/$design_top.spef }
  set written [held_constraints $work/$design_top.$mode.written.sdc]
  set stream [open $flow_facts w]
  foreach command $written { puts $stream "sdc\t$command" }
  foreach row [worst_slacks] { puts $stream [join [list slack {*}$row] \t] }
  close $stream

  # Hand-off copy: write_sdc's output behind the set's own header, without the driving cells' library and with
  # each corner's copy of a derate once
  set stream [open $work/$design_top.$mode.written.sdc]
  set lines {}
  foreach line [split [string trimright [read $stream]] \n] {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[string match set_timing_derate* $line] && $line in $lines} continue
    lappend lines $line
  }
  close $stream
  set title [dict get {func "functional mode" shift "scan shift"} $mode]
  set stream [open $handoff_sdc w]
  puts $stream "# $design_top constraints, $title, standing alone: no file is sourced"
  puts $stream "# From constraints/$level.$mode.sdc on the routed layout, by $target (flow/handoff_sdc.tcl)."
  puts $stream "# A port budget with a -reference_pin counts from the clock's arrival at that register, the one"
  puts $stream "# nearest the clock tree's mean arrival at SS, TT and FF together. One without counts from the port."
  puts $stream "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files."
  puts $stream [join $lines \n]
  close $stream
  puts "handoff_sdc $level $mode: wrote $handoff_sdc, [llength [lsort -unique $written]] commands"
  exit 0
}

# Read back on the hand-off netlist, parasitics and constraints alone
set corner [lindex $corners 0]
read_verilog $handoff/$design_top.v
link_design $design_top
read_spef $handoff/$design_top.spef
read_sdc $handoff_sdc
set held [lsort -unique [held_constraints $work/$design_top.$mode.$corner.sdc]]
set slacks [worst_slacks]

# What the flow's session wrote down
set written {}
set flow_slack [dict create]
set stream [open $flow_facts]
foreach line [split [string trim [read $stream]] \n] {
  set row [split $line \t]
  if {[lindex $row 0] eq "sdc"} {
    lappend written [lindex $row 1]
  } elseif {[lindex $row 1] eq $corner} {
    dict set flow_slack [lrange $row 2 3] [lindex $row 4]
  }
}
close $stream
set written [lsort -unique $written]
set failures {}

# Constraints: the same commands, command for command
set missing [lmap command $written { if {$command in $held} continue; set command }]
set extra [lmap command $held { if {$command in $written} continue; set command }]
proc brief {command} {
  if {[string length $command] <= 150} { return $command }
  return "[string range $command 0 89] ... [string range $command end-49 end]"
}
foreach command [lrange $missing 0 4] { lappend failures "written, not held: [brief $command]" }
foreach command [lrange $extra 0 4] { lappend failures "held, not written: [brief $command]" }

set count [dict create]
foreach command $held { dict incr count [lindex [split $command] 0] }
set clocks [lmap clock [all_clocks] { format "%s %g ps at %s" [get_name $clock] [get_property $clock period] \
  [join [lmap pin [get_property $clock sources] { get_full_name $pin }] ,] }]
set references [dict create]
foreach command $held {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
         $command -> direction clock pin]} {
    dict set references $clock $pin 1
  }
}

# Slacks: every path group, within the tolerance
set lines {}
foreach row $slacks {
  lassign $row - group check slack
  set key [list $group $check]
  if {![dict exists $flow_slack $key]} {
    lappend failures "$group $check: timed here only"
    continue
  }
  set before [dict get $flow_slack $key]
  set gap [expr {$slack - $before}]
  set bad [expr {abs($gap) > $tolerance}]
  lappend lines [format "  %-12s %-6s %12.1f %12.1f %8.1f%s" $group $check $before $slack $gap \
                   [expr {$bad ? "  FAIL" : ""}]]
  if {$bad} { lappend failures "$group $check: $slack ps against $before ps" }
  dict unset flow_slack $key
}
foreach key [dict keys $flow_slack] { lappend failures "[join $key]: timed in the flow only" }

set report [open $work/$design_top.$mode.$corner.txt w]
puts $report "handoff_sdc $level $mode $corner: [llength $held] constraints held and [llength $written] written on the\
  routed layout, [llength $missing] of those not held, [llength $extra] held but not written"
puts $report "  clocks: [join $clocks {; }]"
set kinds {set_input_delay set_output_delay set_max_delay set_false_path set_driving_cell set_load}
puts $report "  [join [lmap name $kinds {
  format "%s %d" $name [expr {[dict exists $count $name] ? [dict get $count $name] : 0}] }] {, }]"
dict for {clock pins} $references {
  puts $report "  $clock port budgets count from [join [dict keys $pins] {, }]"
}
puts $report [format "  %-12s %-6s %12s %12s %8s" group check "flow ps" "hand-off ps" "gap ps"]
puts $report [join $lines \n]
foreach failure $failures { puts $report "  $failure" }
if {[llength $failures]} {
  puts $report "handoff_sdc $level $mode $corner: FAIL ([llength $failures])"
} else {
  puts $report "handoff_sdc $level $mode $corner: PASS (slacks within $tolerance ps)"
}
close $report
puts [exec cat $work/$design_top.$mode.$corner.txt]
exit [expr {[llength $failures] ? 1 : 0}]
