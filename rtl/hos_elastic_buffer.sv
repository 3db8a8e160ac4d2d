// Elastic buffer from lane_rclk to core_clk. The lane side writes every valid word into one of 16 clock-gated
// entries and sends its write pointer across in Gray code, together with a stop flag that is set while either side
// is in reset. The core side waits for 8 new words, centres its read pointer 8 behind the write pointer and then
// reads one word per word slot, falling back to FILL on an occupancy error. core_run, a copy of srst_n in its own
// flop, is what crosses to the lane side.
module hos_elastic_buffer (
  input  logic        lane_rclk,
  input  logic        lane_srst_n,
  input  logic [39:0] in_word,
  input  logic        in_valid,

  input  logic        core_clk,
  input  logic        srst_n,
  input  logic        core_run,
  input  logic        scan_en,
  input  logic        read_slot,
  input  logic        centre,
  output logic [39:0] rd_word,
  output logic        rd_valid,
  output logic [4:0]  rd_skip,
  output logic        running,
  output logic [4:0]  occupancy,
  output logic        overflow,
  output logic        underflow
);

  localparam int ENTRIES = 16;

  typedef enum logic [1:0] {
    STOP = 2'd0,
    FILL = 2'd1,
    RUN  = 2'd2
  } state_t;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Lane side: stop flag and write pointer
  logic       core_run_lane;
  logic       stop;
  logic       accept;
  logic [4:0] wptr;
  logic [4:0] wptr_gray;

  hos_sync #(.WIDTH(1)) u_core_run_sync (
    .clk (lane_rclk),
    .d   (core_run),
    .q   (core_run_lane)
  );

  always_ff @(posedge lane_rclk) begin
    if (!lane_srst_n) begin
      stop <= 1'b1;
    end else begin
      stop <= !core_run_lane;
    end
  end

  assign accept = in_valid && !stop && core_run_lane;

  // The pointer is cleared one edge after the stop flag is set, so the core side sees the stop first
  always_ff @(posedge lane_rclk) begin
    if (stop) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else if (accept) begin
      wptr      <= wptr + 5'd1;
      wptr_gray <= to_gray(wptr + 5'd1);
    end
  end

  // Entries, one clock gate each
  logic [39:0] entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gclk;
    logic [39:0] stored;

    hos_clock_gate u_gate (
      .clk     (lane_rclk),
      .en      (accept && (wptr[3:0] == 4'(i))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= in_word;
    end

    assign entry[i] = stored;
  end

  // Core side: synchronized pointer and stop flag
  logic [4:0] wptr_gray_sync;
  logic       stop_sync;
  logic [4:0] wptr_sync;

  hos_sync #(.WIDTH(5)) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr_gray),
    .q   (wptr_gray_sync)
  );

  hos_sync #(.WIDTH(1)) u_stop_sync (
    .clk (core_clk),
    .d   (stop),
    .q   (stop_sync)
  );

  assign wptr_sync = from_gray(wptr_gray_sync);

  // Read state machine
  state_t     state;
  logic [4:0] rptr;
  logic [4:0] fill_start;
  logic [4:0] fill_level;
  logic [4:0] level;
  logic [4:0] centred;
  logic       too_empty;
  logic       too_full;

  assign fill_level = wptr_sync - fill_start;
  assign level      = wptr_sync - rptr;
  assign centred    = wptr_sync - 5'd8;
  assign too_empty  = (level == 5'd0) || (level >= 5'd24);
  assign too_full   = (level >= 5'd15) && (level <= 5'd23);

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      state     <= STOP;
      rd_valid  <= 1'b0;
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow  <= 1'b0;
      underflow <= 1'b0;
      if (read_slot) begin
        rd_valid <= 1'b0;
      end
      case (state)
        STOP: begin
          if (!stop_sync) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (stop_sync) begin
            state <= STOP;
          end else if (fill_level >= 5'd8) begin
            state <= RUN;
          end
        end
        default: begin  // RUN
          if (stop_sync) begin
            state <= STOP;
          end else if (read_slot && (too_empty || too_full)) begin
            state     <= FILL;
            overflow  <= too_full;
            underflow <= too_empty;
          end else if (read_slot) begin
            rd_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // Pointers and read data carry no reset: the state machine qualifies them
  always_ff @(posedge core_clk) begin
    if (state != FILL) begin
      fill_start <= wptr_sync;
    end
    if (state == FILL && fill_level >= 5'd8) begin
      rptr <= centred;
    end else if (state == RUN && centre) begin
      rptr <= centred;
    end else if (state == RUN && read_slot) begin
      rptr <= rptr + 5'd1;
    end
    if (read_slot) begin
      rd_word <= entry[rptr[3:0]];
    end
    occupancy <= level;
  end

  // Centring step, tagged on the next word read
  // A centring in RUN moves the read pointer by a few words. The lock machine adds the same step to its word count,
  // so a locked lane stays locked through it. Two centrings can land before the next read, so their steps add up,
  // and a centring in a read slot leaves out the word read in that slot.
  logic [4:0] skip_pending;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      skip_pending <= '0;
      rd_skip      <= '0;
    end else begin
      if (read_slot) begin
        rd_skip <= skip_pending;
      end
      if (state == RUN && centre && read_slot) begin
        skip_pending <= centred - rptr - 5'd1;
      end else if (state == RUN && centre) begin
        skip_pending <= skip_pending + centred - rptr;
      end else if (read_slot) begin
        skip_pending <= '0;
      end
    end
  end

  assign running = (state == RUN);

endmodule
