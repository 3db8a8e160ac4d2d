# Planned core clock of the top. A trunk of buffers runs from the clock pin on the west edge north to the
# partition row and east to its centre. There an H-tree of equal arms takes the clock to the four partitions'
# clock pins, and a tap at the centre feeds the top's own sinks, so that most of their path is shared with the
# partitions'. The SRAMs' clock pins are taken off the net here and joined to the register tree once it is built
# (hang_macro_clocks), so that the tree builder does not put them on a branch of their own.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [$db findMaster $cts_trunk_buffer]

proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One trunk buffer at x y (dbu) on the given input net; returns its output net
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set width [$::trunk_master getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $output
  return $output
}

set clock_net [[$block findBTerm $cts_trunk_port] getNet]
set trunk_insts {}
set trunk_nets [list $clock_net]

# Sinks of the clock net by kind
set partition_pins {}
set macro_clock_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $block_names} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend macro_clock_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
}
foreach iterm $macro_clock_pins { $iterm disconnect }
puts "Clock trunk: [llength $partition_pins] partition pins, [llength $macro_clock_pins] SRAM pins held back,\
      [llength $register_pins] register pins"

# The H-tree runs this far below the partition row
set partition_xs [lsort -integer [lmap iterm $partition_pins { lindex [pin_centre $iterm] 0 }]]
set row_bottom [tcl::mathfunc::min {*}[lmap iterm $partition_pins { [[$iterm getInst] getBBox] yMin }]]
set tree_y [expr {$row_bottom - int($cts_trunk_depth * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tree_y [expr {$tree_y / $row_height * $row_height}]
set centre_x [expr {([lindex $partition_xs 0] + [lindex $partition_xs end]) / 2}]

# Trunk: north from the pin to the tree's height, then east to the centre, a buffer every step
lassign [pin_centre [$block findBTerm $cts_trunk_port]] pin_x pin_y
set start_x [expr {$pin_x + int(2 * $dbu)}]
set step [expr {int($cts_trunk_step * $dbu)}]
set length [expr {abs($tree_y - $pin_y) + abs($centre_x - $start_x)}]
set stages [expr {max(1, int(ceil(double($length) / $step)))}]
set net $clock_net
for {set stage 1} {$stage < $stages} {incr stage} {
  set along [expr {$stage * $length / $stages}]
  if {$along <= abs($tree_y - $pin_y)} {
    set x $start_x
    set y [expr {$pin_y + ($tree_y > $pin_y ? $along : -$along)}]
  } else {
    set x [expr {$start_x + $along - abs($tree_y - $pin_y)}]
    set y $tree_y
  }
  set y [expr {$y / $row_height * $row_height}]
  set net [trunk_buffer clk_trunk_$stage $x $y $net]
}
set root [trunk_buffer clk_root $centre_x $tree_y $net]

# H-tree: halves, then each partition pin straight below it
set ordered [lsort -integer -index 0 [lmap iterm $partition_pins { list [lindex [pin_centre $iterm] 0] $iterm }]]
set half [expr {[llength $ordered] / 2}]
foreach side {0 1} {
  set group [lrange $ordered [expr {$side * $half}] [expr {$side * $half + $half - 1}]]
  set mid_x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
  set branch [trunk_buffer clk_branch_$side $mid_x $tree_y $root]
  foreach item $group {
    lassign $item x iterm
    set leaf [trunk_buffer clk_[[$iterm getInst] getName] $x $tree_y $branch]
    $iterm disconnect
    $iterm connect $leaf
  }
}

# Tap for the top's own sinks, from the centre. Its tree is shorter than the partitions' own, so the tap waits
# behind a few extra stages; balance_tap sets their number once the tree is built.
proc tap_delay {stages} {
  set tap_input [$::tap_inst findITerm A]
  $tap_input disconnect
  foreach inst $::tap_delays {
    set output [[$inst findITerm Y] getNet]
    set ::trunk_nets [lsearch -all -inline -exact -not $::trunk_nets $output]
    set ::trunk_insts [lsearch -all -inline -exact -not $::trunk_insts $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set ::tap_delays {}
  set net $::root
  lassign [$::tap_inst getLocation] x y
  set x [expr {$x + [$::trunk_master getWidth] / 2}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [trunk_buffer clk_tap_delay_$stage $x $y $net]
    lappend ::tap_delays [lindex $::trunk_insts end]
  }
  $tap_input connect $net
}
set tap [trunk_buffer clk_tap $centre_x [expr {$tree_y - 2 * $row_height}] $root]
set tap_inst [lindex $trunk_insts end]
set tap_delays {}
tap_delay $cts_tap_stages
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $tap
}
set trunk_nets [lsearch -all -inline -exact -not $trunk_nets $tap]
set tree_nets [list [$tap getName]]

# Nets behind the clock gates on the tap, which get trees of their own
set gated_nets {}
foreach iterm $register_pins {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
puts "Clock trunk: [llength $gated_nets] gated nets below the tap"
puts "Clock trunk: [expr {$stages - 1}] trunk buffers, root at [format %.1f [expr {double($centre_x) / $dbu}]]\
      [format %.1f [expr {double($tree_y) / $dbu}]] um, tap [$tap getName]"
global_connect

# SRAM clock pins onto the register tree, each on the leaf net whose driver lies nearest
proc hang_macro_clocks {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net in $::trunk_nets} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_registers 0
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            set drives_registers 1
            break
          }
        }
        if {$drives_registers} { lappend leaves [list $net {*}[pin_centre $iterm]] }
      }
    }
  }
  foreach iterm $::macro_clock_pins {
    lassign [pin_centre $iterm] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    $iterm connect [lindex $best 0]
    puts "Clock trunk: [[$iterm getInst] getName] on [[lindex $best 0] getName],\
          [format %.1f [expr {double([lindex $best 1]) / $::dbu}]] um from its driver"
  }
}

# A partition's own latency, from the max_clock_tree_path arc of its slow model at the given slew
proc model_latency {lib pin slew} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  regexp -start $arc {cell_rise\((\w+)\)[^(]*values\("([^"]+)"} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]+)"} $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Mean arrival of the top's registers, the SRAMs and the partitions' registers at the slow corner
proc clock_balance {} {
  set top {}
  set srams {}
  foreach pin [all_registers -clock $::cts_trunk_port -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set arrival [get_property $pin arrival_max_rise]
    if {[[$inst getMaster] getName] in $::block_names} continue
    if {[[$inst getMaster] isBlock]} { lappend srams $arrival } else { lappend top $arrival }
  }
  set partitions {}
  set lines {}
  foreach iterm $::partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set inside [model_latency [lindex $::block_libs_ss 0] [[$iterm getMTerm] getName] $slew]
    lappend partitions [expr {$arrival + $inside}]
    lappend lines [format "%-10s pin %6.1f ps, slew %5.1f ps, inside %6.1f ps, registers %6.1f ps" \
                     [[$iterm getInst] getName] $arrival $slew $inside [expr {$arrival + $inside}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  lappend lines [format "partitions' registers: mean %6.1f ps" $mean]
  lappend lines [format "top registers:         mean %6.1f ps, %6.1f to %6.1f ps, %+.1f ps from the partitions" \
                   $top_mean [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [expr {$top_mean - $mean}]]
  lappend lines [format "SRAM clock pins:              %6.1f to %6.1f ps" \
                   [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  return [list [expr {$top_mean - $mean}] [join $lines \n]]
}

proc report_clock_balance {file} {
  set report [open $file w]
  puts $report [lindex [clock_balance] 1]
  close $report
  puts [exec cat $file]
}

# Tap stages that bring the top's registers nearest the partitions' mean, by the delay of one stage
proc balance_tap {} {
  estimate_parasitics -placement
  lassign [clock_balance] offset
  set stages [llength $::tap_delays]
  set first [lindex $::tap_delays 0]
  set step [expr {[get_property [get_pins [$first getName]/Y] arrival_max_rise] -
                  [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
  set wanted [expr {max(0, $stages - round($offset / $step))}]
  puts [format "Clock trunk: top registers %+.1f ps from the partitions, %.1f ps a stage: %d tap stages for %d" \
          $offset $step $wanted $stages]
  if {$wanted != $stages} {
    tap_delay $wanted
    global_connect
  }
}
