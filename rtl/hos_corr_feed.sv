// Reads the history read bank and feeds the correlators' delay line with one sample per chip. For each pass the
// reader first fetches the words that hold the pass's first NCORR - 1 samples into the shadow register, then streams
// the remaining samples in order through a four-word queue. At the pass boundary the shadow loads the delay line in
// parallel and the queue supplies the top tap, so the passes run back to back.
module hos_corr_feed #(
  parameter int NCORR  = 12,
  parameter int PASSES = 11
) (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                flush,
  input  logic                job_start,
  input  logic [9:0]          window,
  input  logic                read_bank,
  input  logic                load,
  input  logic                last,
  input  logic                load_first_pass,
  output logic                rd_en,
  output logic                rd_bank,
  output logic [7:0]          rd_addr,
  input  logic [63:0]         rdata0,
  input  logic [63:0]         rdata1,
  output logic [NCORR*16-1:0] taps
);

  localparam int SHADOW_WORDS = (NCORR + 5) / 4;
  localparam int SHADOW_SAMPLES = 4 * SHADOW_WORDS;
  localparam int DEPTH = 4;
  localparam logic [9:0] STREAM_OFFSET = 10'(NCORR - 1);
  localparam logic [9:0] STREAM_END = 10'(NCORR + 126);

  typedef enum logic [1:0] {
    IDLE,
    SHADOW,
    STREAM
  } state_t;

  state_t     state;
  logic [3:0] job_pass;
  logic [9:0] job_base;
  logic [7:0] shadow_addr;
  logic [2:0] shadow_left;
  logic [2:0] shadow_count;
  logic       shadow_free;
  logic [7:0] stream_addr;
  logic [7:0] stream_last;

  // Read pipeline: issue, macro, wrapper register
  logic rd_stream;
  logic mid_en;
  logic mid_bank;
  logic mid_stream;
  logic data_en;
  logic data_bank;
  logic data_stream;

  logic [63:0] word;

  assign word = data_bank ? rdata1 : rdata0;

  // Queue
  logic [63:0] queue [DEPTH];
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [2:0]  queue_count;
  logic [2:0]  queue_pending;
  logic        queue_room;
  logic        queue_push;
  logic        queue_pop;

  assign queue_pending = 3'(rd_en & rd_stream) + 3'(mid_en & mid_stream) + 3'(data_en & data_stream);
  assign queue_room = (queue_count + queue_pending) < 3'(DEPTH);
  assign queue_push = data_en & data_stream;

  // Job sequencing
  logic       next_job;
  logic [9:0] next_base;
  logic [7:0] stream_first_word;
  logic [7:0] stream_final_word;
  logic       issue;
  logic       issue_stream;
  logic [7:0] issue_addr;

  assign next_job = job_start | (state == IDLE && job_pass != 4'(PASSES - 1) && shadow_free);
  assign next_base = job_start ? window : job_base + 10'(NCORR);
  assign stream_first_word = 8'((next_base + STREAM_OFFSET) >> 2);
  assign stream_final_word = 8'((next_base + STREAM_END) >> 2);

  always_comb begin
    issue = 1'b0;
    issue_stream = 1'b0;
    issue_addr = shadow_addr;
    if (state == SHADOW) begin
      issue = 1'b1;
    end else if (state == STREAM && queue_room) begin
      issue = 1'b1;
      issue_stream = 1'b1;
      issue_addr = stream_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || flush) begin
      state       <= IDLE;
      job_pass    <= 4'(PASSES - 1);
      shadow_free <= 1'b1;
    end else begin
      if (load) begin
        shadow_free <= 1'b1;
      end
      if (next_job) begin
        state       <= SHADOW;
        job_pass    <= job_start ? 4'd0 : job_pass + 4'd1;
        job_base    <= next_base;
        shadow_addr <= next_base[9:2];
        shadow_left <= 3'(SHADOW_WORDS - 1);
        stream_addr <= stream_first_word;
        stream_last <= stream_final_word;
        shadow_free <= 1'b0;
      end else if (state == SHADOW) begin
        shadow_addr <= shadow_addr + 8'd1;
        shadow_left <= shadow_left - 3'd1;
        if (shadow_left == 3'd0) begin
          state <= STREAM;
        end
      end else if (issue_stream) begin
        stream_addr <= stream_addr + 8'd1;
        if (stream_addr == stream_last) begin
          state <= IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || flush) begin
      rd_en   <= 1'b0;
      mid_en  <= 1'b0;
      data_en <= 1'b0;
    end else begin
      rd_en   <= issue;
      mid_en  <= rd_en;
      data_en <= mid_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank     <= read_bank;
    rd_addr     <= issue_addr;
    rd_stream   <= issue_stream;
    mid_bank    <= rd_bank;
    mid_stream  <= rd_stream;
    data_bank   <= mid_bank;
    data_stream <= mid_stream;
  end

  // Shadow register, filled a word at a time from the top
  logic [15:0] shadow [SHADOW_SAMPLES];

  always_ff @(posedge clk) begin
    if (data_en && !data_stream) begin
      for (int i = 0; i < SHADOW_SAMPLES - 4; i++) begin
        shadow[i] <= shadow[i + 4];
      end
      for (int i = 0; i < 4; i++) begin
        shadow[SHADOW_SAMPLES - 4 + i] <= word[16*i +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || flush) begin
      shadow_count <= 3'd0;
    end else if (next_job) begin
      shadow_count <= 3'd0;
    end else if (data_en && !data_stream) begin
      shadow_count <= shadow_count + 3'd1;
    end
  end

  // Stream consumer: one sample per cycle once the first pass of a refresh has loaded
  logic        active;
  logic        consume;
  logic [1:0]  index;
  logic [63:0] head;
  logic [15:0] stream_sample;
  logic [1:0]  stream_offset;
  logic [1:0]  shadow_offset;

  assign consume = active | (load & load_first_pass);
  assign head = queue[queue_rd];
  assign stream_sample = head[16*index +: 16];
  assign shadow_offset = job_base[1:0];
  assign stream_offset = job_base[1:0] + STREAM_OFFSET[1:0];
  assign queue_pop = consume & (last | index == 2'd3);

  always_ff @(posedge clk) begin
    if (!srst_n || flush) begin
      active <= 1'b0;
    end else if (load && load_first_pass) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      index <= stream_offset;
    end else if (consume) begin
      index <= index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || flush) begin
      queue_wr    <= 2'd0;
      queue_rd    <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_wr] <= word;
    end
  end

  // Delay line: tap j holds s[b + j + k] in chip k of a pass starting at sample b
  logic [15:0] tap [NCORR];

  always_ff @(posedge clk) begin
    for (int j = 0; j < NCORR - 1; j++) begin
      if (load) begin
        tap[j] <= shadow[32'(shadow_offset) + j];
      end else begin
        tap[j] <= tap[j + 1];
      end
    end
    tap[NCORR - 1] <= stream_sample;
  end

  always_comb begin
    for (int j = 0; j < NCORR; j++) begin
      taps[16*j +: 16] = tap[j];
    end
  end

  // Checks, judged only after a clock edge with the reset asserted, as in the tracker
  logic reset_seen = 1'b0;

  initial begin
    @(posedge clk iff !srst_n);
    reset_seen = 1'b1;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !srst_n || flush)
                   consume |-> queue_count != 3'd0);
  assert property (@(posedge clk) disable iff (!reset_seen || !srst_n || flush)
                   consume && load |-> shadow_count == 3'(SHADOW_WORDS));
  assert property (@(posedge clk) disable iff (!reset_seen || !srst_n || flush)
                   job_start |-> state == IDLE);

endmodule
