# Timing views for the checks: a placed DEF with estimated wires, or final netlists with their parasitics,
# flat across the partition instances

proc env_list {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

set level $::env(LEVEL)
set corners [expr {[env_list CORNERS] eq "" ? "SS" : [env_list CORNERS]}]
set partition_paths [env_list PARTITION_PATHS]
set from_netlists [expr {[env_list DEF] eq ""}]

source flow/platform.tcl
source flow/$level.cfg.tcl

# Files from a hand-off set must be the ones its manifest lists, so that what is timed is what was handed over
set manifest [env_list MANIFEST]
if {$manifest ne ""} {
  set stream [open $manifest]
  set listed [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^([0-9a-f]{64})\s+\d+\s+(\S+)$} $line -> sum name]} { dict set listed $name $sum }
  }
  close $stream
  foreach file [concat [env_list NETLISTS] [env_list SPEF] [env_list PARTITION_SPEF] [env_list SDC] \
                  [env_list PARTITION_SDC]] {
    set name [file tail $file]
    if {![dict exists $listed $name]} { error "$name is not in the hand-off manifest $manifest" }
    if {[lindex [exec sha256sum $file] 0] ne [dict get $listed $name]} {
      error "$file differs from the hand-off manifest $manifest"
    }
  }
  puts "read_views: [llength [dict keys $listed]] files in the manifest, those read here unchanged"
}

# Libraries and physical views
define_corners {*}$corners
foreach corner $corners {
  foreach lib [cell_libs $corner {RVT LVT SLVT}] { read_liberty -corner $corner $lib }
  foreach name $macro_names { read_liberty -corner $corner [macro_lib $name] }
}
read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }

# A placed level sees its partitions through their own views; a flat one reads their netlists
if {$from_netlists} {
  foreach netlist [env_list NETLISTS] { read_verilog $netlist }
  # Parasitics of a partition instance go in with read_spef -path, which needs the hierarchy kept
  if {$partition_paths ne ""} {
    link_design -hier $design_top
  } else {
    link_design $design_top
  }
} else {
  foreach lef $block_lefs { read_lef $lef }
  foreach lib $block_libs_ss { read_liberty -corner [lindex $corners 0] $lib }
  read_def $::env(DEF)
}

# Without SDC the check sets its own clocks
if {[env_list PROPAGATED] eq "1"} { set ::clock_tree_built 1 }
if {[env_list SDC] ne ""} { read_sdc $::env(SDC) }
source $platform_dir/setRC.tcl

# The commands of an SDC file, one a line, continuation lines joined
proc sdc_commands {file} {
  set stream [open $file]
  set commands {}
  set command ""
  foreach line [split [read $stream] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command [string trimright [string trimright $line] \\] " "
    if {[info complete $command] && ![string match {*\\} [string trimright $line]]} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $stream
  return $commands
}

# The top's constraints see a partition as a timing view, so the crossing exceptions of the partition's own
# hand-off constraints are applied here to every instance, with its path in front of each cell and pin. Exceptions
# on the partition's ports are left out: the top's constraints bound its own ports.
if {[env_list SDC] ne "" && $partition_paths ne ""} {
  set exceptions {}
  foreach command [sdc_commands [env_list PARTITION_SDC]] {
    if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $command] &&
        [regexp {get_(cells|pins)} $command] && ![regexp {get_(ports|clocks)} $command]} {
      lappend exceptions $command
    }
  }
  if {![llength $exceptions]} { error "no crossing exceptions in [env_list PARTITION_SDC]" }
  foreach path $partition_paths {
    foreach command $exceptions {
      foreach {- kind name} [regexp -all -inline {\[get_(cells|pins) \{([^\}]*)\}\]} $command] {
        if {[llength [get_$kind -quiet $path/$name]] != 1} { error "no [string trimright $kind s] $path/$name" }
      }
      uplevel #0 [regsub -all {\[get_(cells|pins) \{([^\}]*)\}\]} $command "\[get_\\1 {$path/\\2}\]"]
    }
  }
  puts "read_views: [llength $exceptions] crossing exceptions of [file tail [env_list PARTITION_SDC]] applied to\
    $partition_paths"
}

# Parasitics
set spef [env_list SPEF]
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
    foreach path $partition_paths { read_spef -corner $corner -path $path [env_list PARTITION_SPEF] }
  }
} elseif {!$from_netlists} {
  estimate_parasitics -placement
}
