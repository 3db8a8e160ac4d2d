# Picture of a metal-only change: the area around the changed nets, with those nets highlighted

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl

read_lef $tech_lef
foreach lef [cell_lefs {RVT LVT SLVT}] { read_lef $lef }
foreach name $macro_names { read_lef [macro_lef $name] }
foreach lef $block_lefs { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nets [split [string trim [read [open $::env(NETS)]]] \n]
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach name $nets {
  set net [$block findNet $name]
  if {![string match eco_* $name]} {
    select -type Net -name $name -highlight 0
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  select -type Net -name $name -highlight 0
}

# The view spans the new nets' pins; M1 and the layers above the change are hidden
set margin [expr {3 * $dbu}]
gui::set_display_controls "Misc/Instances/*" visible true
foreach layer {M1 V1 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} { gui::set_display_controls "Layers/$layer" visible false }
save_image -area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]] -width 900 $::env(IMAGE)
puts "wrote $::env(IMAGE)"
