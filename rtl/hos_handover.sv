// Handover controller.
// It counts frame starts and holds one armed frame. An arm is checked against the frame count as it stands after the
// same edge, and the "next frame is armed" bit is decided from the written frame in the cycle that accepts it, so an
// arm for the next frame fires even when it lands just before the frame start. The swap flop drives the serving
// tracker's transfer and every lane's nco_swap, and lane Doppler loads are held back until the lanes' banks have flipped.
// An arm write with the cancel bit clears the armed and next bits without an error and keeps the armed frame.
module hos_handover (
  input  logic        clk,
  input  logic        srst_n,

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

  input  logic [31:0] trk_srv_dop,
  input  logic [31:0] trk_tgt_dop,
  input  logic        trk_srv_dop_load,
  input  logic        trk_tgt_dop_load,
  output logic [31:0] nco_dop_srv,
  output logic [31:0] nco_dop_tgt,
  output logic        nco_load
);

  // Input flops, east edge. The frame start is taken twice, because the copy for the counters fans out to some forty
  // loads and would slow the arm check, which must settle in the same cycle.
  logic        start_q;
  logic        start_check;
  logic [15:0] symcount_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      start_q     <= 1'b0;
      start_check <= 1'b0;
    end else begin
      start_q     <= dmd_frame_start;
      start_check <= dmd_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    symcount_q <= dmd_symcount;
  end

  // Frame count after this edge, and one past it
  logic [15:0] count_plus1;
  logic [15:0] count_plus2;
  logic [15:0] count_next;
  logic [15:0] count_next_plus1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count_plus1 <= 16'd1;
      count_plus2 <= 16'd2;
    end else if (start_q) begin
      count_plus1 <= count_plus2;
      count_plus2 <= count_plus2 + 16'd1;
    end
  end

  assign count_next       = start_q ? count_plus1 : frame_count;
  assign count_next_plus1 = start_check ? count_plus2 : count_plus1;

  // Arm check: accepted if the written frame lies 1 to 2^15 frames ahead of the count after this edge
  logic [15:0] ahead_now;
  logic [15:0] ahead_after;
  logic        window_now;
  logic        window_after;
  logic        arm_try;
  logic        cancel;
  logic        accept;
  logic        fire;

  assign ahead_now    = arm_frame - frame_count;
  assign ahead_after  = arm_frame - count_plus1;
  assign window_now   = (ahead_now != 16'd0) && (!ahead_now[15] || ahead_now == 16'h8000);
  assign window_after = (ahead_after != 16'd0) && (!ahead_after[15] || ahead_after == 16'h8000);
  assign arm_try      = arm_we && !arm_cancel;
  assign cancel       = arm_we && arm_cancel;
  assign accept       = arm_try && (start_check ? window_after : window_now);
  assign fire         = start_q && next_armed;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      frame_count    <= '0;
      frame_symcount <= '0;
      armed          <= 1'b0;
      armed_frame    <= '0;
      next_armed     <= 1'b0;
      handover_count <= '0;
      swap           <= 1'b0;
      arm_late       <= 1'b0;
    end else begin
      frame_count <= count_next;
      if (start_q) begin
        frame_symcount <= symcount_q;
      end

      // A new arm replaces the old one, even in the edge at which the old one fires. A cancel clears the arm and
      // leaves the armed frame; in the firing edge it is too late, since the swap is taken from the old next bit.
      if (accept) begin
        armed       <= 1'b1;
        armed_frame <= arm_frame;
        next_armed  <= (arm_frame == count_next_plus1);
      end else if (fire || cancel) begin
        armed      <= 1'b0;
        next_armed <= 1'b0;
      end else begin
        next_armed <= armed && (armed_frame == count_next_plus1);
      end

      swap     <= fire;
      arm_late <= arm_try && !accept;
      if (fire) begin
        handover_count <= handover_count + 16'd1;
      end
    end
  end

  // Doppler words to the lanes, sampled in the cycle the load is given
  always_ff @(posedge clk) begin
    nco_dop_srv <= trk_srv_dop;
    nco_dop_tgt <= trk_tgt_dop;
  end

  // Load hold-off: no lane load from the swap pulse until four cycles after it, so that every load after the
  // transfer meets the flipped bank select. A load that falls in the window is given right after it.
  logic [2:0] swap_age;
  logic       hold_off;
  logic       load_request;
  logic       load_pending;

  assign hold_off     = fire || swap || (|swap_age);
  assign load_request = trk_srv_dop_load || trk_tgt_dop_load || load_pending;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      swap_age     <= '0;
      load_pending <= 1'b0;
      nco_load     <= 1'b0;
    end else begin
      swap_age     <= {swap_age[1:0], swap};
      load_pending <= load_request && hold_off;
      nco_load     <= load_request && !hold_off;
    end
  end

endmodule
