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

set report [open $out/reports/scan_swap.rpt w]
puts $report "Scan flops: $swapped swapped, [llength $kept] left out by name"
foreach name $kept { puts $report "  left out: $name" }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} { puts $report "  no scan twin: [$inst getName] ($master)" }
}
close $report
puts [exec cat $out/reports/scan_swap.rpt]

save_stage 3_scan
