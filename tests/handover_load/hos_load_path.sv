// Doppler load path of the top: the handover, both trackers' register banks and one lane partition
module hos_load_path (
  input  logic        core_clk,
  input  logic        core_srst_n,

  input  logic        lane_rclk,
  input  logic        lane_rst_n,
  input  logic [39:0] lane_data,
  input  logic        lane_valid,

  input  logic        dmd_frame_start,
  input  logic [15:0] dmd_symcount,
  input  logic        arm_we,
  input  logic [15:0] arm_frame,
  input  logic        arm_cancel,
  output logic        arm_late,
  output logic [15:0] frame_count,
  output logic [15:0] frame_symcount,
  output logic        armed,
  output logic [15:0] armed_frame,
  output logic        next_armed,
  output logic [15:0] handover_count,
  output logic        swap,

  input  logic [1:0]       trk_sel,
  input  logic             trk_we,
  input  logic [7:0]       trk_addr,
  input  logic [31:0]      trk_wdata,
  input  logic [1:0]       refresh_done,
  input  logic [1:0]       snapshot,
  input  logic [1:0]       done,
  input  logic [1:0]       loops_valid,
  input  logic [1:0][6:0]  peak,
  input  logic [1:0][16:0] prompt_i,
  input  logic [1:0][16:0] prompt_q,
  input  logic [1:0][15:0] delay_next,
  input  logic [1:0]       dop_valid,
  input  logic [1:0][31:0] dop_step,
  input  logic [1:0]       lag_issued,
  input  logic [1:0]       lag_resp,
  input  logic [1:0][63:0] lag_word,
  output logic [1:0][31:0] trk_rdata,
  output logic [1:0]       trk_ack,
  output logic [1:0][95:0] trk_xfer_out,
  output logic [1:0][15:0] trk_delay,
  output logic [1:0][31:0] trk_dop,
  output logic [1:0]       trk_dop_load,
  output logic [1:0][3:0]  trk_gain_delay,
  output logic [1:0][4:0]  trk_gain_doppler,
  output logic [1:0][15:0] trk_prev_i,
  output logic [1:0][15:0] trk_prev_q,
  output logic [1:0]       trk_prev_valid,
  output logic [1:0]       trk_lag_req,
  output logic [1:0][6:0]  trk_lag_addr,

  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        smp_marker,
  output logic        dsk_marker,
  output logic        dsk_ready,
  input  logic        dsk_go,
  input  logic [4:0]  dsk_delay,
  input  logic        dsk_centre,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic        st_lock,
  output logic        st_err
);

  // The top's logic takes the core reset one flop later than the partition's entry, as in hos_top
  logic srst_n;

  always_ff @(posedge core_clk) begin
    srst_n <= core_srst_n;
  end

  // Trackers: 0 serving, 1 target
  logic [31:0] nco_dop_srv;
  logic [31:0] nco_dop_tgt;
  logic        nco_load;

  for (genvar t = 0; t < 2; t++) begin : g_trk
    hos_tracker_regs u_regs (
      .clk          (core_clk),
      .srst_n       (srst_n),
      .reg_sel      (trk_sel[t]),
      .reg_we       (trk_we),
      .reg_addr     (trk_addr),
      .reg_wdata    (trk_wdata),
      .reg_rdata    (trk_rdata[t]),
      .reg_ack      (trk_ack[t]),
      .xfer_take    (t == 0 ? swap : 1'b0),
      .xfer_in      (t == 0 ? trk_xfer_out[1][90:0] : 91'd0),
      .xfer_out     (trk_xfer_out[t]),
      .delay        (trk_delay[t]),
      .dop          (trk_dop[t]),
      .dop_load     (trk_dop_load[t]),
      .gain_delay   (trk_gain_delay[t]),
      .gain_doppler (trk_gain_doppler[t]),
      .prev_i       (trk_prev_i[t]),
      .prev_q       (trk_prev_q[t]),
      .prev_valid   (trk_prev_valid[t]),
      .refresh_done (refresh_done[t]),
      .snapshot     (snapshot[t]),
      .done         (done[t]),
      .loops_valid  (loops_valid[t]),
      .peak         (peak[t]),
      .prompt_i     (prompt_i[t]),
      .prompt_q     (prompt_q[t]),
      .delay_next   (delay_next[t]),
      .dop_valid    (dop_valid[t]),
      .dop_step     (dop_step[t]),
      .lag_req      (trk_lag_req[t]),
      .lag_addr     (trk_lag_addr[t]),
      .lag_issued   (lag_issued[t]),
      .lag_resp     (lag_resp[t]),
      .lag_word     (lag_word[t])
    );
  end

  hos_handover u_handover (
    .clk              (core_clk),
    .srst_n           (srst_n),
    .dmd_frame_start  (dmd_frame_start),
    .dmd_symcount     (dmd_symcount),
    .arm_we           (arm_we),
    .arm_frame        (arm_frame),
    .arm_cancel       (arm_cancel),
    .arm_late         (arm_late),
    .frame_count      (frame_count),
    .frame_symcount   (frame_symcount),
    .armed            (armed),
    .armed_frame      (armed_frame),
    .next_armed       (next_armed),
    .handover_count   (handover_count),
    .swap             (swap),
    .trk_srv_dop      (trk_dop[0]),
    .trk_tgt_dop      (trk_dop[1]),
    .trk_srv_dop_load (trk_dop_load[0]),
    .trk_tgt_dop_load (trk_dop_load[1]),
    .nco_dop_srv      (nco_dop_srv),
    .nco_dop_tgt      (nco_dop_tgt),
    .nco_load         (nco_load)
  );

  // One lane stands for all four, which see the same load, swap and Doppler words
  hos_lane u_lane (
    .lane_rclk   (lane_rclk),
    .lane_rst_n  (lane_rst_n),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_marker  (smp_marker),
    .dsk_marker  (dsk_marker),
    .dsk_ready   (dsk_ready),
    .dsk_go      (dsk_go),
    .dsk_delay   (dsk_delay),
    .dsk_centre  (dsk_centre),
    .nco_dop_srv (nco_dop_srv),
    .nco_dop_tgt (nco_dop_tgt),
    .nco_load    (nco_load),
    .nco_swap    (swap),
    .cfg_sel     (cfg_sel),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .st_lock     (st_lock),
    .st_err      (st_err),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    ()
  );

endmodule
