# Top, 1.2 GHz grade: the 1.0 GHz grade's settings on the grade's partition, with release 1.0's outline

source flow/hos_top.cfg.tcl

# The head's SRAM wrappers clock each macro only in the cycles that access it
set rtl_files [string map {rtl/release_1.1/ rtl/} $rtl_files]

set block_lefs {build/1g2/hos_lane/final/hos_lane.lef}
set block_libs_ss {build/1g2/hos_lane/final/hos_lane_SS.lib}
set block_libs_tt {build/1g2/hos_lane/final/hos_lane_TT.lib}
set block_libs_ff {build/1g2/hos_lane/final/hos_lane_FF.lib}
set block_gds {build/1g2/hos_lane/final/hos_lane.gds}
set synth_inputs $block_libs_ss

source flow/hos_top.power.tcl

# Floorplan: the chip keeps release 1.0's outline and pins
set floorplan_die {206.064 151.200}
set floorplan_pins_def build/base_1.0/build/hos_top/final/hos_top.def
set floorplan_inputs [concat $block_lefs $floorplan_pins_def]

# Clock tree and later stages: hold repair pads some 1,500 short and scan paths. An HB1 delay cell gives a BUFx2's
# delay in 80% of its area, which keeps the top under its utilization ceiling.
set cts_hold_cells {HB1xp67_ASAP7_75t_R}

# Views: the chip places its core PLL in the keep-out, a square of a sixth of the die width at the south-west
# corner, so the abstract leaves that square free
set views_lef_cutout {0 0 34.344 34.344}

# Hold repair keeps 15 ps of setup slack. Sign-off takes the demodulator inputs' budgets from a flop at the mean clock
# arrival of each corner, while the flow, with both corners loaded, takes one flop for both: its hold repair padded
# those inputs about 7 ps past sign-off's hold margin and left them 1 to 6 ps short of setup at SS.
set cts_hold_setup_margin 15
