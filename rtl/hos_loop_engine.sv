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
  output logic        loops_valid,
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

  typedef enum logic [3:0] {
    IDLE,
    READ,
    DRAIN,
    OFFSET,
    ERROR,
    STEP,
    CLAMP,
    MULTIPLY,
    SCALE,
    DONE
  } state_t;

  state_t state;
  logic   run_valid;
  logic [9:0] run_window;
  logic [6:0] read_index;
  logic   search_done;
  logic [4:0] shift_count;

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

  // Register reads take the word in the cycle it leaves the bank
  assign lag_resp = data_en & ~data_loop;
  assign lag_word = word;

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

  // Delay loop: e = ((W + P - D_int) << 6) + f, D <= clamp(D + (e >>> KD)). The shifts by KD and KF are done one bit
  // per cycle in place.
  logic               fine_up;
  logic               fine_down;
  logic signed [11:0] offset;
  logic signed [17:0] error;
  logic signed [18:0] delay_sum;
  logic [4:0]         shift_left;

  assign delay_sum = 19'(delay) + 19'(error);

  always_ff @(posedge clk) begin
    case (state)
      OFFSET: begin
        offset    <= 12'(run_window) - 12'd64 + 12'(peak);
        fine_up   <= late > early;
        fine_down <= early > late;
      end
      ERROR: begin
        error[17:6] <= offset - 12'(delay[15:6]) - 12'(fine_down);
        error[5:0]  <= fine_down ? 6'd56 : (fine_up ? 6'd8 : 6'd0);
        shift_left  <= {1'b0, gain_delay};
      end
      STEP: begin
        if (shift_left != 5'd0) begin
          error      <= error >>> 1;
          shift_left <= shift_left - 5'd1;
        end
      end
      CLAMP: begin
        if (delay_sum < DELAY_MIN) begin
          delay_next <= DELAY_MIN[15:0];
        end else if (delay_sum > DELAY_MAX) begin
          delay_next <= DELAY_MAX[15:0];
        end else begin
          delay_next <= delay_sum[15:0];
        end
      end
      default: begin
      end
    endcase
  end

  // Doppler loop: x = cQ*pI - cI*pQ by shift and add, two 16-cycle passes into one sum, then x >>> KF
  function automatic logic [15:0] saturate16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [15:0] current_i;
  logic [15:0] current_q;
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
  assign dop_step = product[31:0];
  assign dop_valid = prev_valid;

  always_ff @(posedge clk) begin
    case (state)
      CLAMP: begin
        multiplicand <= 34'(signed'(current_q));
        multiplier   <= prev_i;
        bit_count    <= 4'd0;
        second       <= 1'b0;
        product      <= 34'd0;
      end
      MULTIPLY: begin
        product   <= product + (addend ^ {34{negate}}) + 34'(negate);
        bit_count <= bit_count + 4'd1;
        if (bit_count == 4'd15 && !second) begin
          multiplicand <= 34'(signed'(current_i));
          multiplier   <= prev_q;
          second       <= 1'b1;
        end else begin
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
        end
        shift_count <= gain_doppler;
      end
      SCALE: begin
        if (shift_count != 5'd0) begin
          product     <= {product[33], product[33:1]};
          shift_count <= shift_count - 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!srst_n || cancel) begin
      state <= IDLE;
    end else begin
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
            state <= OFFSET;
          end
        end
        OFFSET: begin
          state <= ERROR;
        end
        ERROR: begin
          state <= STEP;
        end
        STEP: begin
          if (shift_left == 5'd0) begin
            state <= CLAMP;
          end
        end
        CLAMP: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (bit_count == 4'd15 && second) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (shift_count == 5'd0) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == DONE);
  assign loops_valid = run_valid;
  assign snapshot = (state == ERROR);

endmodule
