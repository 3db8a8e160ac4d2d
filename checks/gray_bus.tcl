# Gray pointer buses: each bit's delay from its launching flop to its first synchronizer flop at SS, and the
# spread of the bus's bits as seen by the capturing clock

set delay_limit 800
set spread_limit 150

if {[catch { source checks/read_views.tcl } message]} {
  puts "gray_bus $::env(LEVEL): FAIL (cannot read inputs: $message)"
  exit 1
}

# Own clocks and no crossing exceptions, so that each bit is timed as an ordinary path from one clock to the other
# and the capture clock's arrival stays in the path. The derates are the 5% OCV of the clock budgets.
foreach port [get_ports {core_clk lane_rclk* reg_clk}] {
  create_clock -name [get_name $port] -period 1000 $port
}
if {[env_list PROPAGATED] eq "1"} { set_propagated_clock [all_clocks] }
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source constraints/port_drivers.sdc
set_case_analysis 0 [get_ports scan_en]

set parasitics [expr {$spef ne "" ? "extracted" : ($from_netlists ? "no wire" : "placement estimate")}]
set clocks [expr {[env_list PROPAGATED] eq "1" ? "propagated" : "ideal"}]
puts "gray_bus $level: $parasitics parasitics, $clocks clocks, SS, 5% OCV"

proc is_buffer {cell} { regexp {^(BUF|HB[0-9]|INV|CKINV)} [get_property $cell ref_name] }

# The flop that launches a bit: back from the D pin through buffers and inverters only
proc launching_flop {pin} {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} {
      return [expr {[get_property $cell is_sequential] ? $cell : ""}]
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

# Synchronizer first stages of more than one bit are the Gray buses
set buses {}
foreach cell [get_cells -hierarchical *meta*] {
  if {![get_property $cell is_sequential]} continue
  set name [get_full_name $cell]
  regsub {meta.*$} $name "" bus
  dict lappend buses $bus $cell
}

set failures 0
set judged 0
dict for {bus cells} $buses {
  if {[llength $cells] < 2} continue
  incr judged
  puts [format "\n  %s (%d bits)" [string trimright $bus .] [llength $cells]]
  puts [format "  %-52s %10s %12s %12s %12s" "bit: launching flop" "delay ps" "launch ps" "arrival ps" "capture ps"]
  set relative {}
  set worst -1e9
  set bad_bits 0
  foreach cell [lsort -dictionary -index 0 [lmap c $cells { list [get_full_name $c] $c }]] {
    lassign $cell name cell
    set d_pin [get_pins $name/D]
    set launch [launching_flop $d_pin]
    if {$launch eq ""} {
      puts "  $name: not driven by a single flop through buffers"
      incr bad_bits
      continue
    }
    set clock_pin [get_pins [get_full_name $launch]/CLK]
    set path [lindex [find_timing_paths -from $clock_pin -to $d_pin -path_delay max] 0]
    if {$path eq ""} {
      puts "  $name: no timing path from [get_full_name $launch]"
      incr bad_bits
      continue
    }
    # The launching flop's late clock arrival is the capture clock delay of a hold check into it
    set hold [lindex [find_timing_paths -to [get_pins [get_full_name $launch]/D] -path_delay min] 0]
    if {$hold eq ""} {
      puts "  $name: no path into [get_full_name $launch] to read its clock arrival"
      incr bad_bits
      continue
    }
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set launch_clock [expr {[$hold target_clk_delay] * 1e12}]
    set capture_clock [expr {[$path target_clk_delay] * 1e12}]
    set delay [expr {$arrival - $launch_clock}]
    set worst [expr {max($worst, $delay)}]
    lappend relative [expr {$arrival - $capture_clock}]
    regexp {meta(\[\d+\])} $name -> bit
    puts [format "  %-52s %10.1f %12.1f %12.1f %12.1f%s" "$bit: [get_full_name $launch]" $delay $launch_clock $arrival \
            $capture_clock \
            [expr {$delay > $delay_limit ? "  over" : ""}]]
  }
  if {$bad_bits || [llength $relative] < 2} {
    puts "  bus not judged: FAIL"
    incr failures
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$relative] - [tcl::mathfunc::min {*}$relative]}]
  set ok [expr {$worst <= $delay_limit && $spread <= $spread_limit}]
  if {!$ok} { incr failures }
  puts [format "  worst delay %.1f ps (limit %d), spread %.1f ps (limit %d): %s" $worst $delay_limit $spread \
          $spread_limit [expr {$ok ? "ok" : "FAIL"}]]
}

puts ""
if {$judged == 0} {
  puts "gray_bus $level: FAIL (no Gray bus found)"
  exit 1
}
if {$failures} {
  puts "gray_bus $level: FAIL ($failures of $judged buses)"
  exit 1
}
puts "gray_bus $level: PASS ($judged buses)"
