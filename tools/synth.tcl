# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl, with LEVEL, OUT and SDC in the environment

set level $::env(LEVEL)
set out $::env(OUT)
source flow/platform.tcl
source flow/$level.cfg.tcl
set synth $out/synth
file mkdir $synth/reports

set_thread_count $::env(THREADS)

# Libraries: the first sets the units, so the SRAMs and partitions come last
read_liberty {*}[cell_libs SS {RVT LVT}]
foreach name $macro_names { read_liberty [macro_lib $name] }
foreach lib $block_libs_ss { read_liberty $lib }
read_lef $tech_lef {*}[cell_lefs {RVT LVT}]
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lefs { read_lef $lef }
flow_source $platform_dir/setRC.tcl

# Cells: the platform's congestion bars, scan and 4x flops, which have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers keep their names and polarity for the equivalence check and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach name $block_names { lappend boxes -blackbox $name }
read_rtl -top $design_top -include rtl {*}$boxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SDC)
foreach gate $synth_kept_clock_gates { set_dont_touch [get_cells $gate] }

# Clock gates on register banks whose whole next-state condition is an enable, reset and clears included. The
# gate's test enable is tied low here and driven from scan_en once scan is inserted.
if {$synth_clock_gate_cell ne ""} {
  set_clock_gating -cells $synth_clock_gate_cell -min_bits $synth_clock_gate_min_bits \
    -max_bits $synth_clock_gate_max_bits -not_behind_gates -except $synth_clock_gate_except
}

synthesize -stages $synth/stages

report_results > $synth/reports/synth_results.rpt
report_cell_usage > $synth/reports/synth_cells.rpt
report_design_area > $synth/reports/synth_area.rpt
report_estimate > $synth/reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $synth/reports/synth_paths.rpt

# Flops per clock, rising and falling
set counts [open $synth/reports/synth_flops.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rising [llength [all_registers -rise_clock $name -cells -edge_triggered]]
  set falling [llength [all_registers -fall_clock $name -cells -edge_triggered]]
  puts $counts [format "%-14s rising %6d  falling %6d" $name $rising $falling]
}
puts $counts [format "%-14s %6d" all [llength [all_registers -cells -edge_triggered]]]
close $counts

write_netlist $synth/1_synth.v
