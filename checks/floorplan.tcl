# Floorplan and scan rules of one level, judged on its placed or routed DEF

set level $::env(LEVEL)
set failures 0

proc judge {name value limit ok} {
  puts [format "  %-44s %14s %16s  %s" $name $value $limit [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} { incr ::failures }
}

proc fail_now {message} {
  puts "floorplan $::level: FAIL ($message)"
  exit 1
}

proc um {value} { expr {double($value) / $::dbu} }
proc um2 {value} { expr {double($value) / $::dbu / $::dbu} }

proc rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc clip {r within} {
  lassign $r x0 y0 x1 y1
  lassign $within wx0 wy0 wx1 wy1
  list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]
}

# Area of a union of rectangles, by coordinate compression (a few dozen at most)
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc side_of {box} {
  lassign $::die_rect dx0 dy0 dx1 dy1
  lassign $box x0 y0 x1 y1
  set distances [list north [expr {$dy1 - $y1}] south [expr {$y0 - $dy0}] \
                      east [expr {$dx1 - $x1}] west [expr {$x0 - $dx0}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

# DEF escapes brackets in instance names, and the timing graph does not
proc plain {inst} { string map {\\ ""} [$inst getName] }

proc is_buffer {master} { regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName] }
proc is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }
proc is_spacer {master} { expr {[$master getType] eq "CORE_SPACER"} }

# Read the level with the flow's own views and settings

if {[catch {
  source flow/platform.tcl
  source flow/$level.cfg.tcl
  read_lef $tech_lef
  foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
  foreach name $macro_names { read_lef [macro_lef $name] }
  foreach lef $block_lefs { read_lef $lef }
  foreach lib [cell_libs SS {RVT LVT SLVT}] { read_liberty $lib }
  foreach name $macro_names { read_liberty [macro_lib $name] }
  foreach lib $block_libs_ss { read_liberty $lib }
  read_def $::env(DEF)
  read_sdc $::env(SDC)
} message]} {
  fail_now "cannot read inputs: $message"
}
set partition [expr {$design_top eq "hos_lane"}]

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail_now "no cells in $::env(DEF)" }
set dbu [$block getDbUnitsPerMicron]
set die_rect [rect [$block getDieArea]]
set core_rect [rect [$block getCoreArea]]
lassign $die_rect die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]

set die_height [expr {$die_y1 - $die_y0}]

puts "floorplan $level: [file tail $::env(DEF)], die [format %.1f [um $die_width]] x [format %.1f [um $die_height]] um"

# Outline kept from an earlier release, where the settings give one
if {[llength $floorplan_die]} {
  lassign $floorplan_die kept_width kept_height
  judge "outline kept from an earlier release" [format "%.3f x %.3f" [um $die_width] [um $die_height]] \
    [format "%.3f x %.3f" $kept_width $kept_height] \
    [expr {abs([um $die_width] - $kept_width) < 0.0005 && abs([um $die_height] - $kept_height) < 0.0005}]
}

# Cells, macros and partitions

set cell_area 0
set tap_area 0
set cells {}
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match hos_lane* [$master getName]]} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
    continue
  }
  if {[is_spacer $master]} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight]}] }
}

# Keep-out: a square of one sixth of the die width in the south-west corner

set keepout_side [expr {$die_width / 6}]
set keepout [list $die_x0 $die_y0 [expr {$die_x0 + $keepout_side}] [expr {$die_y0 + $keepout_side}]]

# Utilization

# The top's rows are cut away under the partitions, so its core is the box around rows, partitions and SRAMs
if {!$partition} {
  foreach inst [concat $partitions $srams] {
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    lassign $core_rect cx0 cy0 cx1 cy1
    set core_rect [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
  }
}
set core_area [expr {([lindex $core_rect 2] - [lindex $core_rect 0]) * ([lindex $core_rect 3] - [lindex $core_rect 1])}]

# The band's floor holds for the routed layout; a placed one has yet to take the tree and hold buffers. The floor
# only guards an outline sized from the utilization aim, so a level that keeps an earlier outline has the ceiling
# alone.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
proc utilization_rule {value limit} {
  set floor [expr {$limit - 1.5}]
  if {[llength $::floorplan_die]} {
    judge "utilization (kept outline, ceiling only)" [format %.1f%% $value] "<= ${limit}%" [expr {$value <= $limit}]
  } elseif {$::routed} {
    judge "utilization" [format %.1f%% $value] "${floor}% to ${limit}%" [expr {$value >= $floor && $value <= $limit}]
  } else {
    judge "utilization (placed, ceiling only)" [format %.1f%% $value] "<= ${limit}%" [expr {$value <= $limit}]
  }
}
if {$partition} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "  cells %.0f um2 (taps %.0f um2), core %.0f um2" [um2 $cell_area] [um2 $tap_area] [um2 $core_area]]
  utilization_rule $utilization 58.0
} else {
  set halo [expr {2 * $dbu}]
  set blocked [list [clip $keepout $core_rect]]
  foreach inst $partitions { lappend blocked [clip [rect [$inst getBBox]] $core_rect] }
  foreach inst $srams {
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    lappend blocked [clip [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $core_rect]
  }
  set free_area [expr {$core_area - [union_area $blocked]}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "  cells %.0f um2, free area %.0f um2 (core %.0f um2, %d partitions, %d SRAMs with 2 um halos, keep-out)" \
          [um2 $cell_area] [um2 $free_area] [um2 $core_area] [llength $partitions] [llength $srams]]
  utilization_rule $utilization 52.0
  judge "partitions" [llength $partitions] "== 4" [expr {[llength $partitions] == 4}]
  judge "SRAMs" [llength $srams] "== 8" [expr {[llength $srams] == 8}]

  # South band: the core below the partition row
  set band_top [lindex $core_rect 3]
  foreach inst $partitions { set band_top [expr {min($band_top, [[$inst getBBox] yMin])}] }
  set band [list [lindex $core_rect 0] [lindex $core_rect 1] [lindex $core_rect 2] $band_top]
  set band_blocked {}
  foreach r $blocked { lappend band_blocked [clip $r $band] }
  set band_free [expr {([lindex $band 2] - [lindex $band 0]) * ([lindex $band 3] - [lindex $band 1]) - [union_area $band_blocked]}]
  set band_cells 0
  foreach inst $cells {
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    if {($y0 + $y1) / 2 < $band_top} {
      set band_cells [expr {$band_cells + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set band_density [expr {$band_free > 0 ? 100.0 * $band_cells / $band_free : 100.0}]
  # Reported only: the band takes whatever density the top's utilization gives it
  puts [format "  south band %.1f um high: cells %.0f um2, free area %.0f um2, local density %.1f%%" \
          [um [expr {$band_top - [lindex $core_rect 1]}]] [um2 $band_cells] [um2 $band_free] $band_density]

  # Nothing inside the keep-out
  set rows_in 0
  foreach row [$block getRows] {
    if {[overlap [rect [$row getBBox]] $keepout]} { incr rows_in }
  }
  set cells_in 0
  foreach inst [$block getInsts] {
    if {[overlap [rect [$inst getBBox]] $keepout]} { incr cells_in }
  }
  set metal {M1 M2 M3 M4 M5 M6 M7}
  set wires_in 0
  set wire_nets {}
  foreach net [$block getNets] {
    set hit 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[lsearch -exact $metal [[$box getTechLayer] getName]] >= 0 && [overlap [rect $box] $keepout]} { incr hit }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[lsearch -exact $metal [[$shape getTechLayer] getName]] >= 0 && [overlap [rect $shape] $keepout]} { incr hit }
      }
    }
    if {$hit} {
      incr wires_in $hit
      lappend wire_nets [$net getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlap [rect $box] $keepout]} {
          incr wires_in
          lappend wire_nets [$bterm getName]
        }
      }
    }
  }
  puts [format "  keep-out %.1f um square at (%.1f, %.1f)" [um $keepout_side] [um $die_x0] [um $die_y0]]
  judge "rows in keep-out" $rows_in "== 0" [expr {$rows_in == 0}]
  judge "cells in keep-out" $cells_in "== 0" [expr {$cells_in == 0}]
  judge "M1-M7 shapes in keep-out" $wires_in "== 0" [expr {$wires_in == 0}]
  if {$wires_in} { puts "    on [join [lrange $wire_nets 0 9]]" }

  # SRAMs keep their pins on the side facing the logic
  set flipped {}
  foreach inst $srams {
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} { lappend flipped "[$inst getName]:[$inst getOrient]" }
  }
  judge "SRAMs not in R0 or MY" [llength $flipped] "== 0" [expr {[llength $flipped] == 0}]
  if {[llength $flipped]} { puts "    [join $flipped]" }
}

# Pin sides

set wrong_side {}
set lane_spans {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend boxes [rect $box] } }
  if {[llength $boxes] == 0} {
    lappend wrong_side "$name:unplaced"
    continue
  }
  incr pins
  set box [lindex $boxes 0]
  set side [side_of $box]
  if {$partition} {
    set want [expr {[string match lane_* $name] ? "north" : "south"}]
  } elseif {[regexp {^lane(?:_rclk|_rst_n)?([0-3])(_|$)} $name -> lane]} {
    set want north
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {![dict exists $lane_spans $lane]} { dict set lane_spans $lane [list $x $x] }
    lassign [dict get $lane_spans $lane] low high
    dict set lane_spans $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  } elseif {[regexp {^(dmd_|reg_)} $name]} {
    set want east
  } elseif {$name in {core_clk core_rst_n}} {
    set want west
    # Just north of the keep-out: within one keep-out side above it
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set keepout_top [lindex $keepout 3]
    if {$y <= $keepout_top || $y > $keepout_top + $keepout_side} {
      lappend wrong_side "$name:[format %.1f [um [expr {$y - $die_y0}]]]um_up"
      continue
    }
  } elseif {[string match scan_* $name]} {
    set want south
  } else {
    set want unknown
  }
  if {$side ne $want} { lappend wrong_side "$name:$side" }
}
judge "signal pins placed" $pins "> 0" [expr {$pins > 0}]
judge "pins off their side" [llength $wrong_side] "== 0" [expr {[llength $wrong_side] == 0}]
if {[llength $wrong_side]} { puts "    [join [lrange $wrong_side 0 11]]" }
if {!$partition} {
  set order_ok [expr {[dict size $lane_spans] == 4}]
  for {set lane 1} {$lane < 4 && $order_ok} {incr lane} {
    if {[lindex [dict get $lane_spans [expr {$lane - 1}]] 1] >= [lindex [dict get $lane_spans $lane] 0]} { set order_ok 0 }
  }
  judge "lane pins in lane order, west to east" [expr {$order_ok ? "yes" : "no"}] "yes" $order_ok
}

# Routing layers: the flow's setting and the wires themselves

set top_layer [expr {$partition ? "M6" : "M7"}]
set top_number [string range $top_layer 1 end]
set setting none
set setting_ok 0
if {[regexp {set_routing_layers\s.*-signal\s+M(\d+)-M(\d+)} $floorplan_routing -> low high]} {
  set setting M$low-M$high
  set setting_ok [expr {$low >= 1 && $high <= $top_number}]
}
judge "signal routing layers in the flow" $setting "within M1-$top_layer" $setting_ok
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[regexp {^M(\d+)$} [[$shape getTechLayer] getName] -> number] && $number > $top_number} {
      incr high_wires
    }
  }
}
judge "signal shapes above $top_layer" $high_wires "== 0" [expr {$high_wires == 0}]

# Scan chains: walk from each scan_in port through buffers, scan flops and partitions to scan_out

set domain_of {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock_name -cells -edge_triggered] {
    dict lappend domain_of [get_full_name $cell] $clock_name
  }
}

# First synchronizer stages, by the flow's own name patterns
if {![info exists scan_sync_first_stages]} { set scan_sync_first_stages {*.meta*} }
proc first_stage {inst} {
  foreach pattern $::scan_sync_first_stages {
    if {[string match $pattern [plain $inst]]} { return 1 }
  }
  return 0
}

# Next element of a chain on this net: a scan flop's SI, a partition's scan_in, or a scan_out port
proc next_hops {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list partition $inst $inversions $index]
    } elseif {[is_buffer $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_hops [$out getNet] [expr {$inversions + [is_inverter $master]}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $bterm $inversions $index]
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set scan_flops [$inst getName] 1 }
}

set traced {}
set chain_report [open $::env(CHAINS_OUT) w]
set on_chain {}
set chains 0
set broken {}
set too_long {}
set mixed {}
set sync_ends {}
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set falling 0
  set inversions 0
  set domains {}
  set last ""
  set through ""
  set end ""
  while {$net ne "NULL" && $net ne ""} {
    set hops [next_hops $net 0]
    if {[llength $hops] != 1} {
      lappend broken "$chain:[llength $hops]_sinks_on_[$net getName]"
      break
    }
    lassign [lindex $hops 0] kind object hop_inversions index
    incr inversions $hop_inversions
    if {$kind eq "port"} {
      set end $index
      break
    }
    if {$kind eq "partition"} {
      set out [$object findITerm "scan_out\[$index\]"]
      append through "[$object getName]/$index "
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      continue
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      lappend broken "$chain:loop_at_$name"
      break
    }
    dict set on_chain $name $chain
    incr length
    if {[string match SDFL* [[$object getMaster] getName]]} { incr falling }
    # The flop's QN inverts once more
    if {[$object findITerm QN] ne "NULL"} { incr inversions }
    set domain [expr {[dict exists $domain_of [plain $object]] ? [dict get $domain_of [plain $object]] : "none"}]
    if {$domain ni $domains} { lappend domains $domain }
    set last $object
    set out [$object findITerm QN]
    if {$out eq "NULL"} { set out [$object findITerm Q] }
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
  }
  if {$end ne $chain} {
    if {$end ne ""} { lappend broken "$chain:ends_at_scan_out\[$end\]" }
    puts $chain_report "$chain broken"
    continue
  }
  dict set traced $chain $length
  set longest [expr {max($longest, $length)}]
  if {$length > 500} { lappend too_long "$chain:$length" }
  if {[llength $domains] > 1 || "none" in $domains} { lappend mixed "$chain:[join $domains +]" }
  if {$last ne "" && [first_stage $last]} { lappend sync_ends "$chain:[$last getName]" }
  puts $chain_report [format "%d length %d falling %d inversions %d domain %s through %s" $chain $length $falling \
                        [expr {$inversions % 2}] [join $domains +] [expr {$through eq "" ? "-" : [string trim $through]}]]
}
close $chain_report

set expected [expr {$partition ? 8 : 44}]
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
judge "scan chains" $chains "== $expected" [expr {$chains == $expected}]
judge "chains broken or misrouted" [llength $broken] "== 0" [expr {[llength $broken] == 0}]
if {[llength $broken]} { puts "    [join [lrange $broken 0 7]]" }
judge "longest chain (flops)" $longest "<= 500" [expr {[llength $too_long] == 0}]
judge "chains over more than one clock" [llength $mixed] "== 0" [expr {[llength $mixed] == 0}]
if {[llength $mixed]} { puts "    [join [lrange $mixed 0 7]]" }
set first_stages 0
dict for {name chain} $on_chain {
  if {[first_stage [$block findInst $name]]} { incr first_stages }
}
puts "  synchronizer first stages on chains: $first_stages"
judge "chains ending on a first sync stage" [llength $sync_ends] "== 0" [expr {[llength $sync_ends] == 0}]
if {[llength $sync_ends]} { puts "    [join [lrange $sync_ends 0 7]]" }
# The flow's own chain report must agree with the netlist
set disagree {}
set reported 0
if {[info exists ::env(CHAIN_REPORT)] && $::env(CHAIN_REPORT) ne ""} {
  if {[catch {open $::env(CHAIN_REPORT)} stream]} { fail_now "cannot read $::env(CHAIN_REPORT)" }
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^chain\s+(\d+)\s+\S+\s+(\d+) flops} $line -> chain length]} continue
    incr reported
    if {![dict exists $traced $chain] || [dict get $traced $chain] != $length} { lappend disagree "$chain:$length" }
  }
  close $stream
  judge "chains in the flow's report" $reported "> 0" [expr {$reported > 0}]
  judge "report lengths unlike the netlist" [llength $disagree] "== 0" [expr {[llength $disagree] == 0}]
  if {[llength $disagree]} { puts "    [join [lrange $disagree 0 7]]" }
}
judge "scan flops off every chain" $missing "== 0" [expr {$missing == 0}]
judge "scan flops on chains" [dict size $on_chain] "> 0" [expr {[dict size $on_chain] > 0}]

if {$failures} {
  puts "floorplan $level: FAIL ($failures)"
  exit 1
}
puts "floorplan $level: PASS"
