# Scan chains stitched again along the clock trees. Each chain takes whole leaves, leaves in tree order so that
# neighbours share a parent, and each flop of a leaf is followed by the nearest one not yet taken. Every chain
# keeps its clock, length and falling-edge count, so a leaf is split where a chain ends. An SI path between two
# flops of one leaf has no clock skew to pad, so hold repair then has little to do on the chains.

set block [ord::get_db_block]

proc restitch_fail {message} { error "scan re-stitch: $message" }

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_iterms {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Chain elements reachable from a net through buffers: SI pins of scan flops and scan_out ports
proc chain_sinks {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
    }
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend nets $output
        }
      }
    }
  }
  return [list $sinks $buffers]
}

# Each chain as the flow stitched it: its flops, the net that feeds its first SI, and the pin that takes its last QN
set traced [dict create]
set scan_buffers {}
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { restitch_fail "no port scan_in\[$chain\]" }
    set net [$port getNet]
    set flops {}
    set head NULL
    while 1 {
      lassign [chain_sinks $net] sinks buffers
      lappend scan_buffers {*}$buffers
      if {[llength $sinks] != 1} { restitch_fail "chain $chain: [llength $sinks] chain elements after [$net getName]" }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm $sink]} break
      if {$head eq "NULL"} { set head [$sink getNet] }
      set flop [$sink getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $flops] > $scan_max_length} { restitch_fail "chain $chain runs past $scan_max_length flops" }
    }
    if {[$sink getName] ne "scan_out\[$chain\]"} { restitch_fail "chain $chain ends at [$sink getName]" }

    # The pin that scan_out hangs from: the port itself, or the input of the buffer that drives it
    set tail $sink
    set driver [net_driver [$sink getNet]]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} { set tail [[$driver getInst] findITerm A] }
    set falling [llength [lmap flop $flops { expr {[string match SDFL* [[$flop getMaster] getName]] ? 1 : [continue]} }]]
    dict set traced $chain [dict create clock $clock flops $flops head $head tail $tail falling $falling]
  }
}

# Clock tree: each cell on a clock path under the cell that drives its clock input, roots by net
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  restitch_fail "clock cell [$inst getName] has no clock input"
}

proc tree_parent {node} {
  if {[string match net:* $node]} { return "" }
  set net [[clock_input $node] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return "net:[$net getName]" }
  return [$driver getInst]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_flops [dict create]
set children [dict create]
set roots {}
dict for {chain entry} $traced {
  foreach flop [dict get $entry flops] {
    set driver [net_driver [[$flop findITerm CLK] getNet]]
    if {$driver eq "NULL"} { restitch_fail "[$flop getName] has its clock straight from a port" }
    set leaf [$driver getInst]
    dict lappend leaf_flops $leaf $flop
    set node $leaf
    while {$node ne ""} {
      set parent [tree_parent $node]
      if {$parent eq ""} {
        if {$node ni $roots} { lappend roots $node }
        break
      }
      if {[dict exists $children $parent] && $node in [dict get $children $parent]} break
      dict lappend children $parent $node
      set node $parent
    }
  }
}

# Leaves in tree order: depth first, each parent's children nearest first from where the chain stands
proc node_centre {node} {
  if {[string match net:* $node]} { return $::tree_from }
  return [centre $node]
}

proc tree_order {node} {
  set order {}
  if {[dict exists $::leaf_flops $node]} {
    lappend order $node
    set ::tree_from [centre $node]
  }
  if {![dict exists $::children $node]} { return $order }
  set left [lsort [dict get $::children $node]]
  while {[llength $left]} {
    set best -1
    set index 0
    foreach child $left {
      lassign [node_centre $child] x y
      set distance [expr {abs($x - [lindex $::tree_from 0]) + abs($y - [lindex $::tree_from 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order {*}[tree_order $child]
  }
  return $order
}

set tree_from [centre [lindex [dict get $traced [lindex [dict keys $traced] 0] flops] 0]]
set leaves {}
foreach tree_root [lsort $roots] { lappend leaves {*}[tree_order $tree_root] }

# Flops of a leaf from the point where the chain stands, each followed by the nearest one left
proc nearest_order {flops from} {
  set order {}
  while {[llength $flops]} {
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
      lassign [centre $flop] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set from [centre $flop]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc is_sync_first_stage {inst} {
  foreach pattern $::scan_sync_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# New order of each clock's chains: falling-edge flops of every chain first, then rising, each sequence leaf by leaf
set order [dict create]
foreach {clock chains} $scan_chains {
  set falling_flops [dict create]
  set members [dict create]
  foreach chain $chains {
    foreach flop [dict get $traced $chain flops] {
      dict set members $flop 1
      if {[string match SDFL* [[$flop getMaster] getName]]} { dict set falling_flops $flop 1 }
    }
  }
  set from [centre [lindex [dict get $traced [lindex $chains 0] flops] 0]]
  set sequence(falling) {}
  set sequence(rising) {}
  foreach edge {falling rising} {
    foreach leaf $leaves {
      set flops {}
      foreach flop [dict get $leaf_flops $leaf] {
        if {![dict exists $members $flop]} continue
        if {[dict exists $falling_flops $flop] == ($edge eq "falling")} { lappend flops $flop }
      }
      if {![llength $flops]} continue
      set flops [nearest_order $flops $from]
      lappend sequence($edge) {*}$flops
      set from [centre [lindex $flops end]]
    }
  }
  set start(falling) 0
  set start(rising) 0
  foreach chain $chains {
    set length [llength [dict get $traced $chain flops]]
    set falling [dict get $traced $chain falling]
    set take(falling) $falling
    set take(rising) [expr {$length - $falling}]
    set flops {}
    foreach edge {falling rising} {
      lappend flops {*}[lrange $sequence($edge) $start($edge) [expr {$start($edge) + $take($edge) - 1}]]
      incr start($edge) $take($edge)
    }

    # A chain must not end on a synchronizer's first stage: move such a flop ahead of the last other one
    set last [expr {[llength $flops] - 1}]
    while {$last > $falling && [is_sync_first_stage [lindex $flops end]]} {
      set flops [linsert [lrange $flops 0 end-1] $last-1 [lindex $flops end]]
      incr last -1
    }
    if {[is_sync_first_stage [lindex $flops end]]} { restitch_fail "chain $chain ends on a synchronizer first stage" }
    if {[llength $flops] != $length} { restitch_fail "chain $chain: [llength $flops] flops for $length" }
    dict set order $chain $flops
  }
  foreach edge {falling rising} {
    if {$start($edge) != [llength $sequence($edge)]} {
      restitch_fail "$clock: $start($edge) $edge-edge flops on chains of [llength $sequence($edge)] in its trees"
    }
  }
}

# Unhook the old chains, then wire the new ones: the old head net to the first SI, each QN to the next SI, the last
# QN to the scan_out pin
dict for {chain entry} $traced {
  foreach flop [dict get $entry flops] { [$flop findITerm SI] disconnect }
  [dict get $entry tail] disconnect
}
dict for {chain flops} $order {
  set previous [dict get $traced $chain head]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [dict get $traced $chain tail] connect $previous
}

# Buffers of the old chains that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $scan_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [input_iterms $output]] || [llength [$output getBTerms]])} {
      lappend kept $inst
      continue
    }
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} { odb::dbNet_destroy $input }
    incr removed
    set again 1
  }
  set scan_buffers $kept
}

# The chain report that the checks read, with the leaf count of each chain
set report [open $out/reports/scan_chains_cts.rpt w]
set stitched 0
dict for {chain flops} $order {
  set entry [dict get $traced $chain]
  set chain_leaves [llength [lsort -unique [lmap flop $flops { [net_driver [[$flop findITerm CLK] getNet]] getInst }]]]
  puts $report [format "chain %2d  %-12s %4d flops (%d falling)  first %s  last %s  leaves %d" $chain \
                  [dict get $entry clock] [llength $flops] [dict get $entry falling] [[lindex $flops 0] getName] \
                  [[lindex $flops end] getName] $chain_leaves]
  incr stitched [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts $report "stitched $stitched of $scan_flops scan flops along [llength $leaves] leaves; $removed chain buffers removed"
close $report
puts [exec cat $out/reports/scan_chains_cts.rpt]
if {$stitched != $scan_flops} { restitch_fail "[expr {$scan_flops - $stitched}] scan flops are on no chain" }
