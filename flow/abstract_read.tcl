# A block's LEF abstract read back as the placer reads it: size, footprint and obstructions by layer

source flow/platform.tcl
set abstract $::env(ABSTRACT)
set cutout {}
if {[info exists ::env(CUTOUT)]} { set cutout $::env(CUTOUT) }

read_lef $tech_lef
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# The ASAP7 technology LEF has no OVERLAP layer, so the reader drops the footprint with a warning. With
# OVERLAP_LAYER=1 the layer is made first, which shows the footprint as a tool that defines the layer reads it.
if {[info exists ::env(OVERLAP_LAYER)] && $::env(OVERLAP_LAYER)} {
  if {![llength [info commands ::odb::dbTechLayer_create]]} {
    puts "abstract_read: FAIL, this tool cannot make an OVERLAP layer"
    exit 1
  }
  odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
set overlap_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "OVERLAP"} { lappend overlap_layers [$layer getName] }
}

read_lef $abstract

# The one master of the abstract
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] { lappend masters $master }
}
if {[llength $masters] != 1} {
  puts "abstract_read: FAIL, [llength $masters] masters in $abstract"
  exit 1
}
set master [lindex $masters 0]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

puts "abstract_read $abstract"
puts "  technology layers of type OVERLAP: [expr {[llength $overlap_layers] ? $overlap_layers : {none}}]"
puts "  master [$master getName], class [$master getType], size [um [$master getWidth]] x [um [$master getHeight]] um"

# Corner in database units
set corner_box {}
if {[llength $cutout] == 4} {
  set corner_box [lmap value $cutout { expr {round($value * $dbu)} }]
  puts "  corner [join $cutout { }] um"
}

proc in_corner {box} {
  if {![llength $::corner_box]} { return 0 }
  lassign $::corner_box x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Obstructions and footprint, by layer in the order read
set layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $layers $layer]} {
    dict set layers $layer [dict create count 0 area 0.0 inside 0 x0 [$box xMin] y0 [$box yMin] \
      x1 [$box xMax] y1 [$box yMax]]
  }
  dict with layers $layer {
    incr count
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    incr inside [in_corner $box]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}

puts "  footprint (OVERLAP):"
set footprint 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ni $overlap_layers} continue
  incr footprint
  puts "    RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
if {!$footprint} {
  puts "    none kept, so the placer takes the whole SIZE rectangle as the block's"
}

puts [format "  %-8s %6s %-34s %12s %10s" layer boxes "bounding box (um)" "area (um2)" "in corner"]
set obstructed 0
set total 0
set in_corner_total 0
dict for {layer item} $layers {
  dict with item {
    puts [format "  %-8s %6d %-34s %12.3f %10d" $layer $count "[um $x0] [um $y0] [um $x1] [um $y1]" $area $inside]
    if {$layer ni $overlap_layers} {
      incr obstructed
      incr total $count
      incr in_corner_total $inside
    }
  }
}
puts "  areas are sums over the boxes of a layer"
# Polygons are kept whole beside their boxes where the reader lists them
if {[catch {$master getPolygonObstructions} shapes]} {
  puts "  polygon obstructions: not listed by this reader"
} else {
  puts "  polygon obstructions: [llength $shapes]"
}
puts "abstract_read: $obstructed layers obstructed by $total boxes, $in_corner_total of them in the corner;\
  $footprint footprint boxes kept"
