# Top outline from the data flow. The partitions fill the north band, just below a strip of rows for the lane
# ports' buffers, so the core is as wide as four partitions and three channels. The south band below them takes the keep-out, six SRAM
# columns on the south edge and the top's logic, and its height is what the utilization rule leaves: the top's
# cells must fill at most 52% of the core area that partitions, SRAMs with their halos and the keep-out leave free.

set block [ord::get_db_block]
proc um {value} { expr {double($value) / $::dbu} }

# Partitions and SRAMs by query: instances of the block masters and of the macro masters
set partitions [lsort [lmap name $floorplan_partitions { $block findInst $name }]]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set columns {}
set sram_area 0.0
foreach {patterns orientation} $floorplan_sram_columns {
  set stack {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]
          && [[$inst getMaster] getName] in $macro_names} { lappend stack $inst }
    }
  }
  if {![llength $stack]} { error "top outline: no SRAM matches $patterns" }
  set width [um [[[lindex $stack 0] getMaster] getWidth]]
  set height [expr {([llength $stack] - 1) * $floorplan_sram_stack_gap}]
  foreach inst $stack { set height [expr {$height + [um [[$inst getMaster] getHeight]]}] }
  lappend columns [list $stack $orientation $width $height]
  # The halo below lies outside the core, where the column sits on the south edge
  set h $floorplan_macro_halo
  set sram_area [expr {$sram_area + ($width + 2 * $h) * ($height + $h)}]
}

# Width: four partitions and their channels; a 0.432 um grid keeps every M5 pin on the top's tracks
set channel $floorplan_channel
set core_width [expr {4 * $partition_width + 3 * $channel}]
set die_width [expr {$core_width + 2 * $floorplan_margin_x}]
set keep_out [expr {$die_width / 6}]

# Height: the band that the utilization aim needs, to the nearest two rows
set channel_area [expr {3 * $channel * $partition_height}]
set keep_out_in_core [expr {($keep_out - $floorplan_margin_x) * ($keep_out - $floorplan_margin_y)}]
set strip_area [expr {$floorplan_buffer_strip * $core_width}]
set free_needed [expr {$layout_area / $floorplan_aim}]
set band_height [expr {($free_needed - $channel_area - $strip_area + $sram_area + $keep_out_in_core) / $core_width}]
set tallest_column [tcl::mathfunc::max {*}[lmap column $columns { lindex $column 3 }]]
set band_height [expr {max($band_height, $tallest_column + 2 * $floorplan_macro_halo)}]
set core_height [expr {$floorplan_height_step * round(($band_height + $partition_height + $floorplan_buffer_strip) / $floorplan_height_step)}]
if {[llength $floorplan_die]} {
  if {abs([lindex $floorplan_die 0] - $die_width) > 0.001} {
    error "top outline: the partitions and channels give a die [format %.3f $die_width] um wide, not [lindex $floorplan_die 0] um"
  }
  set core_height [expr {[lindex $floorplan_die 1] - 2 * $floorplan_margin_y}]
}
set die_height [expr {$core_height + 2 * $floorplan_margin_y}]
set band_height [expr {$core_height - $partition_height - $floorplan_buffer_strip}]
set core_area [expr {$core_width * $core_height}]
set free_area [expr {$core_area - 4 * $partition_width * $partition_height - $sram_area - $keep_out_in_core}]

set die_box [list 0 0 $die_width $die_height]
set core_box [list $floorplan_margin_x $floorplan_margin_y \
                [expr {$die_width - $floorplan_margin_x}] [expr {$die_height - $floorplan_margin_y}]]
puts [format "Floorplan: partitions %.3f x %.3f um, channels %.2f um, core %.3f x %.3f um, die %.3f x %.3f um" \
        $partition_width $partition_height $channel $core_width $core_height $die_width $die_height]
puts [format "Floorplan: keep-out %.3f um square, south band %.3f um high, SRAMs with halos %.1f um2" \
        $keep_out $band_height $sram_area]
puts [format "Floorplan: top cells %.1f um2 over free area %.1f um2 = %.1f%% (aim %.1f%%, limit %.0f%%)" \
        $layout_area $free_area [expr {100 * $layout_area / $free_area}] [expr {100 * $floorplan_aim}] \
        [expr {100 * $floorplan_utilization}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# Partitions in lane order, west to east, below a strip of rows along the north core edge that holds the lane
# ports' buffers, straight between each pin and its partition
set core_x0 $floorplan_margin_x
set core_y0 $floorplan_margin_y
set core_y1 [expr {$core_y0 + $core_height}]
set x $core_x0
foreach inst $partitions {
  set y [expr {$core_y1 - $floorplan_buffer_strip - $partition_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}

# The strip is kept from global placement by a soft blockage, so that only the port buffers, which the
# legalizer puts next to their pins, land there
create_blockage -soft -region [list $core_x0 [expr {$core_y1 - $floorplan_buffer_strip}] \
  [expr {$core_x0 + $core_width}] $core_y1]

# SRAM columns on the south edge, east of the keep-out. Columns come in pairs whose pins face a shared channel
# of logic; the pairs stand back to back, halo to halo. The east strip is left for the register port and the
# demodulator interface.
set halo $floorplan_macro_halo
set west [expr {$keep_out + $halo}]
set east [expr {$core_x0 + $core_width - $floorplan_east_strip}]
set total_width 0.0
foreach column $columns { set total_width [expr {$total_width + [lindex $column 2]}] }
set pairs [expr {[llength $columns] / 2}]
set pin_channel [expr {($east - $west - $total_width - 2 * $halo * ($pairs - 1)) / $pairs}]
puts [format "Floorplan: SRAM pin channels %.2f um" $pin_channel]
if {$pin_channel < 2 * $halo} { error "top outline: no room for the SRAM columns ($pin_channel um channels)" }
set x $west
set index 0
foreach column $columns {
  lassign $column stack orientation width height
  set y $core_y0
  foreach inst $stack {
    # Without -exact, place_macro moves the macro so that its M4 pins lie on the top's tracks
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + [um [[$inst getMaster] getHeight]] + $floorplan_sram_stack_gap}]
    puts [format "Floorplan: %s %s at %.3f %.3f um" [$inst getName] $orientation \
            [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
  }
  set x [expr {$x + $width + ($index % 2 == 0 ? $pin_channel : 2 * $halo)}]
  incr index
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep-out: no rows, no cells and no M1 to M7 shapes in the south-west square. Rows are cut two rows higher
# than the square, since a rail on its edge would keep no via to the straps.
set keep_out_box [list 0 0 $keep_out $keep_out]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $keep_out + 0.54 || [um [$box xMin]] >= $keep_out} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {int(ceil($keep_out * $dbu / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_width
  }
}
create_blockage -region $keep_out_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keep_out_box -layer $layer
}
