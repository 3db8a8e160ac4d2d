// Loop engine: after every lag-bank swap it reads the 128 lag words, finds the peak and its neighbours, and works out
// the next delay estimate and Doppler step. The results are handed to the register block in one cycle, which applies
// them according to loop_en and to any register write that came in meanwhile. The lag read port is shared with the
// register block, whose lag reads wait while the engine reads the bank.
module hos_loop_engine #(
  parameter int NCORR = 12
) (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        start,
  input  logic        cancel,
  input  logic        lags_valid,
  input  logic [9:0]  window_int,
  input  logic [15:0] delay,
  input  logic [3:0]  gain_delay,
  input  logic [4:0]  gain_doppler,
  input  logic [15:0] prev_i,
  input  logic [15:0] prev_q,
  input  logic        prev_valid,
  input  logic        read_bank,
  input  logic        lag_req,
  input  logic [6:0]  lag_addr,
  output logic        lag_issued,
  output logic        lag_resp,
  output logic [63:0] lag_word,
  output logic        rd_en,
  output logic        rd_bank,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rdata0,
  input  logic [63:0] rdata1,
  output logic        snapshot,
  output logic        done,
  output logic [6:0]  peak,
  output logic [16:0] prompt_i,
  output logic [16:0] prompt_q,
  output logic [15:0] delay_next,
  output logic        dop_valid,
  output logic [31:0] dop_step
);

  localparam int PASSES = (128 + NCORR - 1) / NCORR;
  localparam int SAMPLES = PASSES * 64;
  localparam logic signed [18:0] DELAY_MIN = 19'(64 * 64);
  localparam logic signed [18:0] DELAY_MAX = 19'((SAMPLES - 255 + 64) * 64);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    ERROR,
    STEP,
    CLAMP,
    MULTIPLY,
    SCALE
  } state_t;

  state_t state;
  logic   run_valid;
  logic [9:0] run_window;
  logic [6:0] read_index;
  logic   search_done;

  // Lag read port
  logic issue_loop;
  logic rd_loop;
  logic mid_en;
  logic mid_bank;
  logic mid_loop;
  logic [6:0] mid_index;
  logic data_en;
  logic data_bank;
  logic data_loop;
  logic [6:0] data_index;
  logic [63:0] word;

  assign issue_loop = (state == READ);
  assign lag_issued = lag_req & ~issue_loop;
  assign word = data_bank ? rdata1 : rdata0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rd_en   <= 1'b0;
      mid_en  <= 1'b0;
      data_en <= 1'b0;
    end else begin
      rd_en   <= issue_loop | lag_issued;
      mid_en  <= rd_en;
      data_en <= mid_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank    <= read_bank;
    rd_addr    <= issue_loop ? read_index : lag_addr;
    rd_loop    <= issue_loop;
    mid_bank   <= rd_bank;
    mid_loop   <= rd_loop;
    mid_index  <= rd_addr;
    data_bank  <= mid_bank;
    data_loop  <= mid_loop;
    data_index <= mid_index;
  end

  // Register reads
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lag_resp <= 1'b0;
    end else begin
      lag_resp <= data_en & ~data_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (data_en && !data_loop) begin
      lag_word <= word;
    end
  end

  // Magnitudes, m = |I| + |Q|
  logic        searching;
  logic        magnitude_valid;
  logic [6:0]  magnitude_index;
  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;
  logic        sum_valid;
  logic [6:0]  sum_index;
  logic [17:0] magnitude;

  assign searching = (state == READ || state == DRAIN);

  function automatic logic [16:0] absolute(input logic [16:0] value);
    return value[16] ? 17'(-value) : value;
  endfunction

  always_ff @(posedge clk) begin
    if (!srst_n || cancel) begin
      magnitude_valid <= 1'b0;
      sum_valid       <= 1'b0;
    end else begin
      magnitude_valid <= data_en & data_loop & searching;
      sum_valid       <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_index <= data_index;
    magnitude_i     <= absolute(word[16:0]);
    magnitude_q     <= absolute(word[48:32]);
    sum_index       <= magnitude_index;
    magnitude       <= 18'(magnitude_i) + 18'(magnitude_q);
    if (data_en && data_loop && data_index == 7'd64) begin
      prompt_i <= word[16:0];
      prompt_q <= word[48:32];
    end
  end

  // Peak search: the first lag of the largest magnitude, with its neighbours
  logic [17:0] best;
  logic [17:0] previous;
  logic [17:0] early;
  logic [17:0] late;
  logic        late_pending;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      previous     <= magnitude;
      late_pending <= 1'b0;
      if (late_pending) begin
        late <= magnitude;
      end
      if (sum_index == 7'd0 || magnitude > best) begin
        best         <= magnitude;
        peak         <= sum_index;
        early        <= (sum_index == 7'd0) ? 18'd0 : previous;
        late         <= 18'd0;
        late_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || cancel) begin
      search_done <= 1'b0;
    end else begin
      search_done <= sum_valid & (sum_index == 7'd127);
    end
  end

  // Delay loop: e = ((W + P - D_int) << 6) + f, D <= clamp(D + (e >>> KD))
  logic signed [11:0] error_int;
  logic signed [4:0]  error_fine;
  logic signed [17:0] error;
  logic signed [17:0] step;
  logic signed [18:0] delay_sum;

  assign error = {error_int, 6'd0} + 18'(error_fine);
  assign delay_sum = 19'(delay) + 19'(step);

  always_ff @(posedge clk) begin
    if (state == ERROR) begin
      error_int <= 12'(run_window) - 12'd64 + 12'(peak) - 12'(delay[15:6]);
      if (late > early) begin
        error_fine <= 5'sd8;
      end else if (early > late) begin
        error_fine <= -5'sd8;
      end else begin
        error_fine <= 5'sd0;
      end
    end
    if (state == STEP) begin
      step <= error >>> gain_delay;
    end
    if (state == CLAMP) begin
      if (delay_sum < DELAY_MIN) begin
        delay_next <= DELAY_MIN[15:0];
      end else if (delay_sum > DELAY_MAX) begin
        delay_next <= DELAY_MAX[15:0];
      end else begin
        delay_next <= delay_sum[15:0];
      end
    end
  end

  // Doppler loop: x = cQ*pI - cI*pQ by shift and add, two 16-cycle passes into one sum
  function automatic logic [15:0] saturate16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [15:0] current_i;
  logic [15:0] current_q;
  logic [15:0] other_i;
  logic [15:0] other_q;
  logic [33:0] multiplicand;
  logic [15:0] multiplier;
  logic [3:0]  bit_count;
  logic        second;
  logic [33:0] addend;
  logic        negate;
  logic [33:0] product;

  assign current_i = saturate16(prompt_i);
  assign current_q = saturate16(prompt_q);
  assign addend = multiplier[0] ? multiplicand : 34'd0;
  assign negate = (bit_count == 4'd15) ^ second;

  always_ff @(posedge clk) begin
    if (state == ERROR) begin
      other_i   <= prev_i;
      other_q   <= prev_q;
      dop_valid <= prev_valid;
    end
    if (state == CLAMP) begin
      multiplicand <= 34'(signed'(current_q));
      multiplier   <= other_i;
      bit_count    <= 4'd0;
      second       <= 1'b0;
      product      <= 34'd0;
    end
    if (state == MULTIPLY) begin
      product    <= product + (addend ^ {34{negate}}) + 34'(negate);
      bit_count  <= bit_count + 4'd1;
      if (bit_count == 4'd15 && !second) begin
        multiplicand <= 34'(signed'(current_i));
        multiplier   <= other_q;
        second       <= 1'b1;
      end else begin
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
      end
    end
    if (state == SCALE) begin
      dop_step <= 32'($signed(product[32:0]) >>> gain_doppler);
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!srst_n || cancel) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= READ;
            read_index <= 7'd0;
            run_valid  <= lags_valid;
            run_window <= window_int;
          end
        end
        READ: begin
          read_index <= read_index + 7'd1;
          if (read_index == 7'd127) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (search_done) begin
            state <= ERROR;
          end
        end
        ERROR: begin
          state <= STEP;
        end
        STEP: begin
          state <= CLAMP;
        end
        CLAMP: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (bit_count == 4'd15 && second) begin
            state <= SCALE;
          end
        end
        default: begin
          state <= IDLE;
          done  <= run_valid;
        end
      endcase
    end
  end

  assign snapshot = (state == ERROR);

endmodule
