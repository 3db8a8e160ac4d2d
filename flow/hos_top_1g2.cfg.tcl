# Top, 1.2 GHz grade: the 1.0 GHz grade's settings on the grade's partition, with release 1.0's outline

source flow/hos_top.cfg.tcl

# The grade's SRAM wrappers clock each macro only in the cycles that access it
set rtl_files [string map {rtl/release_1.1/ rtl/} $rtl_files]

set block_lefs {build/1g2/hos_lane/final/hos_lane.lef}
set block_libs_ss {build/1g2/hos_lane/final/hos_lane_SS.lib}
set block_libs_tt {build/1g2/hos_lane/final/hos_lane_TT.lib}
set block_libs_ff {build/1g2/hos_lane/final/hos_lane_FF.lib}
set block_gds {build/1g2/hos_lane/final/hos_lane.gds}

# Synthesis. Clock gates as in the partition, at least 8 bits a gate, none on the reset synchronizers or the
# register port's handshake synchronizers.
set synth_inputs $block_libs_ss
set synth_clock_gate_cell ICGx1_ASAP7_75t_R
set synth_clock_gate_min_bits 8
set synth_clock_gate_max_bits 32
set synth_clock_gate_except {u_core_rst_sync.* u_reg_rst_sync.* u_reg_front.u_done_sync.* u_regfile.u_req_sync.*}

# Floorplan: the chip keeps release 1.0's outline and pins
set floorplan_die {206.064 151.200}
set floorplan_pins_def build/base_1.0/build/hos_top/final/hos_top.def
set floorplan_inputs [concat $block_lefs $floorplan_pins_def]

# Clock tree and later stages: hold repair pads some 1,500 short and scan paths. An HB1 delay cell gives a BUFx2's
# delay in 80% of its area, which keeps the top under its utilization ceiling. RVT wherever setup allows.
set cts_hold_cells {HB1xp67_ASAP7_75t_R}
set cts_rvt_first 1

# Views: the chip places its core PLL in the keep-out, a square of a sixth of the die width at the south-west
# corner, so the abstract leaves that square free
set views_lef_cutout {0 0 34.344 34.344}

# Clock tree cells. The tree builder sizes every tree cell from all the libraries read unless barred, and took SLVT
# BUFx12f cells for the trees behind the clock gates. The gated trees are built from BUFx6f cells towards a 60 ps
# slew, and held while the tap's tree is built, because that call sizes them again.
set cts_tree_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set cts_gated_buffers {BUFx6f_ASAP7_75t_L}
set cts_gated_dont_use {BUFx8* BUFx10* BUFx12* BUFx16* BUFx24* INV*}
set cts_gated_options {-max_slew 60}
