# Placed level against its constraints in one mode: constraints that match nothing, unconstrained endpoints,
# macro placement and supply connections

set level $::env(LEVEL)
set mode [file tail $::env(SDC)]
set failures 0

proc judge {name value limit ok} {
  puts [format "  %-40s %10s %10s  %s" $name $value $limit [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} { incr ::failures }
}

proc fail_now {message} {
  puts "place_rules $::level $::mode: FAIL ($message)"
  exit 1
}

proc listing {title items} {
  foreach item [lrange $items 0 9] { puts "    $title: $item" }
  if {[llength $items] > 10} { puts "    ... [expr {[llength $items] - 10}] more" }
}

# Views and the placed DEF

if {[catch {
  source flow/platform.tcl
  source flow/$level.cfg.tcl
  read_lef $tech_lef
  foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
  foreach name $macro_names { read_lef [macro_lef $name] }
  foreach lef $block_lefs { read_lef $lef }
  foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] { read_lef $lef }
  foreach lib [cell_libs SS {RVT LVT SLVT}] { read_liberty $lib }
  foreach name $macro_names { read_liberty [macro_lib $name] }
  foreach lib $block_libs_ss { read_liberty $lib }
  read_def $::env(DEF)
} message]} {
  fail_now "cannot read inputs: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail_now "no cells in $::env(DEF)" }
puts "place_rules $level $mode: [file tail $::env(DEF)] with [file tail $::env(SDC)]"

# Constraints as written, with every message of the reader kept. The layout stages lift the case analysis on
# scan_en, so their own timing would count every scan enable pin as unconstrained.

redirect_string_begin
set read_failed [catch { read_sdc $::env(SDC) } message]
set sdc_log [redirect_string_end]
puts -nonewline $sdc_log
if {$read_failed} { fail_now "cannot read $::env(SDC): $message" }
set sdc_messages [lsearch -all -inline -regexp [split $sdc_log \n] {^\[(WARNING|ERROR)|^(Warning|Error):}]
judge "constraint messages" [llength $sdc_messages] "== 0" [expr {[llength $sdc_messages] == 0}]

set report [file join $::env(OUT) unconstrained_[file rootname $mode].rpt]
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
foreach line [split [read [set stream [open $report]]] \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} { lappend unconstrained $pin }
}
close $stream
judge "unconstrained endpoints" [llength $unconstrained] "== 0" [expr {[llength $unconstrained] == 0}]
listing unconstrained $unconstrained

# Macros: placed, fixed, inside the core, in R0 or MY, on the site grid and clear of one another

set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} { lappend illegal "$name in [$inst getOrient]" }
  if {([$box xMin] - [$core xMin]) % $site_width} { lappend illegal "$name off the site grid" }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
judge "macros" [llength $macros] "" 1
judge "illegal macros" [llength $illegal] "== 0" [expr {[llength $illegal] == 0}]
listing illegal $illegal

# Supplies: every supply pin of every instance on a supply net of its kind, and every supply net at a port

set supply_pins 0
set open {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind [$mterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open "[$inst getName]/[$mterm getName]" }
  }
}
set unfed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} { lappend unfed [$net getName] }
}
judge "supply pins" $supply_pins "> 0" [expr {$supply_pins > 0}]
judge "unconnected supply pins" [llength $open] "== 0" [expr {[llength $open] == 0}]
listing unconnected $open
judge "supply nets without a port" [llength $unfed] "== 0" [expr {[llength $unfed] == 0}]
listing "without a port" $unfed

if {$failures} {
  puts "place_rules $level $mode: FAIL ($failures rules)"
  exit 1
}
puts "place_rules $level $mode: PASS"
