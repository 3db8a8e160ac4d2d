# Scan chains by location, after a global placement. Each clock's scan flops are cut into columns of equal
# count, one chain a column, running north up the column's west half and back south down its east half, so
# that both ends lie near the scan pins on the south edge. Falling-edge flops lead their chain, so that no
# rising-edge flop hands its bit on within the same cycle.

set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan chains: no port $name" }
  return [$bterm getNet]
}

# Rows of flops in bands of 5 um, snaking east and west, up or down the column
proc snake {insts direction} {
  set band [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    if {$direction eq "down"} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc is_sync_first_stage {inst} {
  foreach pattern $::scan_sync_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set report [open $out/reports/scan_chains.rpt w]
set stitched 0
foreach {clock chains} $scan_chains {
  # Scan flops of the clock, falling edge apart
  set falling {}
  set rising {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} { lappend falling $inst } elseif {[string match SDFH* $master]} { lappend rising $inst }
  }
  set count [expr {[llength $falling] + [llength $rising]}]
  set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
  if {$per_chain > $scan_max_length} {
    error "scan chains: $count flops on $clock need chains of $per_chain, over $scan_max_length"
  }

  # Columns of equal count, west to east
  set by_x [lsort -integer -index 0 [lmap inst [concat $falling $rising] { list [lindex [inst_centre $inst] 0] $inst }]]
  set start 0
  foreach chain $chains {
    set column [lmap item [lrange $by_x $start [expr {$start + $per_chain - 1}]] { lindex $item 1 }]
    incr start $per_chain
    set west {}
    set east {}
    set column_x [lsort -integer [lmap inst $column { lindex [inst_centre $inst] 0 }]]
    set middle [lindex $column_x [expr {[llength $column_x] / 2}]]
    foreach inst $column {
      if {[lindex [inst_centre $inst] 0] < $middle} { lappend west $inst } else { lappend east $inst }
    }
    set order [concat [snake $west up] [snake $east down]]
    set leading [lmap inst $order { expr {[lsearch -exact $falling $inst] >= 0 ? $inst : [continue]} }]
    set order [concat $leading [lmap inst $order { expr {[lsearch -exact $falling $inst] < 0 ? $inst : [continue]} }]]

    # A chain must not end on a synchronizer's first stage: move such a flop ahead of the last other one
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_sync_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] $last-1 [lindex $order end]]
      incr last -1
    }
    if {[llength $order] && [is_sync_first_stage [lindex $order end]]} {
      error "scan chains: chain $chain has only synchronizer first stages"
    }

    # Wire the chain: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    $out_port connect $previous

    puts $report [format "chain %2d  %-12s %4d flops (%d falling)  first %s  last %s" $chain $clock \
                    [llength $order] [llength $leading] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr stitched [llength $order]
  }
}

# Every scan flop must be on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts $report "stitched $stitched of $scan_flops scan flops"
close $report
puts [exec cat $out/reports/scan_chains.rpt]
if {$stitched != $scan_flops} { error "scan chains: [expr {$scan_flops - $stitched}] scan flops are on no chain" }
