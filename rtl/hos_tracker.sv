// Beam tracker. The beam is written into one history bank while the other, filled in the previous refresh, is
// correlated against the pilot at 128 lags, NCORR lags per 128-cycle pass. The correlation runs LEAD cycles behind
// the refresh, each pass's sums are written into the lag write bank during the next pass, and the lag banks swap once
// the last pass of a refresh is written. After each lag swap the loop engine updates the delay and Doppler estimates.
module hos_tracker #(
  parameter int NCORR = 12
) (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic        smp_stb,
  input  logic [31:0] smp_data,
  input  logic        xfer_take,
  input  logic [95:0] xfer_in,
  output logic [95:0] xfer_out,
  input  logic        reg_sel,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic [31:0] dop,
  output logic        dop_load
);

  localparam int PASSES = (128 + NCORR - 1) / NCORR;
  localparam int REFRESH = PASSES * 128;

  // The first pass of a refresh needs the window (taken at the end of the refresh's first cycle), four shadow reads
  // and one stream read, each back two edges later, before it can load.
  localparam int LEAD = 11;

  // Swap the lag banks one cycle after the last write-back of the refresh's final pass.
  localparam int LAG_SWAP = NCORR + 1;

  // Refresh and correlation counters
  logic [10:0] refresh_cycle;
  logic [10:0] corr_cycle;
  logic        refresh_first;
  logic        refresh_end;
  logic [6:0]  chip;
  logic [3:0]  pass;

  assign refresh_first = (refresh_cycle == 11'd0);
  assign refresh_end = (refresh_cycle == 11'(REFRESH - 1));
  assign chip = corr_cycle[6:0];
  assign pass = corr_cycle[10:7];

  always_ff @(posedge clk) begin
    if (!srst_n || xfer_take) begin
      refresh_cycle <= 11'd0;
      corr_cycle    <= 11'(REFRESH - LEAD);
    end else begin
      refresh_cycle <= refresh_end ? 11'd0 : refresh_cycle + 11'd1;
      corr_cycle    <= (corr_cycle == 11'(REFRESH - 1)) ? 11'd0 : corr_cycle + 11'd1;
    end
  end

  // Bank selects, window and the validity of the lags. A refresh cut short by a transfer, and the part-refresh after
  // reset, end with no lag swap, so the read bank keeps the last whole results. Lags are good for the loops only when
  // the bank they come from was written over a whole refresh after reset or after the last transfer.
  logic       hist_write_bank;
  logic       lag_write_bank;
  logic       lag_swap;
  logic [9:0] window_int;
  logic [9:0] pending_int;
  logic       corr_valid;
  logic       pending_valid;
  logic       natural_start;
  logic [15:0] delay;

  assign lag_swap = (corr_cycle == 11'(LAG_SWAP)) & natural_start;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hist_write_bank <= 1'b0;
      lag_write_bank  <= 1'b0;
      window_int      <= 10'd64;
      pending_int     <= 10'd64;
      corr_valid      <= 1'b0;
      pending_valid   <= 1'b0;
      natural_start   <= 1'b0;
    end else begin
      if (xfer_take || refresh_end) begin
        hist_write_bank <= ~hist_write_bank;
      end
      if (lag_swap) begin
        lag_write_bank <= ~lag_write_bank;
      end
      if (refresh_first) begin
        window_int <= delay[15:6];
      end
      if (xfer_take) begin
        corr_valid    <= 1'b0;
        pending_valid <= 1'b0;
        natural_start <= 1'b0;
      end else if (refresh_end) begin
        natural_start <= 1'b1;
        corr_valid    <= 1'b1;
        pending_valid <= corr_valid;
        pending_int   <= window_int;
      end
    end
  end

  // Sample writer
  logic        hist_wr_en;
  logic        hist_wr_bank;
  logic [7:0]  hist_wr_addr;
  logic [63:0] hist_wr_data;

  hos_sample_writer u_writer (
    .clk           (clk),
    .srst_n        (srst_n),
    .smp_stb       (smp_stb),
    .smp_data      (smp_data),
    .refresh_first (refresh_first),
    .write_bank    (hist_write_bank),
    .wr_en         (hist_wr_en),
    .wr_bank       (hist_wr_bank),
    .wr_addr       (hist_wr_addr),
    .wr_data       (hist_wr_data)
  );

  // History banks
  logic        hist_rd_en;
  logic        hist_rd_bank;
  logic [7:0]  hist_rd_addr;
  logic [63:0] hist_rdata [2];
  logic [1:0]  hist_write;
  logic [1:0]  hist_read;

  for (genvar b = 0; b < 2; b++) begin : g_hist
    assign hist_write[b] = hist_wr_en & (hist_wr_bank == 1'(b));
    assign hist_read[b] = hist_rd_en & (hist_rd_bank == 1'(b));
  end

  hos_sram_256x64 u_hist0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hist_write[0] | hist_read[0]),
    .we      (hist_write[0]),
    .addr    (hist_write[0] ? hist_wr_addr : hist_rd_addr),
    .wdata   (hist_wr_data),
    .rdata   (hist_rdata[0])
  );

  hos_sram_256x64 u_hist1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hist_write[1] | hist_read[1]),
    .we      (hist_write[1]),
    .addr    (hist_write[1] ? hist_wr_addr : hist_rd_addr),
    .wdata   (hist_wr_data),
    .rdata   (hist_rdata[1])
  );

  // Correlation feed, pilot and correlators
  logic                load;
  logic [NCORR*16-1:0] taps;
  logic                chip_i;
  logic                chip_q;

  assign load = (chip == 7'd127);

  // Chip 0 flag, registered because it fans out to every accumulator bit
  logic chip_zero;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      chip_zero <= 1'b0;
    end else begin
      chip_zero <= load;
    end
  end

  hos_corr_feed #(
    .NCORR  (NCORR),
    .PASSES (PASSES)
  ) u_feed (
    .clk             (clk),
    .srst_n          (srst_n),
    .flush           (xfer_take),
    .job_start       (refresh_cycle == 11'd1),
    .window          (window_int - 10'd64),
    .read_bank       (~hist_write_bank),
    .load            (load),
    .last            (chip == 7'd126),
    .load_first_pass (corr_cycle == 11'(REFRESH - 1)),
    .rd_en           (hist_rd_en),
    .rd_bank         (hist_rd_bank),
    .rd_addr         (hist_rd_addr),
    .rdata0          (hist_rdata[0]),
    .rdata1          (hist_rdata[1]),
    .taps            (taps)
  );

  hos_pilot u_pilot (
    .clk     (clk),
    .restart (load),
    .chip_i  (chip_i),
    .chip_q  (chip_q)
  );

  logic [33:0] hold [NCORR + 1];
  logic        hold_shift;

  assign hold[NCORR] = 34'd0;

  for (genvar j = 0; j < NCORR; j++) begin : g_corr
    hos_correlator u_corr (
      .clk        (clk),
      .sample     (taps[16*j +: 16]),
      .chip_i     (chip_i),
      .chip_q     (chip_q),
      .first      (chip_zero),
      .hold_shift (hold_shift),
      .hold_in    (hold[j + 1]),
      .hold_out   (hold[j])
    );
  end

  // Lag write-back: the sums of a pass are captured in chip 0 of the next pass, and the hold chain then presents one
  // per cycle straight to the lag write bank. Lags past 127 are not written.
  logic [4:0]  write_left;
  logic [7:0]  write_lag;
  logic [3:0]  finished_pass;
  logic        lag_wr_en;
  logic        lag_wr_bank;
  logic [6:0]  lag_wr_addr;
  logic [63:0] lag_wr_data;

  assign hold_shift = (write_left != 5'd0);
  assign finished_pass = (pass == 4'd0) ? 4'(PASSES - 1) : pass - 4'd1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_left <= 5'd0;
      write_lag  <= 8'd0;
    end else if (chip_zero) begin
      write_left <= 5'(NCORR);
      write_lag  <= 8'(finished_pass * NCORR);
    end else if (hold_shift) begin
      write_left <= write_left - 5'd1;
      write_lag  <= write_lag + 8'd1;
    end
  end

  assign lag_wr_en = hold_shift & ~write_lag[7];
  assign lag_wr_bank = lag_write_bank;
  assign lag_wr_addr = write_lag[6:0];
  assign lag_wr_data = {15'd0, hold[0][33:17], 15'd0, hold[0][16:0]};

  // Lag banks, I of a lag in [16:0] and Q in [48:32], the other bits 0. The sums are sign-extended where they are read.
  logic        lag_rd_en;
  logic        lag_rd_bank;
  logic [6:0]  lag_rd_addr;
  logic [63:0] lag_rdata [2];
  logic [1:0]  lag_write;
  logic [1:0]  lag_read;

  for (genvar b = 0; b < 2; b++) begin : g_lag
    assign lag_write[b] = lag_wr_en & (lag_wr_bank == 1'(b));
    assign lag_read[b] = lag_rd_en & (lag_rd_bank == 1'(b));
  end

  hos_sram_128x64 u_lag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lag_write[0] | lag_read[0]),
    .we      (lag_write[0]),
    .addr    (lag_write[0] ? lag_wr_addr : lag_rd_addr),
    .wdata   (lag_wr_data),
    .rdata   (lag_rdata[0])
  );

  hos_sram_128x64 u_lag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lag_write[1] | lag_read[1]),
    .we      (lag_write[1]),
    .addr    (lag_write[1] ? lag_wr_addr : lag_rd_addr),
    .wdata   (lag_wr_data),
    .rdata   (lag_rdata[1])
  );

  // Loop engine and registers
  logic [3:0]  gain_delay;
  logic [4:0]  gain_doppler;
  logic [15:0] prev_i;
  logic [15:0] prev_q;
  logic        prev_valid;
  logic        lag_req;
  logic [6:0]  lag_addr;
  logic        lag_issued;
  logic        lag_resp;
  logic [63:0] lag_word;
  logic        snapshot;
  logic        done;
  logic        loops_valid;
  logic [6:0]  peak;
  logic [16:0] prompt_i;
  logic [16:0] prompt_q;
  logic [15:0] delay_next;
  logic        dop_valid;
  logic [31:0] dop_step;

  hos_loop_engine #(
    .NCORR (NCORR)
  ) u_engine (
    .clk          (clk),
    .srst_n       (srst_n),
    .start        (lag_swap),
    .cancel       (xfer_take),
    .lags_valid   (pending_valid),
    .window_int   (pending_int),
    .delay        (delay),
    .gain_delay   (gain_delay),
    .gain_doppler (gain_doppler),
    .prev_i       (prev_i),
    .prev_q       (prev_q),
    .prev_valid   (prev_valid),
    .read_bank    (~lag_write_bank),
    .lag_req      (lag_req),
    .lag_addr     (lag_addr),
    .lag_issued   (lag_issued),
    .lag_resp     (lag_resp),
    .lag_word     (lag_word),
    .rd_en        (lag_rd_en),
    .rd_bank      (lag_rd_bank),
    .rd_addr      (lag_rd_addr),
    .rdata0       (lag_rdata[0]),
    .rdata1       (lag_rdata[1]),
    .snapshot     (snapshot),
    .done         (done),
    .loops_valid  (loops_valid),
    .peak         (peak),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .delay_next   (delay_next),
    .dop_valid    (dop_valid),
    .dop_step     (dop_step)
  );

  hos_tracker_regs u_regs (
    .clk          (clk),
    .srst_n       (srst_n),
    .reg_sel      (reg_sel),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .xfer_take    (xfer_take),
    .xfer_in      (xfer_in[90:0]),
    .xfer_out     (xfer_out),
    .delay        (delay),
    .dop          (dop),
    .dop_load     (dop_load),
    .gain_delay   (gain_delay),
    .gain_doppler (gain_doppler),
    .prev_i       (prev_i),
    .prev_q       (prev_q),
    .prev_valid   (prev_valid),
    .refresh_done (lag_swap),
    .snapshot     (snapshot),
    .done         (done),
    .loops_valid  (loops_valid),
    .peak         (peak),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .delay_next   (delay_next),
    .dop_valid    (dop_valid),
    .dop_step     (dop_step),
    .lag_req      (lag_req),
    .lag_addr     (lag_addr),
    .lag_issued   (lag_issued),
    .lag_resp     (lag_resp),
    .lag_word     (lag_word)
  );

  logic unused_xfer_bits;

  assign unused_xfer_bits = ^xfer_in[95:91];

  // Checks
  // They are judged only after a clock edge with the reset asserted, because gate simulation starts every register
  // from a random or all-ones state. The flag is set in an initial block, which synthesis leaves out.
  logic reset_seen = 1'b0;

  initial begin
    @(posedge clk iff !srst_n);
    reset_seen = 1'b1;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !srst_n)
                   !(hist_wr_en && hist_rd_en && hist_wr_bank == hist_rd_bank));
  assert property (@(posedge clk) disable iff (!reset_seen || !srst_n)
                   !(lag_wr_en && lag_rd_en && lag_wr_bank == lag_rd_bank));

endmodule
