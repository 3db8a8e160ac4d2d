# Session set-up of the layout stages: views, corners, settings and shared steps

set level $::env(LEVEL)
set out $::env(OUT)
set sdc_file $::env(SDC)
source flow/platform.tcl
source flow/$level.cfg.tcl
file mkdir $out/reports

# Physical views, every flavour, since repair may take SLVT
read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lefs { read_lef $lef }

# Timing views: slow and fast corners, cells first so that they set the units. A session that writes a
# partition's views loads one corner alone (CORNER), or every view would get the slow clock-to-output.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  foreach lib [cell_libs $corner {RVT LVT SLVT}] { read_liberty $lib }
  foreach name $macro_names { read_liberty [macro_lib $name] }
} else {
  define_corners slow fast
  foreach lib [cell_libs SS {RVT LVT SLVT}] { read_liberty -corner slow $lib }
  foreach lib [cell_libs FF {RVT LVT SLVT}] { read_liberty -corner fast $lib }
  foreach name $macro_names {
    read_liberty -corner slow [macro_lib $name]
    read_liberty -corner fast [macro_lib $name]
  }
  foreach lib $block_libs_ss { read_liberty -corner slow $lib }
  foreach lib $block_libs_ff { read_liberty -corner fast $lib }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tap_cell TAPCELL_ASAP7_75t_R

# Stage hooks, where the tool set provides one
proc run_hook {name} {
  set file $::env(STAGE_HOOKS)/$name.tcl
  if {[file exists $file]} { uplevel #0 [list source $file] }
}

# The functional constraints hold scan_en at 0. It is left free in layout, so that the shift paths through
# the scan muxes get hold repair in the same sessions.
proc read_constraints {} {
  read_sdc $::sdc_file
  unset_case_analysis [get_ports scan_en]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells

  # The platform takes clock wires at 51 ohm/um; the tree is routed mostly on M5, which has 19
  set_wire_rc -clock -layer M5
}

# Hold repair, with the level's hold cells freed from the don't-use list for it alone, since setup repair must not
# take a delay cell for a buffer. A setup margin keeps that much setup slack at the ends that it pads.
proc repair_hold {margin {setup_margin 0}} {
  if {[llength $::cts_hold_cells]} { unset_dont_use $::cts_hold_cells }
  set ::hold_repair_options {}
  if {$setup_margin > 0} { lappend ::hold_repair_options -setup_margin $setup_margin }
  run_hook repair_hold
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  if {[llength $::cts_hold_cells]} { set_dont_use $::cts_hold_cells }
}

proc load_stage {name} {
  read_db $::out/$name.odb
  read_constraints
}

# Cells made by a stage get their supply pins here, by the rules that the floorplan stored
proc save_stage {name args} {
  global_connect
  write_db $::out/$name.odb
  if {"-def" in $args} { write_def $::out/$name.def }
}

# Worst setup and hold slack of each corner, in ps
proc worst_slacks {} {
  set result {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      lappend result [expr {$worst eq "none" ? $worst : [format %.1f $worst]}]
    }
  }
  return $result
}

# Worst and total negative slack of each clock, setup and hold, at both corners
proc report_clock_slack {file} {
  set report [open $file w]
  puts $report [format "%-12s %-6s %-5s %10s %12s %8s" clock corner check wns_ps tns_ps failing]
  foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
    foreach corner {slow fast} {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set wns 0.0
        set tns 0.0
        foreach path $paths {
          set slack [get_property $path slack]
          set wns [expr {min($wns, $slack)}]
          set tns [expr {$tns + $slack}]
        }
        if {![llength $paths]} {
          set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1]
          if {[llength $worst]} { set wns [get_property [lindex $worst 0] slack] }
        }
        puts $report [format "%-12s %-6s %-5s %10.1f %12.1f %8d" $clock $corner $check $wns $tns [llength $paths]]
      }
    }
  }
  close $report
  puts [exec cat $file]
}

# Cell area without taps and fill, in um2
proc cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc rect_um {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# Spare-cell clusters: a share of the level's standard cells, counted before taps, port buffers and repair
proc spare_cluster_count {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match spare_* [$inst getName]]} continue
    incr cells
  }
  expr {max(1, int(round($::floorplan_spare_share * $cells / ([llength $::floorplan_spare_mix] + 1))))}
}

proc spare_cluster_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach name [concat [lindex $::tie_low 0] [lmap cell $::floorplan_spare_mix { string cat $cell _ASAP7_75t_R }]] {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Pins. A fixed one lies within a micron of its place along its edge, given in um as an expression of
# die_width and die_height. A port that reaches a partition's pin is placed straight across from that pin on
# the edge named for it. Every other port goes on the first edge whose patterns name it.
# Pins of an earlier release: every signal pin of the DEF's PINS section, fixed at its layer and box
proc pins_from_def {def} {
  set stream [open $def]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} { error "pins_from_def: no PINS section in $def" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed 0
  foreach entry [regexp -all -inline {\s- [^;]*;} $section] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^\s- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
            $entry -> name layer x0 y0 x1 y1 x y]} {
      error "pins_from_def: cannot read the pin entry '[string trim $entry]' of $def"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] \
      [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] -pin_size [list [expr {double($x1 - $x0) / $dbu}] \
      [expr {double($y1 - $y0) / $dbu}]]
    incr placed
  }
  if {$placed != [llength [[ord::get_db_block] getBTerms]] - 2} {
    error "pins_from_def: $placed signal pins in $def for [llength [[ord::get_db_block] getBTerms]] ports and 2 supplies"
  }
  puts "pins_from_def: $placed signal pins placed as in $def"
}

proc constrain_pins {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set taken {}

  foreach {port edge position} $::floorplan_fixed_pins {
    set centre [expr $position]
    set_io_pin_constraint -pin_names [get_ports $port] \
      -region $edge:[format %.3f [expr {$centre - 0.5}]]-[format %.3f [expr {$centre + 0.5}]]
    lappend taken $port
  }

  foreach {edge patterns} $::floorplan_aligned_pins {
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        set bterm [$block findBTerm [get_name $port]]
        foreach iterm [[$bterm getNet] getITerms] {
          if {![[[$iterm getInst] getMaster] isBlock]} continue
          set box [$iterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {$edge eq "top" ? $die_height : 0}]
          place_pin -pin_name [get_name $port] -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
          lappend taken [get_name $port]
        }
      }
    }
  }

  foreach {edge patterns} $::floorplan_pin_edges {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_name $port] in $taken} continue
        if {[[$block findBTerm [get_name $port]] getSigType] in {POWER GROUND}} continue
        lappend taken [get_name $port]
        lappend ports $port
      }
    }
    if {[llength $ports]} { set_io_pin_constraint -region $edge:* -pin_names $ports }
  }
}
