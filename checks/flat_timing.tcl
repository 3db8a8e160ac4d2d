# Flat timing over the top and its partitions: worst setup and hold slack of every clock in one mode at SS and
# FF, or (MODE=clocks) the insertion delay and skew of core_clk and of each lane clock at SS with the functional
# mode's derates. Pin arrivals are not kept per corner, so the clock trees need a session with SS alone.

set mode $::env(MODE)
set failures 0

if {[catch { source checks/read_views.tcl } message]} {
  puts "timing $::env(LEVEL) $mode: FAIL (cannot read inputs: $message)"
  exit 1
}

proc judge {name value limit ok} {
  puts [format "  %-46s %12s %12s  %s" $name $value $limit [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} { incr ::failures }
}

set parasitics [expr {$spef ne "" ? "extracted" : ($from_netlists ? "no wire" : "placement estimate")}]
puts "timing $level $mode: [llength [get_cells -hierarchical *]] instances, $parasitics parasitics, corners $corners"

# Worst slack of every clock

if {$mode ne "clocks"} {
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {![llength $clocks]} {
    puts "timing $level $mode: FAIL (no clocks)"
    exit 1
  }
  puts [format "  %-14s %-6s %12s %12s" clock corner "setup ps" "hold ps"]
  set judged 0
  foreach clock $clocks {
    foreach corner $corners {
      set row {}
      foreach delay {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $paths]} {
          set slack [get_property [lindex $paths 0] slack]
          lappend row [format %.1f $slack]
          incr judged
          if {$slack < 0} { incr failures }
        } else {
          lappend row "-"
        }
      }
      puts [format "  %-14s %-6s %12s %12s%s" $clock $corner {*}$row \
              [expr {[string match {-[0-9]*} [lindex $row 0]] || [string match {-[0-9]*} [lindex $row 1]] ? "  FAIL" : ""}]]
    }
  }
  if {!$judged} {
    puts "timing $level $mode: FAIL (no timed paths)"
    exit 1
  }
}

# Clock trees

if {$mode eq "clocks"} {
  if {[llength $corners] != 1} {
    puts "timing $level $mode: FAIL (clock trees need one corner, not $corners)"
    exit 1
  }
  set slow [lindex $corners 0]

  # Every sink of a clock: register clock pins and the SRAMs' clock pins
  proc sinks {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name=~fakeram*"] {
      set pin [get_pins -quiet [get_full_name $macro]/clk]
      if {[llength $pin] && $clock in [lmap c [get_property $pin clocks] { get_name $c }]} { lappend pins $pin }
    }
    return $pins
  }

  proc late {pin} { get_property $pin arrival_max_rise }
  proc early {pin} { get_property $pin arrival_min_rise }

  # The last pin that every sink's clock path shares: down from the port while each net feeds a single buffer
  proc branch_point {port} {
    set pin ""
    set net [get_nets -of_objects $port]
    while 1 {
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $loads] != 1} { return $pin }
      set cell [get_cells -of_objects $loads]
      if {![regexp {^(BUF|CKINV|INV|HB)} [get_property $cell ref_name]]} { return $pin }
      set pin [get_pins -of_objects $cell -filter "direction==output"]
      set net [get_nets -of_objects $pin]
    }
  }

  set core_sinks [sinks core_clk]
  if {![llength $core_sinks]} {
    puts "timing $level $mode: FAIL (no core_clk sinks)"
    exit 1
  }
  set late_arrivals [lmap pin $core_sinks { late $pin }]
  set early_arrivals [lmap pin $core_sinks { early $pin }]
  set insertion [tcl::mathfunc::max {*}$late_arrivals]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$late_arrivals]}]

  # Skew with OCV: the latest late arrival against the earliest early one, less the pessimism on the common trunk
  set branch [branch_point [get_ports core_clk]]
  set common [expr {$branch eq "" ? 0.0 : [late $branch] - [early $branch]}]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$early_arrivals] - $common}]
  puts [format "\n  core_clk: %d sinks at %s, trunk common up to %s (%.1f ps of OCV taken back)" [llength $core_sinks] \
          $slow [expr {$branch eq "" ? "the port" : [get_full_name $branch]}] $common]
  judge "core_clk insertion delay" [format "%.1f ps" $insertion] "<= 600 ps" [expr {$insertion <= 600}]
  judge "core_clk skew with OCV" [format "%.1f ps" $skew] "<= 100 ps" [expr {$skew <= 100}]
  puts [format "  %-46s %12s" "core_clk latency spread, late only" [format "%.1f ps" $spread]]

  # Lane clocks: latency from the partition pin, measured from the driver of the net that reaches it, so the top's
  # short wire to the pin counts against the partition
  foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
    if {![string match lane_rclk* $clock]} continue
    set lane_sinks [sinks $clock]
    if {![llength $lane_sinks]} {
      judge "$clock sinks" 0 "> 0" 0
      continue
    }
    set port [get_ports $clock]
    set reference 0.0
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==output"]
    if {[llength $driver]} { set reference [late $driver] }
    set lane_late [lmap pin $lane_sinks { late $pin }]
    set lane_early [lmap pin $lane_sinks { early $pin }]
    set lane_insertion [expr {[tcl::mathfunc::max {*}$lane_late] - $reference}]
    set lane_branch [branch_point $port]
    set lane_common [expr {$lane_branch eq "" ? 0.0 : [late $lane_branch] - [early $lane_branch]}]
    set lane_skew [expr {[tcl::mathfunc::max {*}$lane_late] - [tcl::mathfunc::min {*}$lane_early] - $lane_common}]
    judge "$clock insertion from the pin ([llength $lane_sinks] sinks)" [format "%.1f ps" $lane_insertion] "<= 350 ps" \
      [expr {$lane_insertion <= 350}]
    judge "$clock skew with OCV" [format "%.1f ps" $lane_skew] "<= 80 ps" [expr {$lane_skew <= 80}]
  }
}

puts ""
if {$failures} {
  puts "timing $level $mode: FAIL ($failures)"
  exit 1
}
puts "timing $level $mode: PASS"
