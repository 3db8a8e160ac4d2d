// Lane partition. A lane word is captured on lane_rclk, crosses to core_clk in the elastic buffer, is searched for
// markers and delayed in the deskew line, and each of its two samples is derotated once by the serving and once by
// the target phasor bank. Every core-side input is registered on entry and every output leaves from a flop.
//
// In each word slot we read the buffer in slot 0, compare with the marker in slot 1, run the lock machine in slot 2,
// and write and read the deskew line at the edge that ends slot 3. The word read from the line is multiplied in the
// next word slot, and its product for slot k is on smp_data in slot k of the word slot after that. The pipeline is
// 4 cycles from the deskew read to smp_data (sample select, products, sum, round) and 8 cycles from a phasor bank's
// use to smp_data, so every product leaves in its own slot. dsk_marker rises in slot 0 for the word written at the
// end of the previous word slot. A dsk_go on the pin in one word slot sets the deskew read of the next.
module hos_lane (
  input  logic        lane_rclk,
  input  logic        lane_rst_n,
  input  logic [39:0] lane_data,
  input  logic        lane_valid,

  input  logic        core_clk,
  input  logic        core_srst_n,
  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        smp_marker,
  output logic        dsk_marker,
  output logic        dsk_ready,
  input  logic        dsk_go,
  input  logic [4:0]  dsk_delay,
  input  logic        dsk_centre,
  input  logic [31:0] nco_dop_srv,
  input  logic [31:0] nco_dop_tgt,
  input  logic        nco_load,
  input  logic        nco_swap,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic        st_lock,
  output logic        st_err,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core-side inputs on entry
  logic        srst_n;
  logic        go;
  logic [4:0]  go_delay;
  logic        centre;
  logic [31:0] dop_srv_in;
  logic [31:0] dop_tgt_in;
  logic        load;
  logic        swap;
  logic        reg_sel;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;

  // core_run is loaded like srst_n and is the source of the core-run crossing into the lane clock, so the
  // crossing's constraints start at it alone and the banks with srst_n in their next-state condition can take
  // clock gates. The operand registers load only with their qualifier, since each is read only in the cycle after
  // it: go_delay with go, the Doppler words with load, the register port's command with reg_sel.
  logic        core_run;

  always_ff @(posedge core_clk) begin
    srst_n   <= core_srst_n;
    core_run <= core_srst_n;
  end

  always_ff @(posedge core_clk) begin
    if (dsk_go) begin
      go_delay <= dsk_delay;
    end
    if (nco_load) begin
      dop_srv_in <= nco_dop_srv;
      dop_tgt_in <= nco_dop_tgt;
    end
    if (cfg_sel) begin
      reg_we    <= cfg_we;
      reg_addr  <= cfg_addr;
      reg_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      go      <= 1'b0;
      centre  <= 1'b0;
      load    <= 1'b0;
      swap    <= 1'b0;
      reg_sel <= 1'b0;
    end else begin
      go      <= dsk_go;
      centre  <= dsk_centre;
      load    <= nco_load;
      swap    <= nco_swap;
      reg_sel <= cfg_sel;
    end
  end

  // Slot counter and deskew write index, both 0 in the first cycle with srst_n high
  logic [1:0] slot;
  logic [4:0] write_index;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      slot        <= '0;
      write_index <= '0;
    end else begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        write_index <= write_index + 5'd1;
      end
    end
  end

  // Lane clock side
  logic        lane_srst_n;
  logic [39:0] in_word;
  logic        in_valid;

  hos_reset_sync u_lane_reset (
    .clk      (lane_rclk),
    .rst_n_in (lane_rst_n),
    .srst_n   (lane_srst_n)
  );

  hos_lane_input u_input (
    .lane_rclk   (lane_rclk),
    .lane_srst_n (lane_srst_n),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .word        (in_word),
    .word_valid  (in_valid)
  );

  // Elastic buffer
  logic [39:0] rd_word;
  logic        rd_valid;
  logic [4:0]  rd_skip;
  logic        running;
  logic [4:0]  occupancy;
  logic        overflow;
  logic        underflow;

  hos_elastic_buffer u_buffer (
    .lane_rclk   (lane_rclk),
    .lane_srst_n (lane_srst_n),
    .in_word     (in_word),
    .in_valid    (in_valid),
    .core_clk    (core_clk),
    .srst_n      (srst_n),
    .core_run    (core_run),
    .scan_en     (scan_en),
    .read_slot   (slot == 2'd0),
    .centre      (centre),
    .rd_word     (rd_word),
    .rd_valid    (rd_valid),
    .rd_skip     (rd_skip),
    .running     (running),
    .occupancy   (occupancy),
    .overflow    (overflow),
    .underflow   (underflow)
  );

  // Marker search and lock
  logic [39:0] marker;
  logic [15:0] spacing;
  logic        is_marker;
  logic        report;
  logic        locked;

  hos_lane_lock u_lock (
    .clk        (core_clk),
    .srst_n     (srst_n),
    .slot       (slot),
    .running    (running),
    .word       (rd_word),
    .word_valid (rd_valid),
    .word_skip  (rd_skip),
    .marker     (marker),
    .spacing    (spacing),
    .is_marker  (is_marker),
    .report     (report),
    .locked     (locked)
  );

  // Deskew line
  logic [39:0] line_word;
  logic        line_marker;
  logic        line_valid;
  logic [4:0]  delay;
  logic        marker_pulse;

  hos_deskew_line u_deskew (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .write_index  (write_index),
    .wr_word      (rd_word),
    .wr_marker    (is_marker),
    .wr_valid     (rd_valid),
    .report       (report),
    .go           (go),
    .go_delay     (go_delay),
    .rd_word      (line_word),
    .rd_marker    (line_marker),
    .rd_valid     (line_valid),
    .delay        (delay),
    .marker_pulse (marker_pulse)
  );

  // NCO
  logic               sel;
  logic [31:0]        dop_srv;
  logic [31:0]        dop_tgt;
  logic [15:0]        steer_srv;
  logic [15:0]        steer_tgt;
  logic               steer_srv_we;
  logic               steer_tgt_we;
  logic [15:0]        steer_wdata;
  logic signed [15:0] phasor_c;
  logic signed [15:0] phasor_s;

  hos_nco u_nco (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .odd_slot     (slot[0]),
    .load         (load),
    .dop_srv_in   (dop_srv_in),
    .dop_tgt_in   (dop_tgt_in),
    .swap         (swap),
    .steer_srv_we (steer_srv_we),
    .steer_tgt_we (steer_tgt_we),
    .steer_wdata  (steer_wdata),
    .sel          (sel),
    .dop_srv      (dop_srv),
    .dop_tgt      (dop_tgt),
    .steer_srv    (steer_srv),
    .steer_tgt    (steer_tgt),
    .c            (phasor_c),
    .s            (phasor_s)
  );

  // Sample select: sample 0 for slots 0 and 1, sample 1 for slots 2 and 3; marker and invalid samples are zeroed
  logic [19:0]       line_sample;
  logic signed [9:0] x_i;
  logic signed [9:0] x_q;
  logic              x_valid;
  logic              x_marker;

  assign line_sample = slot[1] ? line_word[39:20] : line_word[19:0];

  always_ff @(posedge core_clk) begin
    if (line_marker || !line_valid) begin
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_i <= line_sample[9:0];
      x_q <= line_sample[19:10];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      x_valid  <= 1'b0;
      x_marker <= 1'b0;
    end else begin
      x_valid  <= line_valid;
      x_marker <= line_marker && line_valid;
    end
  end

  // Complex multiplier, its last stage drives smp_data
  hos_cmul u_cmul (
    .clk        (core_clk),
    .srst_n     (srst_n),
    .x_i        (x_i),
    .x_q        (x_q),
    .c          (phasor_c),
    .s          (phasor_s),
    .in_valid   (x_valid),
    .in_marker  (x_marker),
    .y          (smp_data),
    .out_valid  (smp_valid),
    .out_marker (smp_marker)
  );

  // Lane registers
  hos_lane_regs u_regs (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .cfg_sel      (reg_sel),
    .cfg_we       (reg_we),
    .cfg_addr     (reg_addr),
    .cfg_wdata    (reg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .locked       (locked),
    .running      (running),
    .sel          (sel),
    .occupancy    (occupancy),
    .delay        (delay),
    .overflow     (overflow),
    .underflow    (underflow),
    .steer_srv    (steer_srv),
    .steer_tgt    (steer_tgt),
    .dop_srv      (dop_srv),
    .dop_tgt      (dop_tgt),
    .marker       (marker),
    .spacing      (spacing),
    .steer_srv_we (steer_srv_we),
    .steer_tgt_we (steer_tgt_we),
    .steer_wdata  (steer_wdata),
    .st_err       (st_err)
  );

  // Status outputs
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      dsk_ready <= 1'b0;
      st_lock   <= 1'b0;
    end else begin
      dsk_ready <= running && locked;
      st_lock   <= locked;
    end
  end

  assign dsk_marker = marker_pulse;

endmodule
