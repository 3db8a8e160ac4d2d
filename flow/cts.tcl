# Clock trees, then setup and hold repair on propagated clocks at both corners

source flow/common.tcl
load_stage 4_place

# The tree builder sizes its cells from every library read, whatever -buf_list names, and took SLVT BUFx12f cells
# for the trees behind the top's clock gates. Cells barred here stay out of the trees, and repair may still use them.
if {[llength $cts_tree_dont_use]} { set_dont_use $cts_tree_dont_use }

if {$cts_trunk_port ne ""} {
  # Planned trunk and H-tree first; the tree builder then works below the tap alone
  source flow/clock_trunk.tcl
  detailed_placement

  # The trees behind the clock gates come first, so that the tap's tree is balanced against their delay. Built in
  # one call, the tap's tree took no account of them, and the gated registers came up to 80 ps late.
  set gated_cells {}
  if {[llength $gated_nets]} {
    set gated_buffers $cts_buffers
    set gated_root $cts_root_buffer
    if {[llength $cts_gated_buffers]} {
      set gated_buffers $cts_gated_buffers
      set gated_root [lindex $cts_gated_buffers end]
    }
    set cells_before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
    if {[llength $cts_gated_dont_use]} { set_dont_use $cts_gated_dont_use }
    clock_tree_synthesis -buf_list $gated_buffers -root_buf $gated_root -max_skew $cts_max_skew \
      -clk_nets $gated_nets {*}$cts_gated_options
    if {[llength $cts_gated_dont_use]} {
      unset_dont_use $cts_gated_dont_use
      set_dont_use [concat $dont_use_cells $cts_tree_dont_use]
    }
    # The tap's tree sizes every tree cell again by its own choice of cells, so the gated trees are held
    if {[llength $cts_gated_dont_use]} {
      set old [dict create]
      foreach name $cells_before { dict set old $name 1 }
      foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $old [$inst getName]]} { lappend gated_cells [$inst getName] }
      }
      set_dont_touch [get_cells $gated_cells]
      puts "Clock tree: [llength $gated_cells] cells behind the clock gates held while the tap's tree is built"
    }
  }
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -clk_nets [concat $tree_nets $cts_other_nets]
  if {[llength $gated_cells]} { unset_dont_touch [get_cells $gated_cells] }
  hang_macro_clocks
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    {*}[expr {$cts_cluster_size ? [list -sink_clustering_size $cts_cluster_size] : {}}]
}
if {[llength $cts_tree_dont_use]} {
  unset_dont_use $cts_tree_dont_use
  set_dont_use $dont_use_cells
}
run_hook cts_tree

# Late capture: a driver and a delay line ahead of the registers that cts_delayed_sinks names, on each leaf net that
# reaches them, so that their clock arrives later than the rest of the tree by the delay line
if {[llength $cts_delayed_sinks]} {
  lassign $cts_delayed_sinks pattern driver_cell delay_cells
  set leaves [dict create]
  foreach pin [get_pins $pattern/CLK] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set line 0
  foreach {net pins} $leaves {
    set input [get_pins [get_full_name [insert_buffer -buffer_cell $driver_cell -load_pins $pins \
      -buffer_name late_capture_${line}_driver -net_name late_capture_${line}_net]]/A]
    foreach cell $delay_cells {
      set input [get_pins [get_full_name [insert_buffer -buffer_cell $cell -load_pins $input \
        -buffer_name late_capture_${line}_delay -net_name late_capture_${line}_net]]/A]
    }
    puts "Clock tree: [llength $pins] registers of $net behind a delay line of [expr {1 + [llength $delay_cells]}] cells"
    incr line
  }
}

# Scan chains along the trees, ahead of repair
if {$cts_scan_restitch} { source flow/scan_restitch.tcl }

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
if {$cts_trunk_port ne ""} {
  balance_tap
  foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }
  foreach inst $trunk_insts { set_dont_touch [get_cells [$inst getName]] }
  detailed_placement
}
estimate_parasitics -placement

# Slews and loads of the new chain wires, where a chain steps from one branch of a tree to the next
if {$cts_scan_restitch} { repair_design }
report_clock_skew -setup > $out/reports/cts_skew.rpt
report_clock_latency > $out/reports/cts_latency.rpt

# Every LVT and SLVT cell off the clock nets goes to RVT first, and setup repair takes back those that it needs
if {$cts_rvt_first} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$on_clock || $twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "Clock tree: $swapped cells to RVT ahead of repair"
  estimate_parasitics -placement
}

repair_timing -setup -repair_tns 100 {*}[expr {$cts_setup_margin ? [list -setup_margin $cts_setup_margin] : {}}]
repair_hold $cts_hold_margin $cts_hold_setup_margin

detailed_placement
check_placement
run_hook cts_repair

estimate_parasitics -placement
report_design_area
report_clock_slack $out/reports/cts_slack.rpt
if {$cts_trunk_port ne ""} { report_clock_balance $out/reports/cts_balance.rpt }
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out/reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_drv.rpt
puts [format "Clock tree: cell area %.1f um2" [cell_area]]

save_stage 5_cts
