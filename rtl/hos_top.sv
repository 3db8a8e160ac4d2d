// Gordes-HOS top.
// The combiner sums the derotated samples of the aligned lanes for the demodulator and the two trackers, after the
// deskew controller has aligned the lanes from their marker reports. The handover controller swaps the beams at an
// armed frame, and the register port reaches the top's registers, both trackers and the lanes. The core reset reaches
// the partitions and the top's slot counter through flops of equal latency, so every slot counter leaves reset together.
module hos_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane_rclk0,
  input  logic        lane_rclk1,
  input  logic        lane_rclk2,
  input  logic        lane_rclk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [39:0] lane0_data,
  input  logic [39:0] lane1_data,
  input  logic [39:0] lane2_data,
  input  logic [39:0] lane3_data,
  input  logic        lane0_valid,
  input  logic        lane1_valid,
  input  logic        lane2_valid,
  input  logic        lane3_valid,

  output logic [31:0] dmd_data,
  output logic        dmd_valid,
  input  logic        dmd_frame_start,
  input  logic [15:0] dmd_symcount,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [43:0] scan_in,
  output logic [43:0] scan_out
);

  localparam int NCORR = 8;

  // Resets
  logic       core_srst_n;
  logic       reg_srst_n;
  logic [3:0] lane_core_srst_n;
  logic       top_srst_stage;
  logic       srst_n;

  hos_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .srst_n   (core_srst_n)
  );

  hos_reset_sync u_reg_rst_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .srst_n   (reg_srst_n)
  );

  // One flop to every partition, and two to the top's own logic, which matches the partition's own input flop
  always_ff @(posedge core_clk) begin
    lane_core_srst_n <= {4{core_srst_n}};
    top_srst_stage   <= core_srst_n;
    srst_n           <= top_srst_stage;
  end

  // Slot counter
  logic [1:0] slot;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Partitions
  logic [3:0][31:0] smp_data;
  logic [3:0]       smp_valid;
  logic [3:0]       dsk_marker;
  logic [3:0]       dsk_ready;
  logic [3:0]       dsk_go;
  logic [3:0][4:0]  dsk_delay;
  logic             dsk_centre;
  logic [31:0]      nco_dop_srv;
  logic [31:0]      nco_dop_tgt;
  logic             nco_load;
  logic             swap;
  logic [3:0]       cfg_sel;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_ack;
  logic [3:0]       st_lock;
  logic [3:0]       st_err;
  logic [3:0]       unused_smp_marker;

  hos_lane u_lane0 (
    .lane_rclk   (lane_rclk0),
    .lane_rst_n  (lane_rst_n0),
    .lane_data   (lane0_data),
    .lane_valid  (lane0_valid),
    .core_clk    (core_clk),
    .core_srst_n (lane_core_srst_n[0]),
    .smp_data    (smp_data[0]),
    .smp_valid   (smp_valid[0]),
    .smp_marker  (unused_smp_marker[0]),
    .dsk_marker  (dsk_marker[0]),
    .dsk_ready   (dsk_ready[0]),
    .dsk_go      (dsk_go[0]),
    .dsk_delay   (dsk_delay[0]),
    .dsk_centre  (dsk_centre),
    .nco_dop_srv (nco_dop_srv),
    .nco_dop_tgt (nco_dop_tgt),
    .nco_load    (nco_load),
    .nco_swap    (swap),
    .cfg_sel     (cfg_sel[0]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .st_lock     (st_lock[0]),
    .st_err      (st_err[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  hos_lane u_lane1 (
    .lane_rclk   (lane_rclk1),
    .lane_rst_n  (lane_rst_n1),
    .lane_data   (lane1_data),
    .lane_valid  (lane1_valid),
    .core_clk    (core_clk),
    .core_srst_n (lane_core_srst_n[1]),
    .smp_data    (smp_data[1]),
    .smp_valid   (smp_valid[1]),
    .smp_marker  (unused_smp_marker[1]),
    .dsk_marker  (dsk_marker[1]),
    .dsk_ready   (dsk_ready[1]),
    .dsk_go      (dsk_go[1]),
    .dsk_delay   (dsk_delay[1]),
    .dsk_centre  (dsk_centre),
    .nco_dop_srv (nco_dop_srv),
    .nco_dop_tgt (nco_dop_tgt),
    .nco_load    (nco_load),
    .nco_swap    (swap),
    .cfg_sel     (cfg_sel[1]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .st_lock     (st_lock[1]),
    .st_err      (st_err[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  hos_lane u_lane2 (
    .lane_rclk   (lane_rclk2),
    .lane_rst_n  (lane_rst_n2),
    .lane_data   (lane2_data),
    .lane_valid  (lane2_valid),
    .core_clk    (core_clk),
    .core_srst_n (lane_core_srst_n[2]),
    .smp_data    (smp_data[2]),
    .smp_valid   (smp_valid[2]),
    .smp_marker  (unused_smp_marker[2]),
    .dsk_marker  (dsk_marker[2]),
    .dsk_ready   (dsk_ready[2]),
    .dsk_go      (dsk_go[2]),
    .dsk_delay   (dsk_delay[2]),
    .dsk_centre  (dsk_centre),
    .nco_dop_srv (nco_dop_srv),
    .nco_dop_tgt (nco_dop_tgt),
    .nco_load    (nco_load),
    .nco_swap    (swap),
    .cfg_sel     (cfg_sel[2]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .st_lock     (st_lock[2]),
    .st_err      (st_err[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  hos_lane u_lane3 (
    .lane_rclk   (lane_rclk3),
    .lane_rst_n  (lane_rst_n3),
    .lane_data   (lane3_data),
    .lane_valid  (lane3_valid),
    .core_clk    (core_clk),
    .core_srst_n (lane_core_srst_n[3]),
    .smp_data    (smp_data[3]),
    .smp_valid   (smp_valid[3]),
    .smp_marker  (unused_smp_marker[3]),
    .dsk_marker  (dsk_marker[3]),
    .dsk_ready   (dsk_ready[3]),
    .dsk_go      (dsk_go[3]),
    .dsk_delay   (dsk_delay[3]),
    .dsk_centre  (dsk_centre),
    .nco_dop_srv (nco_dop_srv),
    .nco_dop_tgt (nco_dop_tgt),
    .nco_load    (nco_load),
    .nco_swap    (swap),
    .cfg_sel     (cfg_sel[3]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .st_lock     (st_lock[3]),
    .st_err      (st_err[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // Top chains are stitched by the flow after the floorplan
  logic unused_scan_in;

  assign scan_out[43:32] = '0;
  assign unused_scan_in  = ^scan_in[43:32];

  // Lane status into flops
  logic [3:0] lane_lock;
  logic [3:0] lane_err;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      lane_lock <= '0;
      lane_err  <= '0;
    end else begin
      lane_lock <= st_lock;
      lane_err  <= st_err;
    end
  end

  // Deskew and combiner
  logic [3:0]  lane_en;
  logic [3:0]  lane_ready;
  logic [3:0]  aligned;
  logic        round_open;
  logic        round_discard;
  logic [31:0] beam_data;
  logic        beam_srv_stb;
  logic        beam_tgt_stb;

  hos_deskew_ctrl u_deskew (
    .clk           (core_clk),
    .srst_n        (srst_n),
    .slot          (slot),
    .lane_en       (lane_en),
    .dsk_ready     (dsk_ready),
    .dsk_marker    (dsk_marker),
    .dsk_go        (dsk_go),
    .dsk_delay     (dsk_delay),
    .dsk_centre    (dsk_centre),
    .ready         (lane_ready),
    .aligned       (aligned),
    .round_open    (round_open),
    .round_discard (round_discard)
  );

  hos_combiner u_combiner (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .odd_slot     (slot[0]),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .aligned      (aligned),
    .dmd_data     (dmd_data),
    .dmd_valid    (dmd_valid),
    .beam_data    (beam_data),
    .beam_srv_stb (beam_srv_stb),
    .beam_tgt_stb (beam_tgt_stb)
  );

  // Trackers
  logic        trk_srv_sel;
  logic        trk_tgt_sel;
  logic        trk_we;
  logic [7:0]  trk_addr;
  logic [31:0] trk_wdata;
  logic [31:0] trk_srv_rdata;
  logic [31:0] trk_tgt_rdata;
  logic        trk_srv_ack;
  logic        trk_tgt_ack;
  logic [95:0] trk_state;
  logic [95:0] unused_xfer_out;
  logic [31:0] trk_srv_dop;
  logic [31:0] trk_tgt_dop;
  logic        trk_srv_dop_load;
  logic        trk_tgt_dop_load;

  hos_tracker #(.NCORR(NCORR)) u_trk_srv (
    .clk       (core_clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .smp_stb   (beam_srv_stb),
    .smp_data  (beam_data),
    .xfer_take (swap),
    .xfer_in   (trk_state),
    .xfer_out  (unused_xfer_out),
    .reg_sel   (trk_srv_sel),
    .reg_we    (trk_we),
    .reg_addr  (trk_addr),
    .reg_wdata (trk_wdata),
    .reg_rdata (trk_srv_rdata),
    .reg_ack   (trk_srv_ack),
    .dop       (trk_srv_dop),
    .dop_load  (trk_srv_dop_load)
  );

  hos_tracker #(.NCORR(NCORR)) u_trk_tgt (
    .clk       (core_clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .smp_stb   (beam_tgt_stb),
    .smp_data  (beam_data),
    .xfer_take (1'b0),
    .xfer_in   (96'd0),
    .xfer_out  (trk_state),
    .reg_sel   (trk_tgt_sel),
    .reg_we    (trk_we),
    .reg_addr  (trk_addr),
    .reg_wdata (trk_wdata),
    .reg_rdata (trk_tgt_rdata),
    .reg_ack   (trk_tgt_ack),
    .dop       (trk_tgt_dop),
    .dop_load  (trk_tgt_dop_load)
  );

  // Handover
  logic        arm_we;
  logic [15:0] arm_frame;
  logic        arm_cancel;
  logic        arm_late;
  logic [15:0] frame_count;
  logic [15:0] frame_symcount;
  logic        armed;
  logic [15:0] armed_frame;
  logic        next_armed;
  logic [15:0] handover_count;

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
    .trk_srv_dop      (trk_srv_dop),
    .trk_tgt_dop      (trk_tgt_dop),
    .trk_srv_dop_load (trk_srv_dop_load),
    .trk_tgt_dop_load (trk_tgt_dop_load),
    .nco_dop_srv      (nco_dop_srv),
    .nco_dop_tgt      (nco_dop_tgt),
    .nco_load         (nco_load)
  );

  // Register port
  logic        req_flag;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  hos_reg_front u_reg_front (
    .clk        (reg_clk),
    .srst_n     (reg_srst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_flag   (req_flag),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  hos_regfile u_regfile (
    .clk            (core_clk),
    .srst_n         (srst_n),
    .req_flag       (req_flag),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .done           (core_done),
    .rdata          (core_rdata),
    .lane_en        (lane_en),
    .lane_lock      (lane_lock),
    .lane_err       (lane_err),
    .lane_ready     (lane_ready),
    .lane_aligned   (aligned),
    .round_open     (round_open),
    .round_discard  (round_discard),
    .armed          (armed),
    .armed_frame    (armed_frame),
    .next_armed     (next_armed),
    .frame_count    (frame_count),
    .frame_symcount (frame_symcount),
    .handover_count (handover_count),
    .arm_late       (arm_late),
    .arm_we         (arm_we),
    .arm_frame      (arm_frame),
    .arm_cancel     (arm_cancel),
    .trk_srv_sel    (trk_srv_sel),
    .trk_tgt_sel    (trk_tgt_sel),
    .trk_we         (trk_we),
    .trk_addr       (trk_addr),
    .trk_wdata      (trk_wdata),
    .trk_srv_rdata  (trk_srv_rdata),
    .trk_srv_ack    (trk_srv_ack),
    .trk_tgt_rdata  (trk_tgt_rdata),
    .trk_tgt_ack    (trk_tgt_ack),
    .cfg_sel        (cfg_sel),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack)
  );

endmodule
