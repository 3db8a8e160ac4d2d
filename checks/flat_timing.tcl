# Flat timing over the top and its partitions: worst setup and hold slack of every clock in one mode at SS and
# FF, held against the top's sign-off where SIGNOFF names its folder, or (MODE=clocks) the insertion delay and skew
# of core_clk and of each lane clock at SS with the functional mode's derates. Pin arrivals are not kept per corner,
# so the clock trees need a session with SS alone.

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

# Against the top's sign-off, which sees each partition as its Liberty view, so only paths that end in the top, or
# start there and end inside a partition, are compared. 10 ps covers sign-off's own extraction and the view's tables
# at the partition pins. A port path counted from a reference register gets a tenth of the clock's mean arrival on
# top, because for an output's setup this timer takes the register's early arrival and sign-off its late one.
set signoff_tolerance 10.0

proc inside {pin} {
  set name [get_full_name $pin]
  foreach path $::partition_paths { if {[string match $path/* $name]} { return 1 } }
  return 0
}

# Worst path of each group in a report_checks file: {slack in ps, 1 for a path from or to a port}
proc signoff_groups {file} {
  set stream [open $file]
  set group ""
  set port 0
  set found [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Startpoint: } $line]} { set port [regexp {\((input|output) port } $line] }
    if {[regexp {^Endpoint: } $line] && [regexp {\((input|output) port } $line]} { set port 1 }
    if {[regexp {^Path Group: (.+)$} $line -> group]} continue
    if {$group ne "" && ![dict exists $found $group] && [regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      dict set found $group [list [expr {1000.0 * $slack}] $port]
    }
  }
  close $stream
  if {![dict size $found]} { error "no path groups in $file" }
  return $found
}

# Worst path of a search: {slack, 1 for a path from or to a port}, or nothing
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  list [get_property $path slack] [expr {[[get_property $path startpoint] is_top_level_port] ||
                                          [[get_property $path endpoint] is_top_level_port]}]
}

set signoff [env_list SIGNOFF]
if {$mode ne "clocks" && $signoff ne ""} {
  if {[catch {
    if {![info exists listed]} { error "the comparison needs the hand-off manifest (MANIFEST)" }
    set stream [open $signoff/report.json]
    set report [read $stream]
    close $stream

    # The sign-off run must be of the layout handed over: its inputs' sums against the manifest's
    set matched {}
    foreach {- name sum} [regexp -all -inline {"build/(?:[\w.]+/)*final/([\w.]+)": "([0-9a-f]{64})"} $report] {
      if {![dict exists $listed $name]} continue
      if {[dict get $listed $name] ne $sum} { error "sign-off read another $name than the hand-off set holds" }
      lappend matched $name
    }
    if {"hos_top.gds" ni $matched} { error "sign-off's inputs name no hos_top.gds of the hand-off set" }

    foreach corner $corners {
      foreach {check delay} {setup max hold min} {
        set groups($corner,$check) [signoff_groups $signoff/timing/$mode/$corner/$check.rpt]
        set figure ${check}_slack_${mode}_${corner}_ns
        if {![regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $report -> value]} { error "no $figure in report.json" }
        set least [tcl::mathfunc::min {*}[lmap item [dict values $groups($corner,$check)] { lindex $item 0 }]]
        if {abs(1000.0 * $value - $least) > 0.1} {
          error "$figure is [expr {1000.0 * $value}] ps, but the worst group of $check.rpt [format %.1f $least] ps"
        }
      }
      foreach clock [all_clocks] {
        set figure clock_arrival_[get_name $clock]_${mode}_${corner}_ns
        if {[regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $report -> value]} {
          set arrival([get_name $clock],$corner) [expr {1000.0 * $value}]
        }
      }
    }
  } message]} {
    puts "timing $level $mode: FAIL (cannot read the sign-off report: $message)"
    exit 1
  }
  puts "\n  against sign-off ($signoff, whose [join [lsort $matched] {, }] equal the hand-off set's)"

  set top_ends [concat [lmap pin [all_registers -data_pins] { if {[inside $pin]} continue; set pin }] [all_outputs]]
  set top_starts [concat [lmap pin [all_registers -clock_pins] { if {[inside $pin]} continue; set pin }] \
                    [all_inputs]]
  puts [format "  %-12s %-6s %-6s %12s %12s %8s %8s %14s" group corner check "sign-off ps" "flat ps" "gap ps" \
          "allowed" "worse inside"]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      dict for {group expected} $groups($corner,$check) {
        lassign $expected expected port
        set found {}
        foreach ends [list [list -to $top_ends] [list -from $top_starts]] {
          set path [worst -path_group [list $group] -path_delay $delay -corner $corner {*}$ends]
          if {[llength $path]} { lappend found $path }
        }
        set all [lindex [worst -path_group [list $group] -path_delay $delay -corner $corner] 0]
        if {![llength $found]} {
          puts [format "  %-12s %-6s %-6s %12.1f %12s %8s %8s %14s  FAIL" $group $corner $check $expected - - - -]
          incr failures
          continue
        }
        lassign [lindex [lsort -real -index 0 $found] 0] flat flat_port
        set allowed $signoff_tolerance
        if {($port || $flat_port) && [info exists arrival($group,$corner)]} {
          set allowed [expr {$allowed + 0.1 * $arrival($group,$corner)}]
        }
        set gap [expr {$flat - $expected}]
        set bad [expr {abs($gap) > $allowed}]
        puts [format "  %-12s %-6s %-6s %12.1f %12.1f %8.1f %8.1f %14s%s" $group $corner $check $expected $flat $gap \
                $allowed [expr {$all < $flat - 0.05 ? [format %.1f $all] : "-"}] [expr {$bad ? "  FAIL" : ""}]]
        if {$bad} { incr failures }
      }
    }
  }
}

# Clock trees

if {$mode eq "clocks"} {
  if {[llength $corners] != 1} {
    puts "timing $level $mode: FAIL (clock trees need one corner, not $corners)"
    exit 1
  }
  set slow [lindex $corners 0]

  # Every sink of a clock: register clock pins and the SRAMs' clock pins, each once
  proc sinks {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    set names [lmap pin $pins { get_full_name $pin }]
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name=~fakeram*"] {
      set pin [get_pins -quiet [get_full_name $macro]/clk]
      if {[llength $pin] && [get_full_name $pin] ni $names &&
          $clock in [lmap c [get_property $pin clocks] { get_name $c }]} { lappend pins $pin }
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

  # Sinks behind clock gates, found down the buffers of each gate's tree, which must be among the sinks above
  set gated {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
    set clocks [lmap c [get_property [get_pins [get_full_name $gate]/CLK] clocks] { get_name $c }]
    if {"core_clk" ni $clocks} continue
    set nets [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|CKINV|INV|HB)} [get_property $cell ref_name]]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } else {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
  }
  set counted 0
  foreach pin $core_sinks { if {[dict exists $gated [get_full_name $pin]]} { incr counted } }
  puts [format "  %-46s %12s" "core_clk sinks behind clock gates" "$counted of [dict size $gated]"]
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
    set lane_insertion [expr {[tcl::mathfunc::max {*}$lane_late] - $reference}]
    set lane_branch [branch_point $port]
    set lane_common [expr {$lane_branch eq "" ? 0.0 : [late $lane_branch] - [early $lane_branch]}]
    judge "$clock insertion from the pin ([llength $lane_sinks] sinks)" [format "%.1f ps" $lane_insertion] "<= 350 ps" \
      [expr {$lane_insertion <= 350}]

    # Sinks behind a late-capture delay line are clocked later on purpose, so skew is judged within each group and
    # the planned offset between the groups is reported beside it
    set groups [dict create]
    foreach pin $lane_sinks {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set group [expr {[string match *late_capture_* [get_full_name $driver]] ? "late capture" : "tree"}]
      dict lappend groups $group $pin
    }
    set means {}
    foreach group [lsort [dict keys $groups]] {
      set pins [dict get $groups $group]
      set group_late [lmap pin $pins { late $pin }]
      set group_skew [expr {[tcl::mathfunc::max {*}$group_late] - [tcl::mathfunc::min {*}[lmap pin $pins { early $pin }]] \
                              - $lane_common}]
      set label [expr {[dict size $groups] > 1 ? "$clock skew with OCV, $group ([llength $pins] sinks)" : \
                         "$clock skew with OCV"}]
      judge $label [format "%.1f ps" $group_skew] "<= 80 ps" [expr {$group_skew <= 80}]
      dict set means $group [expr {[tcl::mathop::+ {*}$group_late] / [llength $group_late]}]
    }
    if {[dict size $groups] > 1} {
      puts [format "  %-46s %12s" "$clock late-capture offset, mean to mean" \
              [format "%.1f ps" [expr {[dict get $means "late capture"] - [dict get $means tree]}]]]
    }
  }
}

puts ""
if {$failures} {
  puts "timing $level $mode: FAIL ($failures)"
  exit 1
}
puts "timing $level $mode: PASS"
