# Scan: every DFFHQN becomes its SDFH twin and every DFFLQN its SDFL twin, with scan_en on SE

source flow/common.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twins differ in pins, so each flop is made again under its own name and wired as before
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# Inferred clock gates take scan_en on their test enable, so that shift clocks every flop behind them. The gates of
# the RTL's own hos_clock_gate instances (u_icg) keep the test enable that the RTL gives them.
set gates_on_scan 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_on_scan
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}

set report [open $out/reports/scan_swap.rpt w]
puts $report "Scan flops: $swapped swapped, [llength $kept] left out by name"
puts $report "Clock gates: $gates_on_scan inferred gates with scan_en on their test enable"
foreach name $kept { puts $report "  left out: $name" }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} { puts $report "  no scan twin: [$inst getName] ($master)" }
}
close $report
puts [exec cat $out/reports/scan_swap.rpt]

save_stage 3_scan
