# Hold cells of a routed level by the cause of their path, at the hold corner with propagated clocks. LEVEL, ODB,
# SPEF, SDC and REPORT come from the environment; BLOCK_VIEWS optionally names a folder whose NAME.lef and
# NAME_FF.lib files replace the level's block views.

proc fail {message} {
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "-"}]
  puts "hold_classes $level: FAIL ($message)"
  exit 1
}

foreach name {LEVEL ODB SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(LEVEL)
set report_file $::env(REPORT)
set cell_file [file rootname $report_file].cells.tsv
file delete $report_file $cell_file
if {![file exists flow/$level.cfg.tcl]} { fail "no settings flow/$level.cfg.tcl" }
source flow/platform.tcl
source flow/$level.cfg.tcl

# Views at the hold corner
set corner FF
set block_lef_files $block_lefs
set block_lib_files $block_libs_ff
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
  set block_lef_files [lmap name $block_names { string cat $::env(BLOCK_VIEWS)/$name.lef }]
  set block_lib_files [lmap name $block_names { string cat $::env(BLOCK_VIEWS)/${name}_$corner.lib }]
}
set cell_lef_files [cell_lefs {RVT LVT SLVT}]
set cell_lib_files [cell_libs $corner {RVT LVT SLVT}]
set macro_files [concat {*}[lmap name $macro_names { list [macro_lef $name] [macro_lib $name] }]]
foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $tech_lef $cell_lef_files $cell_lib_files $macro_files \
                $block_lef_files $block_lib_files] {
  if {![file readable $file]} { fail "missing file $file" }
}

read_lef $tech_lef
foreach lef $cell_lef_files { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lef_files { read_lef $lef }
foreach lib $cell_lib_files { read_liberty $lib }
foreach name $macro_names { read_liberty [macro_lib $name] }
foreach lib $block_lib_files { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Repair names its buffers hold*, and a delay cell of the HB1 family counts whatever its name
proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB1* [[$inst getMaster] getName]]}
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Cell area as sign-off counts it (no taps, fill, decaps, macros or blocks), with the parts left out
set parts [dict create cells 0.0 spare 0.0 taps 0.0 fill 0.0 decaps 0.0 macros 0.0]
set hold_cells {}
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set part macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set part taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set part [expr {[string match DECAP* [$master getName]] ? "decaps" : "fill"}]
  } elseif {[string match spare_* [$inst getName]]} {
    set part spare
  } else {
    set part cells
  }
  dict set parts $part [expr {[dict get $parts $part] + [master_area $master]}]
  if {[string match HB1* [$master getName]]} { incr delay_cells }
  if {[is_hold_cell $inst]} { lappend hold_cells $inst }
}
set cell_area [expr {[dict get $parts cells] + [dict get $parts spare]}]
if {![llength $hold_cells]} { fail "no hold cell (named hold*, or of master HB1*) in $::env(ODB)" }

# 1. Endpoints

# A pin that is no endpoint (a port buffer, say) stands for the end of the worst hold path through it

set reached [dict create]
proc reached_pins {inst} {
  if {[dict exists $::reached $inst]} { return [dict get $::reached $inst] }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { fail "hold cell [$inst getName] drives no net" }
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} continue
    if {[is_hold_cell [$iterm getInst]]} {
      lappend pins {*}[reached_pins [$iterm getInst]]
    } else {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  foreach bterm [[$output getNet] getBTerms] { lappend pins [sta::find_pin [$bterm getName]] }
  if {![llength $pins]} { fail "hold cell [$inst getName] reaches no pin through [[$output getNet] getName]" }
  dict set ::reached $inst [lsort -unique $pins]
  return [dict get $::reached $inst]
}

# Worst hold path through a pin. Path ends last only until the next search, so what the class needs of one is
# copied out at once.
set through [dict create]
proc worst_hold_path {pin} {
  if {[dict exists $::through $pin]} { return [dict get $::through $pin] }
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
    if {[llength $worst] && [get_property $path_end slack] >= [dict get $worst slack]} continue
    set start [get_property $path_end startpoint]
    set path_pins [[$path_end path] pins]
    set launch ""
    if {![get_property $start is_port]} {
      set launch [lindex $path_pins [expr {[lsearch -exact $path_pins $start] + 1}]]
      if {$launch eq "" || [[sta::sta_to_db_pin $launch] getInst] ne [[sta::sta_to_db_pin $start] getInst]} {
        fail "no launch clock pin on the path from [get_full_name $start]"
      }
    }
    set endpoint [get_property $path_end endpoint]
    set capture ""
    if {![get_property $endpoint is_port] && [$path_end target_clk_path] ne "NULL"} {
      set capture [[$path_end target_clk_path] pin]
    }
    set clocks [lmap key {startpoint_clock endpoint_clock} {
      set clock [get_property $path_end $key]
      expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
    }]
    set worst [dict create slack [get_property $path_end slack] start $start endpoint $endpoint launch $launch \
                 capture $capture launch_clock [lindex $clocks 0] capture_clock [lindex $clocks 1]]
  }
  if {![llength $worst]} { fail "no hold path through [get_full_name $pin]" }
  dict set ::through $pin $worst
  return $worst
}

# 2. Clock trees. A chain runs from a clock pin up through the clock cells to its root (a port or a block pin), each
#    point with its active edge, which is that of the sink and flips at every inverter on the way up.

set chains [dict create]
proc clock_chain {pin} {
  if {[dict exists $::chains $pin]} { return [dict get $::chains $pin] }
  set iterm [sta::sta_to_db_pin $pin]
  set sink [[$iterm getInst] getMaster]
  set edge [expr {[string match {SDFL*} [$sink getName]] || [string match {DFFL*} [$sink getName]] ||
                  [string match {DLL*} [$sink getName]] ? "fall" : "rise"}]
  set chain [list [list $pin $edge]]
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} { fail "clock pin [get_full_name $pin] is not connected" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]
      if {![llength $ports]} { fail "clock net [$net getName] has no driver" }
      lappend chain [list [sta::find_pin [[lindex $ports 0] getName]] $edge]
      break
    }
    lappend chain [list [sta::db_to_sta_pin $driver] $edge]
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} break
    switch -glob [$master getName] {
      ICG* { set input CLK }
      BUF* - HB* { set input A }
      INV* - CKINV* {
        set input A
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      default { fail "clock net [$net getName] is driven by [pin_name $driver], which is no clock cell" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  dict set ::chains $pin $chain
  return $chain
}

# Nearest clock gate above a pin
proc nearest_gate {chain} {
  foreach point [lrange $chain 1 end-1] {
    set inst [[sta::sta_to_db_pin [lindex $point 0]] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
  }
  return ""
}

proc arrival {point delay} {
  lassign $point pin edge
  set value [get_property $pin arrival_${delay}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $delay $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# A clock pin must see a propagated clock, or its arrival is that of an ideal one
proc check_clock_pin {pin} {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} { fail "no clock arrives at [get_full_name $pin]" }
  foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
      fail "clock [get_name $clock] at [get_full_name $pin] is not propagated"
    }
  }
}

# Skew and the clock path that launch and capture do not share. Each side counts from the common point's output,
# early on the launch side and late on the capture side as the hold check takes them, so the pessimism of the
# shared path stays out of the skew. Pins on different roots share nothing and get none.
proc clock_split {launch capture} {
  check_clock_pin $launch
  check_clock_pin $capture
  set launch_chain [lreverse [clock_chain $launch]]
  set capture_chain [lreverse [clock_chain $capture]]
  set shared 0
  foreach a $launch_chain b $capture_chain {
    if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} break
    incr shared
  }
  if {!$shared} { return {} }
  set launch_delay [expr {[arrival [lindex $launch_chain end] min] -
                          [arrival [lindex $launch_chain $shared-1] min]}]
  set capture_delay [expr {[arrival [lindex $capture_chain end] max] -
                           [arrival [lindex $capture_chain $shared-1] max]}]
  set cells 0
  foreach chain [list $launch_chain $capture_chain] {
    if {$shared < [llength $chain]} { incr cells [expr {[llength $chain] - $shared - 1}] }
  }
  dict create skew [expr {$capture_delay - $launch_delay}] cells $cells \
    delay [expr {$launch_delay + $capture_delay}]
}

# Launch flop of a scan input, by its wiring
proc scan_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} { return [list port [sta::find_pin [[lindex [$net getBTerms] 0] getName]]] }
      fail "scan input [pin_name $iterm] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return [list block [sta::db_to_sta_pin $driver]] }
    if {[is_hold_cell $inst] || [string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      fail "scan input [pin_name $iterm] is driven by [pin_name $driver], which is no flop"
    }
    return [list flop [sta::db_to_sta_pin [$inst findITerm CLK]]]
  }
}

# 3. Classes

set classes {"scan input" "same leaf" "leaves of one tree" "gated and tap trees" "ports and crossings"}
set reasons {"input port" "output port" "macro or partition pin" "clock crossing" "synchronizer first stage"}

set branched 0
proc classify {inst} {
  set best {}
  set endpoints {}
  foreach pin [reached_pins $inst] {
    set path [worst_hold_path $pin]
    lappend endpoints [dict get $path endpoint]
    if {![llength $best] || [dict get $path slack] < [dict get $best slack]} { set best $path }
  }
  if {[llength [lsort -unique $endpoints]] > 1} { incr ::branched }
  set endpoint [dict get $best endpoint]
  set result [dict create endpoint [get_full_name $endpoint] slack [dict get $best slack] reasons {} launch "" \
                capture [dict get $best capture]]

  set iterm [expr {[get_property $endpoint is_port] ? "NULL" : [sta::sta_to_db_pin $endpoint]}]
  if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" &&
      [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lassign [scan_source $iterm] kind source
    set capture [sta::db_to_sta_pin [[$iterm getInst] findITerm CLK]]
    dict set result capture $capture
    if {$kind eq "flop"} {
      dict set result class "scan input"
      dict set result launch $source
      return [dict merge $result [clock_split $source $capture]]
    }
    dict set result class "ports and crossings"
    dict set result reasons [expr {$kind eq "port" ? "input port" : "macro or partition pin"}]
    return $result
  }

  set start [dict get $best start]
  dict set result launch [dict get $best launch]
  set reasons {}
  if {[get_property $start is_port]} { lappend reasons "input port" }
  if {[get_property $endpoint is_port]} { lappend reasons "output port" }
  foreach pin [list $start $endpoint] {
    if {![get_property $pin is_port] && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend reasons "macro or partition pin"
      break
    }
  }
  if {[dict get $best launch_clock] ne [dict get $best capture_clock]} { lappend reasons "clock crossing" }
  if {$iterm ne "NULL"} {
    foreach pattern $::scan_sync_first_stages {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend reasons "synchronizer first stage"
        break
      }
    }
  }
  set launch [dict get $best launch]
  set capture [dict get $best capture]
  if {$launch ne "" && $capture ne ""} { set result [dict merge $result [clock_split $launch $capture]] }
  if {[llength $reasons]} {
    dict set result class "ports and crossings"
    dict set result reasons $reasons
    return $result
  }
  if {$launch eq "" || $capture eq ""} { fail "no clock pin on the hold path to [get_full_name $endpoint]" }

  set launch_chain [clock_chain $launch]
  set capture_chain [clock_chain $capture]
  if {[lindex $launch_chain 1 0] eq [lindex $capture_chain 1 0]} {
    dict set result class "same leaf"
  } elseif {[nearest_gate $launch_chain] eq [nearest_gate $capture_chain] &&
            [lindex $launch_chain end 0] eq [lindex $capture_chain end 0]} {
    dict set result class "leaves of one tree"
  } else {
    dict set result class "gated and tap trees"
  }
  return $result
}

# Class of every hold cell
set rows {}
foreach name {class_cells class_area class_masters class_skews class_splits class_delays} { set $name [dict create] }
foreach class $classes {
  dict set class_cells $class 0
  dict set class_area $class 0.0
  dict set class_masters $class {}
  foreach name {class_skews class_splits class_delays} { dict set $name $class {} }
}
set reason_counts [dict create]
set hold_masters [dict create]
set hold_area 0.0
foreach inst $hold_cells {
  set master [[$inst getMaster] getName]
  set size [master_area [$inst getMaster]]
  dict incr hold_masters $master
  set hold_area [expr {$hold_area + $size}]

  set result [classify $inst]
  set class [dict get $result class]
  if {$class ni $classes} { fail "hold cell [$inst getName] has no class" }
  dict incr class_cells $class
  dict set class_area $class [expr {[dict get $class_area $class] + $size}]
  set masters [dict get $class_masters $class]
  dict incr masters $master
  dict set class_masters $class $masters
  if {[dict exists $result skew]} {
    dict lappend class_skews $class [dict get $result skew]
    dict lappend class_splits $class [dict get $result cells]
    dict lappend class_delays $class [dict get $result delay]
  }
  foreach reason [dict get $result reasons] { dict incr reason_counts $reason }

  set clock_pins [lmap key {launch capture} {
    expr {[dict get $result $key] eq "" ? "-" : [get_full_name [dict get $result $key]]}
  }]
  set split [lmap {key form} {skew %.2f cells %d delay %.2f} {
    expr {[dict exists $result $key] ? [format $form [dict get $result $key]] : "-"}
  }]
  set reason_list [expr {[llength [dict get $result reasons]] ? [join [dict get $result reasons] ,] : "-"}]
  lappend rows [join [concat [list [$inst getName] $master [format %.6f $size] $class $reason_list \
    [dict get $result endpoint] [format %.2f [dict get $result slack]]] $clock_pins $split] \t]
}

# 4. Totals and report

set counted [tcl::mathop::+ {*}[dict values $class_cells]]
set counted_area [tcl::mathop::+ {*}[dict values $class_area]]
if {$counted != [llength $hold_cells] || abs($counted_area - $hold_area) > 1e-6} {
  fail "the classes hold $counted cells and [format %.4f $counted_area] um2, the level [llength $hold_cells] and\
    [format %.4f $hold_area] um2"
}

# Cells one a line
set cell_list [open $cell_file w]
puts $cell_list "# Hold cells of $level by class, written by flow/hold_classes.tcl"
puts $cell_list [join {cell master area_um2 class reasons endpoint slack_ps launch_clock_pin capture_clock_pin skew_ps
  unshared_cells unshared_ps} \t]
puts $cell_list [join $rows \n]
close $cell_list

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Report
set report [open $report_file w]
puts $report "Hold cells of $level by class"
puts $report ""
puts $report "layout   $::env(ODB)"
puts $report "         $::env(SPEF)"
puts $report "         $::env(SDC) at $corner with propagated clocks"
if {[llength $block_names]} { puts $report "blocks   [join [concat $block_lef_files $block_lib_files] {, }]" }
puts $report ""
puts $report "A hold cell is one named hold* or of master HB1*. It belongs to the pin that it reaches through"
puts $report "further hold cells with the worst hold slack, or to the endpoint of the worst hold path through a pin"
puts $report "that is no endpoint. A scan input takes its launch flop from the chain's wiring, every other pin the"
puts $report "start of its worst hold path. Skew is the capture clock pin's late arrival less the launch clock pin's"
puts $report "early one, each counted from the common point's output; the unshared path counts the clock cells below"
puts $report "that point on both sides and their delay. A block's or macro's clock pin stands for its own flops, so"
puts $report "their skew leaves out the tree inside a partition."
puts $report ""
puts $report [format "%-40s %10.2f um2" "cell area (no taps, fill, decaps, macros)" $cell_area]
puts $report [format "%-40s %10.2f um2" "  of it spare cells" [dict get $parts spare]]
puts $report [format "%-40s %10.2f um2" "report_design_area (taps, macros too)" [expr {[rsz::design_area] * 1e12}]]
foreach {part label} {taps "taps, left out" fill "fill, left out" decaps "decaps, left out" macros "macros and blocks, left out"} {
  puts $report [format "%-40s %10.2f um2" "  $label" [dict get $parts $part]]
}
puts $report [format "%-40s %10d, %.2f um2" "hold cells" [llength $hold_cells] $hold_area]
puts $report [format "%-40s %10d" "  outside the scan-input class" \
                [expr {[llength $hold_cells] - [dict get $class_cells "scan input"]}]]
puts $report [format "%-40s %10d, the worst taken" "  reaching more than one endpoint" $branched]
puts $report [format "%-40s %10d, every one counted" "  of master HB1*" $delay_cells]
set other_masters [dict filter $hold_masters script {master count} { expr {![string match BUF* $master]} }]
puts $report [format "%-40s %10s" "  of a master that is no buffer" \
                [expr {[dict size $other_masters] ? $other_masters : "none"}]]
puts $report ""

puts $report [format "%-22s %6s %9s %6s %10s %10s %9s %10s" class cells "area um2" timed "mean skew" \
                "worst skew" "unshared" "unshared"]
puts $report [format "%-22s %6s %9s %6s %10s %10s %9s %10s" "" "" "" "" ps ps cells ps]
foreach class $classes {
  set skews [dict get $class_skews $class]
  set timed [llength $skews]
  puts $report [format "%-22s %6d %9.2f %6d %10s %10s %9s %10s" $class [dict get $class_cells $class] \
    [dict get $class_area $class] $timed \
    [expr {$timed ? [format %.1f [mean $skews]] : "-"}] \
    [expr {$timed ? [format %.1f [tcl::mathfunc::max {*}$skews]] : "-"}] \
    [expr {$timed ? [format %.1f [mean [dict get $class_splits $class]]] : "-"}] \
    [expr {$timed ? [format %.1f [mean [dict get $class_delays $class]]] : "-"}]]
}
puts $report [format "%-22s %6d %9.2f" total $counted $counted_area]
puts $report ""
puts $report "Timed cells have both clock pins on one clock root. Worst skew is the largest, which costs hold most."
puts $report ""

puts $report "Cells by master"
foreach class $classes {
  dict for {master count} [dict get $class_masters $class] {
    puts $report [format "  %-22s %-22s %6d" $class $master $count]
  }
}
puts $report ""
puts $report "Ports and crossings by reason (a cell can have several)"
foreach reason $reasons {
  puts $report [format "  %-26s %6d" $reason [expr {[dict exists $reason_counts $reason] ? [dict get $reason_counts $reason] : 0}]]
}
puts $report ""
puts $report "cells: $cell_file"
close $report
puts [exec cat $report_file]
puts "hold_classes $level: PASS ([llength $hold_cells] hold cells in [llength $classes] classes)"
