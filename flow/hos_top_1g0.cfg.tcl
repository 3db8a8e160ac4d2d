# Top, 1.0 GHz grade on the head's RTL: release 2.2's power settings on the grade's partition, with release 1.0's
# outline

source flow/hos_top.cfg.tcl

set rtl_files [string map {rtl/release_1.1/ rtl/} $rtl_files]

set block_lefs {build/1g0/hos_lane/final/hos_lane.lef}
set block_libs_ss {build/1g0/hos_lane/final/hos_lane_SS.lib}
set block_libs_tt {build/1g0/hos_lane/final/hos_lane_TT.lib}
set block_libs_ff {build/1g0/hos_lane/final/hos_lane_FF.lib}
set block_gds {build/1g0/hos_lane/final/hos_lane.gds}
set synth_inputs $block_libs_ss

source flow/hos_top.power.tcl

# Clock tree: scan chains stitched again leaf by leaf once the trees stand, so that a shift path crosses no gated
# branch, and HB1 delay cells for hold, which give a BUFx2's delay in 80% of its area
set cts_scan_restitch 1
set cts_hold_cells {HB1xp67_ASAP7_75t_R}

# Hold repair pads only the ends that miss the 10 ps margin. Left to itself it also padded ends that met the margin
# by a few ps, at the top up to 40 ps past it, which put about 1,270 hold cells on the partitions' outputs and the
# SRAMs' inputs in the routing stage
set cts_hold_missed_only 1

# Floorplan: the chip keeps release 1.0's outline and pins
set floorplan_die {206.064 151.200}
set floorplan_pins_def build/base_1.0/build/hos_top/final/hos_top.def
set floorplan_inputs [concat $block_lefs $floorplan_pins_def]

# Views: the abstract leaves the PLL keep-out at the south-west corner to the chip, as release 2.2's does
set views_lef_cutout {0 0 34.344 34.344}
