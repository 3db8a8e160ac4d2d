// The load path as it is beside a copy with a changed handover, both on the same inputs
module hos_load_miter (
  input  logic             core_clk,
  input  logic             core_srst_n,
  input  logic             lane_rclk,
  input  logic             lane_rst_n,
  input  logic [39:0]      lane_data,
  input  logic             lane_valid,
  input  logic             dmd_frame_start,
  input  logic [15:0]      dmd_symcount,
  input  logic             arm_we,
  input  logic [15:0]      arm_frame,
  input  logic             arm_cancel,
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
  input  logic             dsk_go,
  input  logic [4:0]       dsk_delay,
  input  logic             dsk_centre,
  input  logic             cfg_sel,
  input  logic             cfg_we,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata
);

`define HOS_LOAD_PATH_OUTPUTS \
  logic             arm_late; \
  logic [15:0]      frame_count; \
  logic [15:0]      frame_symcount; \
  logic             armed; \
  logic [15:0]      armed_frame; \
  logic             next_armed; \
  logic [15:0]      handover_count; \
  logic             swap; \
  logic [1:0][31:0] trk_rdata; \
  logic [1:0]       trk_ack; \
  logic [1:0][95:0] trk_xfer_out; \
  logic [1:0][15:0] trk_delay; \
  logic [1:0][31:0] trk_dop; \
  logic [1:0]       trk_dop_load; \
  logic [1:0][3:0]  trk_gain_delay; \
  logic [1:0][4:0]  trk_gain_doppler; \
  logic [1:0][15:0] trk_prev_i; \
  logic [1:0][15:0] trk_prev_q; \
  logic [1:0]       trk_prev_valid; \
  logic [1:0]       trk_lag_req; \
  logic [1:0][6:0]  trk_lag_addr; \
  logic [31:0]      smp_data; \
  logic             smp_valid; \
  logic             smp_marker; \
  logic             dsk_marker; \
  logic             dsk_ready; \
  logic [31:0]      cfg_rdata; \
  logic             cfg_ack; \
  logic             st_lock; \
  logic             st_err;

  if (1) begin : g_rtl
    `HOS_LOAD_PATH_OUTPUTS
    hos_load_path u_path (.*);
  end

  if (1) begin : g_changed
    `HOS_LOAD_PATH_OUTPUTS
    hos_load_path_changed u_path (.*);
  end

`undef HOS_LOAD_PATH_OUTPUTS

  // Core reset in the first two cycles, free from then on
  logic [1:0] age = 2'd0;

  always_ff @(posedge core_clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age < 2'd2) begin
      assume (!core_srst_n);
    end
  end

  // Bank select and both Doppler words of the lane, from the cycle after the first reset on
  always_ff @(posedge core_clk) begin
    if (age == 2'd3) begin
      assert (g_rtl.u_path.u_lane.u_nco.sel == g_changed.u_path.u_lane.u_nco.sel);
      assert (g_rtl.u_path.u_lane.u_nco.dop_srv == g_changed.u_path.u_lane.u_nco.dop_srv);
      assert (g_rtl.u_path.u_lane.u_nco.dop_tgt == g_changed.u_path.u_lane.u_nco.dop_tgt);
    end
  end

endmodule
