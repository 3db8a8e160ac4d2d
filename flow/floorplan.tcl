# Floorplan: outline, rows, tracks, pins, taps, power grid and routing layers

source flow/common.tcl

read_verilog $out/synth/1_synth.v
link_design $design_top
read_constraints

# The utilization rule holds for the cells of the finished layout. They are the synthesized cells, the scan
# twins' extra width, and what repair, port buffers, the clock tree and hold buffers add (floorplan_growth).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set synth_area [cell_area]
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size vt]} continue
  set twin [[ord::get_db] findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# The cluster count is kept in the database, so that placement lays out what the outline allowed for
set spare_clusters [spare_cluster_count]
odb::dbIntProperty_create [ord::get_db_block] spare_clusters $spare_clusters
set spare_area [expr {$spare_clusters * [spare_cluster_area]}]
set layout_area [expr {($synth_area + $scan_growth) * $floorplan_growth + $spare_area}]
puts [format "Floorplan: synthesized cells %.1f um2, scan twins +%.1f um2, growth x%.3f, %d spare clusters %.1f um2: layout cells %.1f um2" \
        $synth_area $scan_growth $floorplan_growth $spare_clusters $spare_area $layout_area]

if {$floorplan_kind eq "partition"} {
  # Outline from the utilization aim, with the width a multiple of 0.432 um so that M5 pins stay on the top's
  # tracks, and the height a multiple of two rows so that the rails alternate as the top's do
  set core_area [expr {$layout_area / $floorplan_aim}]
  set core_width [expr {sqrt($core_area / $floorplan_aspect)}]
  set die_width [expr {0.432 * round(($core_width + 2 * $floorplan_margin_x) / 0.432)}]
  set core_width [expr {$die_width - 2 * $floorplan_margin_x}]
  set die_height [expr {$floorplan_height_step * round(($core_area / $core_width + 2 * $floorplan_margin_y) / $floorplan_height_step)}]
  # A level that must keep an earlier release's outline gives it as floorplan_die
  if {[llength $floorplan_die]} {
    lassign $floorplan_die die_width die_height
    set core_width [expr {$die_width - 2 * $floorplan_margin_x}]
  }
  set core_height [expr {$die_height - 2 * $floorplan_margin_y}]
  set die_box [list 0 0 $die_width $die_height]
  set core_box [list $floorplan_margin_x $floorplan_margin_y \
                  [expr {$die_width - $floorplan_margin_x}] [expr {$die_height - $floorplan_margin_y}]]
  puts [format "Floorplan: core %.3f x %.3f um = %.1f um2 for %.1f um2 at %.1f%%, die %.3f x %.3f um" \
          $core_width $core_height [expr {$core_width * $core_height}] $layout_area \
          [expr {100 * $layout_area / ($core_width * $core_height)}] $die_width $die_height]
  initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
  source $platform_dir/openRoad/make_tracks.tcl
} else {
  source flow/top_outline.tcl
}

# Taps every 25 um in a checkerboard, so each well has one within 12.5 um
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo

source flow/pdn.tcl

{*}$floorplan_routing

# Pins on their edges
if {$floorplan_pins_def ne ""} {
  pins_from_def $floorplan_pins_def
} else {
  constrain_pins
  place_pins -hor_layers M4 -ver_layers M5
}

report_design_area
save_stage 2_floorplan -def
