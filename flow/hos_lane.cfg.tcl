# Lane partition settings

set design_top hos_lane
# Release 1.1 keeps its partition RTL; the 1.2 GHz grade reads the head's
set rtl_files {
  rtl/hos_clock_gate.sv rtl/hos_sync.sv rtl/hos_reset_sync.sv rtl/hos_lane_input.sv rtl/release_1.1/hos_elastic_buffer.sv
  rtl/hos_lane_lock.sv rtl/hos_deskew_line.sv rtl/hos_nco_table.sv rtl/hos_nco.sv rtl/hos_cmul.sv
  rtl/hos_lane_regs.sv rtl/release_1.1/hos_lane.sv
}
set macro_names {}
set block_names {}
set block_lefs {}
set block_libs_ss {}
set block_libs_ff {}
set block_gds {}
set block_libs_tt {}

# Synthesis
set synth_inputs {}
set synth_kept_clock_gates {}
# Inferred clock gates: none unless a grade names the cell
set synth_clock_gate_cell {}
set synth_clock_gate_min_bits 0
set synth_clock_gate_max_bits 0
set synth_clock_gate_except {}

# Floorplan: the specification's utilization. Four partitions and their channels span the top, so their aspect
# (height over width) sets the top's: 1.7 gives the top about 1.3:1 and leaves its south band about 200 um for the
# keep-out, six SRAM columns and the east-edge logic
set floorplan_kind partition
set floorplan_inputs {}
# Outline: from the utilization aim, unless a grade keeps an earlier release's (width and height in um)
set floorplan_die {}
# Pins: placed by the flow, unless a grade keeps those of an earlier release's DEF
set floorplan_pins_def {}
set floorplan_utilization 0.58
# Port buffers, repair, the tree and the hold buffers of routing and the ECO grew the scan netlist by 14.3% in
# the last routed run (taps included, spare cells not). The aim is 0.7 points under the limit, since the step
# that rounds the height moves it by 0.3.
set floorplan_growth 1.143
set floorplan_aim 0.573
set floorplan_height_step 0.54

# Spare cells: NAND2, NOR2, INV, BUF, AO22 (a mux with one INV), AOI21 and a plain flop, with a tie-low cell
set floorplan_spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx4 AO22x1 AOI21x1 DFFHQNx1}
set floorplan_spare_share 0.015
set floorplan_aspect 1.7
set floorplan_margin_x 0.432
set floorplan_margin_y 0.54
set floorplan_macro_halo 2.0
# Straps: M5 every 2.88 um keeps the M1 rails short enough for the partition's 1% drop
set floorplan_strap_pitch {M5 2.88 M6 5.76}
set floorplan_supply_pin_layer M6
set floorplan_routing {set_routing_layers -signal M2-M6 -clock M4-M6}
set floorplan_fixed_pins {core_clk bottom {$die_width / 2}}
set floorplan_aligned_pins {}
set floorplan_pin_edges {top {lane_*} bottom {*}}

# Scan: chains 0 and 1 on the lane clock, 2 to 7 on the core clock
set scan_excluded {}
set scan_chains {lane_rclk {0 1} core_clk {2 3 4 5 6 7}}
set scan_max_length 500
set scan_sync_first_stages {*.meta*}

# Placement
set place_density 0.65

# Clock tree: a BUFx12 tree on M5 wires, skew bounded so that it is not spent on data paths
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
set cts_trunk_port {}

# Routing: fill and decaps of every flavour, placed before the detailed route
set route_fillers {}
foreach vt {R L SL} {
  lappend route_fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
set route_gds_allow_empty {}

# Timing reports: path classes by endpoint, the first match wins
set report_classes {
  "lane capture"         {u_input.capture_*}
  "lane retime"          {u_input.*}
  "elastic buffer"       {u_buffer.*}
  "deskew line"          {u_deskew.*}
  "NCO"                  {u_nco.*}
  "complex multiplier"   {u_cmul.*}
  "marker lock"          {u_lock.*}
  "lane registers"       {u_regs.*}
  "output ports"         {smp_* dsk_* cfg_* st_* scan_out*}
}

# Post-route ECO: hold is repaired to 10 ps over the uncertainty, because the flat timing of the whole block
# reads a few ps less hold inside a partition than its own run does
set eco_setup_margin 0
set eco_hold_margin 10
