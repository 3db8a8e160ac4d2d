# Timing views for the checks: a placed DEF with estimated wires, or final netlists with their parasitics,
# flat across the partition instances

proc env_list {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

set level $::env(LEVEL)
set corners [expr {[env_list CORNERS] eq "" ? "SS" : [env_list CORNERS]}]
set partition_paths [env_list PARTITION_PATHS]
set from_netlists [expr {[env_list DEF] eq ""}]

source flow/platform.tcl
source flow/$level.cfg.tcl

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

# The top's constraints see a partition as a timing view, so the crossing exceptions of the partition's own
# constraints are applied here to every instance, with its path in front of each cell pattern
if {[env_list SDC] ne "" && $partition_paths ne ""} {
  set stream [open [env_list PARTITION_SDC]]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach path $partition_paths {
    foreach line $lines {
      if {[regexp {^set (\w+) \[get_cells (\S+)\]$} $line -> name pattern]} {
        set exception_cells($name) [get_cells -quiet $path/$pattern]
        if {![llength $exception_cells($name)]} { error "no cells match $path/$pattern" }
      } elseif {[regexp {^(set_max_delay|set_false_path)\s.*-from \$(\w+) -to \$(\w+)$} $line -> command from to]} {
        regsub {\-from \$\w+ -to \$\w+$} $line "" head
        {*}$head -from $exception_cells($from) -to $exception_cells($to)
        incr promoted
      }
    }
  }
  puts "read_views: [expr {[info exists promoted] ? $promoted : 0}] crossing exceptions of the partition applied to\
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
