# Metal-only change on a released routed database, first session: spare cells take the gates of a patch, their
# inputs move off the cluster's tie net onto functional nets and loads move to their outputs. The nets whose pins
# changed lose their wires, and the DEF goes to the router with every other net held (flow/metal_eco_route.tcl).

source flow/common.tcl
set ::clock_tree_built 1
set base $::env(BASE)
set patch $::env(PATCH)
read_db $base/final/$design_top.odb
read_constraints
{*}$floorplan_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc iterm_of {name} {
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "metal eco: no cell [string range $name 0 [expr {$cut - 1}]] in the base" }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} { error "metal eco: no pin $name in the base" }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Timing of the release, on its own parasitics
read_spef -corner slow $base/final/$design_top.spef
read_spef -corner fast $base/final/$design_top.spef
set slack_before [worst_slacks]

# Spares, by query: a cell of the spare mix under dont_touch, every input on a net that only a tie-low cell drives,
# no output connected. A cluster is the set of spares on one tie net.
set spare_masters [lmap cell $floorplan_spare_mix { string cat $cell _ASAP7_75t_R }]
proc spare_tie {inst} {
  if {[[$inst getMaster] getName] ni $::spare_masters || ![$inst isDoNotTouch]} { return "" }
  set tie ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return "" }
      continue
    }
    if {$net eq "NULL"} { return "" }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getMaster] }
    }
    if {$drivers ne [list [[ord::get_db] findMaster [lindex $::tie_low 0]]]} { return "" }
    if {$tie ne "" && $tie ne $net} { return "" }
    set tie $net
  }
  return $tie
}
set clusters {}
foreach inst [$block getInsts] {
  set tie [spare_tie $inst]
  if {$tie ne ""} { dict lappend clusters [$tie getName] $inst }
}
puts "metal eco: [dict size $clusters] spare clusters, [llength [concat {*}[dict values $clusters]]] free spare cells"

# The logic: every base pin that the patch reads or moves
source $patch
set gate_names [lmap gate $eco_gates { lindex $gate 0 }]
set logic_points {}
foreach gate $eco_gates {
  lassign $gate name type inputs loads
  foreach {pin source} $inputs {
    if {$source ni $gate_names} { lappend logic_points [centre [[iterm_of $source] getInst]] }
  }
  foreach load $loads { lappend logic_points [centre [[iterm_of $load] getInst]] }
}
proc mean_point {points} {
  set count [llength $points]
  list [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
       [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}
lassign [mean_point $logic_points] logic_x logic_y

# A gate's own pins: its base sources and loads, or the logic's centre where it has none
proc gate_point {gate} {
  lassign $gate name type inputs loads
  set points {}
  foreach {pin source} $inputs {
    if {$source ni $::gate_names} { lappend points [centre [[iterm_of $source] getInst]] }
  }
  foreach load $loads { lappend points [centre [[iterm_of $load] getInst]] }
  if {![llength $points]} { return [list $::logic_x $::logic_y] }
  mean_point $points
}

# The cluster that holds every gate at the least summed distance; each gate takes its nearest free cell of its type
set choice {}
set best_cost inf
dict for {tie cells} $clusters {
  set taken {}
  set cost 0
  foreach gate $eco_gates {
    lassign $gate name type
    lassign [gate_point $gate] x y
    set pick ""
    set pick_distance inf
    foreach inst $cells {
      if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_R" || [dict exists $taken [$inst getName]]} continue
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $pick_distance} {
        set pick $inst
        set pick_distance $distance
      }
    }
    if {$pick eq ""} { set cost inf; break }
    dict set taken [$pick getName] $name
    set cost [expr {$cost + $pick_distance}]
  }
  if {$cost < $best_cost} {
    set best_cost $cost
    set choice [dict create]
    dict for {cell name} $taken { dict set choice $name [$block findInst $cell] }
  }
}

# A gate may name its cell, which must be a free spare of its type
foreach gate $eco_gates {
  lassign $gate name type inputs loads use
  if {$use eq ""} continue
  set inst [$block findInst $use]
  if {$inst eq "NULL"} { error "metal eco: no cell $use for gate $name" }
  if {[spare_tie $inst] eq ""} { error "metal eco: $use ([[$inst getMaster] getName]) is not a spare: refused" }
  if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_R"} { error "metal eco: $use is not a $type spare" }
  dict set choice $name $inst
}
if {[dict size $choice] != [llength $eco_gates]} { error "metal eco: no cluster holds every gate of the patch" }

# Rewire; every net whose pins change is routed again
set eco_nets {}
set cut_nets {}
set used {}
foreach gate $eco_gates {
  lassign $gate name type
  set inst [dict get $choice $name]
  set tie [spare_tie $inst]
  dict set used $name [list $inst [$tie getName]]
  dict set cut_nets [$tie getName] 1

  # dont_touch guards the spare until now, and again once it is wired
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  set net [odb::dbNet_create $block eco_$name]
  [$inst findITerm Y] connect $net
  dict set eco_nets eco_$name 1
}
foreach gate $eco_gates {
  lassign $gate name type inputs loads
  set inst [dict get $choice $name]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal eco: $type has no pin $pin" }
    $iterm disconnect
    if {$source in $gate_names} {
      set net [$block findNet eco_$source]
    } else {
      set net [[iterm_of $source] getNet]
    }
    $iterm connect $net
    dict set eco_nets [$net getName] 1
  }
  foreach load $loads {
    set iterm [iterm_of $load]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet eco_$name]
    dict set cut_nets [$old getName] 1
    dict set eco_nets [$old getName] 1
  }
}
dict for {name entry} $used { [lindex $entry 0] setDoNotTouch 1 }
foreach name [dict keys $cut_nets] { dict set eco_nets $name 1 }
set eco_nets [lsort [dict keys $eco_nets]]
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# What the edit took, for the stage's report
set report [open $out/reports/metal_eco_edit.rpt w]
puts $report "Base: $base/final/$design_top.odb; patch: [file tail $patch]"
puts $report [format "%-14s %-14s %-12s %-16s %s" gate cell type cluster "distance to its pins (um)"]
foreach gate $eco_gates {
  lassign $gate name type
  lassign [dict get $used $name] inst tie
  lassign [centre $inst] cx cy
  lassign [gate_point $gate] x y
  puts $report [format "%-14s %-14s %-12s %-16s %12.1f" $name [$inst getName] $type $tie \
                  [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]]
}
puts $report "spare clusters untouched: [expr {[dict size $clusters] - [llength [lsort -unique [lmap entry [dict values $used] { lindex $entry 1 }]]]}] of [dict size $clusters]"
puts $report [format "worst slack before (ps): setup SS %s, hold SS %s, setup FF %s, hold FF %s" {*}$slack_before]
close $report
puts [exec cat $out/reports/metal_eco_edit.rpt]

set fp [open $out/eco_nets.txt w]
puts $fp [join $eco_nets \n]
close $fp
write_def $out/metal_eco_open.def
