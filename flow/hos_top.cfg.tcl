# Top settings: the lane partition is a hardened block, the trackers' SRAMs are the platform's fakerams

set design_top hos_top
# Release 1.1 keeps its SRAM wrappers, whose macros run on the free clock
set rtl_files {
  rtl/hos_clock_gate.sv rtl/hos_sync.sv rtl/hos_reset_sync.sv rtl/hos_combiner.sv rtl/hos_deskew_ctrl.sv
  rtl/hos_handover.sv rtl/hos_reg_front.sv rtl/hos_regfile.sv rtl/hos_sample_writer.sv
  rtl/release_1.1/hos_sram_256x64.sv rtl/release_1.1/hos_sram_128x64.sv rtl/hos_corr_feed.sv rtl/hos_pilot.sv rtl/hos_correlator.sv rtl/hos_loop_engine.sv
  rtl/hos_tracker_regs.sv rtl/hos_tracker.sv rtl/hos_top.sv
}
set macro_names {fakeram_256x64 fakeram7_128x64}
set block_names {hos_lane}
set block_lefs {build/hos_lane/final/hos_lane.lef}
set block_libs_ss {build/hos_lane/final/hos_lane_SS.lib}
set block_libs_tt {build/hos_lane/final/hos_lane_TT.lib}
set block_libs_ff {build/hos_lane/final/hos_lane_FF.lib}
set block_gds {build/hos_lane/final/hos_lane.gds}

# Synthesis
set synth_inputs $block_libs_ss
set synth_kept_clock_gates {}
# Inferred clock gates: none unless a grade names the cell
set synth_clock_gate_cell {}
set synth_clock_gate_min_bits 0
set synth_clock_gate_max_bits 0
set synth_clock_gate_except {}

# Floorplan: the specification's utilization over the area left free by partitions, SRAMs with halos and the
# keep-out; 2.16 um channels keep the partitions on the 0.432 um grid
set floorplan_kind top
set floorplan_inputs [concat $block_lefs]
# Outline: from the utilization aim, unless a grade keeps an earlier release's (width and height in um)
set floorplan_die {}
# Pins: placed by the flow, unless a grade keeps those of an earlier release's DEF
set floorplan_pins_def {}
set floorplan_utilization 0.52
# Port buffers, repair, the tree and the hold buffers of routing and the ECO grew the scan netlist by about 13%
# in the last routed run (taps included, spare cells not). The aim is 0.7 points under the limit, and the south
# band then runs at about 62% local density.
set floorplan_growth 1.130
set floorplan_aim 0.513
set floorplan_height_step 0.54

# Spare cells, as in the partition, in the south band only
set floorplan_spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx4 AO22x1 AOI21x1 DFFHQNx1}
set floorplan_spare_share 0.015
set floorplan_margin_x 1.296
set floorplan_margin_y 0.54
set floorplan_channel 2.16
# Rows above the partitions for the lane ports' buffers: the 2 um row halo and four rows, on the 0.54 um grid
set floorplan_buffer_strip 3.24
set floorplan_macro_halo 2.0
set floorplan_east_strip 12.0
# A stacked pair stands 20 M4 tracks apart, or wires to the pins at the seam break M4 spacing
set floorplan_sram_stack_gap 0.96
set floorplan_partitions {u_lane0 u_lane1 u_lane2 u_lane3}

# SRAM columns west to east, each a list of instance patterns from the south edge up, and its orientation.
# Pairs face each other across a channel: the serving tracker's history banks, the two trackers' lag banks
# across the handover controller in the middle, then the target tracker's history banks.
set floorplan_sram_columns {
  {u_trk_srv.u_hist0.*} MY
  {u_trk_srv.u_hist1.*} R0
  {u_trk_srv.u_lag0.* u_trk_srv.u_lag1.*} MY
  {u_trk_tgt.u_lag0.* u_trk_tgt.u_lag1.*} R0
  {u_trk_tgt.u_hist0.*} MY
  {u_trk_tgt.u_hist1.*} R0
}

set floorplan_strap_pitch {M5 5.76 M6 5.76 M7 10.24}
set floorplan_supply_pin_layer M7
set floorplan_routing {set_routing_layers -signal M2-M7 -clock M4-M7}

# Pins: core clock and reset on the west edge just north of the keep-out, lanes straight above their
# partitions, the demodulator and register port east, scan south
set floorplan_fixed_pins {
  core_clk left {$die_width / 6 + 2}
  core_rst_n left {$die_width / 6 + 6}
}
set floorplan_aligned_pins {top {lane*}}
set floorplan_pin_edges {right {dmd_* reg_*} bottom {scan_*} top {*}}

# Scan: chain 32 on reg_clk, 33 to 43 on core_clk; 0 to 31 run inside the partitions
set scan_excluded {}
set scan_chains {reg_clk {32} core_clk {33 34 35 36 37 38 39 40 41 42 43}}
set scan_max_length 500
set scan_sync_first_stages {*.meta*}

# Placement
set place_density 0.62

# Clock tree: core_clk on a planned trunk and H-tree (flow/clock_trunk.tcl), the top's sinks and reg_clk by
# the tree builder, BUFx12 trees on M5 wires
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
# Cells kept out of every tree, and the cells, bars and options of the trees behind the clock gates (none: those of
# the tap's tree)
set cts_tree_dont_use {}
set cts_gated_buffers {}
set cts_gated_dont_use {}
set cts_gated_options {}
set cts_max_skew 25
set cts_hold_margin 10
# Sinks per leaf cluster (0: the tree builder's choice), RVT for every cell ahead of repair (0: no), and the setup
# margin of the repair in ps
set cts_cluster_size 0
set cts_rvt_first 0
set cts_setup_margin 0
# Setup slack in ps that hold repair keeps at the ends that it pads, in this and the later stages (0: none)
set cts_hold_setup_margin 0
# Cells that hold repair may add beside the buffers, in this and the later stages
set cts_hold_cells {}
# Hold repair pads only the ends that miss its margin (0: the tool set's own choice, which also pads ends that meet
# it narrowly)
set cts_hold_missed_only 0
# Scan chains stitched again along the built trees (0: the placement's chains stay)
set cts_scan_restitch 0
# Registers clocked late on purpose: {pattern driver {delay cells}}, or none
set cts_delayed_sinks {}
set cts_trunk_port core_clk
set cts_trunk_buffer BUFx16f_ASAP7_75t_L
set cts_trunk_step 40
set cts_trunk_depth 3
set cts_other_nets {reg_clk}
set cts_tap_stages 1

# Routing: fill and decaps of every flavour; the fakeram SRAMs have no layout of their own
set route_fillers {}
foreach vt {R L SL} {
  lappend route_fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
set route_gds_allow_empty {fakeram.*}

# Timing reports: path classes by endpoint, the first match wins
set report_classes {
  "correlator feed"      {u_trk_*.u_feed.*}
  "correlator sums"      {u_trk_*.g_corr*}
  "pilot generator"      {u_trk_*.u_pilot.*}
  "loops"                {u_trk_*.u_engine.*}
  "SRAM"                 {u_trk_*.u_hist*.u_macro/* u_trk_*.u_lag*.u_macro/*}
  "sample writer"        {u_trk_*.u_writer.*}
  "tracker"              {u_trk_*}
  "handover"             {u_handover.*}
  "combiner"             {u_combiner.*}
  "register port"        {u_reg_front.* u_regfile.* reg_*}
  "deskew control"       {u_deskew.*}
  "partition pins"       {u_lane*}
  "demodulator ports"    {dmd_*}
  "scan ports"           {scan_out*}
}

# Post-route ECO: hold is repaired to 10 ps over the uncertainty, because the flat timing of the whole block
# reads a few ps less hold inside a partition than its own run does
set eco_setup_margin 0
set eco_hold_margin 10

# Views: a box that the abstract leaves to the chip (x0 y0 x1 y1 in um), or none for the whole die
set views_lef_cutout {}

# Metal-only changes route on the lowest layers that reach the spares
set metal_eco_layers M2-M3
