# Floorplan: outline, rows, tracks, pins, taps, power grid and routing layers

source flow/common.tcl

read_verilog $out/synth/1_synth.v
link_design $design_top
read_constraints

set synth_area [cell_area]
puts [format "Floorplan: synthesized cell area %.1f um2" $synth_area]

if {$floorplan_kind eq "partition"} {
  # Outline from the utilization rule, with the width a multiple of 0.432 um so that M5 pins stay on the
  # top's tracks, and the height a multiple of 2.16 um so that rows and M4 tracks line up too
  set core_area [expr {$synth_area / $floorplan_utilization}]
  set core_width [expr {sqrt($core_area / $floorplan_aspect)}]
  set die_width [expr {0.432 * round(($core_width + 2 * $floorplan_margin_x) / 0.432)}]
  set core_width [expr {$die_width - 2 * $floorplan_margin_x}]
  set die_height [expr {2.16 * ceil(($core_area / $core_width + 2 * $floorplan_margin_y) / 2.16)}]
  set core_height [expr {$die_height - 2 * $floorplan_margin_y}]
  set die_box [list 0 0 $die_width $die_height]
  set core_box [list $floorplan_margin_x $floorplan_margin_y \
                  [expr {$die_width - $floorplan_margin_x}] [expr {$die_height - $floorplan_margin_y}]]
  puts [format "Floorplan: core %.3f x %.3f um = %.1f um2 for %.1f um2 at %.0f%%, die %.3f x %.3f um" \
          $core_width $core_height [expr {$core_width * $core_height}] $synth_area \
          [expr {100 * $floorplan_utilization}] $die_width $die_height]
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
constrain_pins
place_pins -hor_layers M4 -ver_layers M5

report_design_area
save_stage 2_floorplan -def
