// Tracker registers, loop state and the transfer port. Where updates meet in one cycle, a transfer comes first, a
// loop result second and a register write last, so the write is what remains.
module hos_tracker_regs (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        reg_sel,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        xfer_take,
  input  logic [90:0] xfer_in,
  output logic [95:0] xfer_out,
  output logic [15:0] delay,
  output logic [31:0] dop,
  output logic        dop_load,
  output logic [3:0]  gain_delay,
  output logic [4:0]  gain_doppler,
  output logic [15:0] prev_i,
  output logic [15:0] prev_q,
  output logic        prev_valid,
  input  logic        refresh_done,
  input  logic        snapshot,
  input  logic        done,
  input  logic        loops_valid,
  input  logic [6:0]  peak,
  input  logic [16:0] prompt_i,
  input  logic [16:0] prompt_q,
  input  logic [15:0] delay_next,
  input  logic        dop_valid,
  input  logic [31:0] dop_step,
  output logic        lag_req,
  output logic [6:0]  lag_addr,
  input  logic        lag_issued,
  input  logic        lag_resp,
  input  logic [63:0] lag_word
);

  localparam logic [2:0] TRK_CTRL = 3'h0;
  localparam logic [2:0] TRK_GAIN = 3'h1;
  localparam logic [2:0] TRK_DELAY = 3'h2;
  localparam logic [2:0] TRK_DOP = 3'h3;
  localparam logic [2:0] TRK_PEAK = 3'h4;
  localparam logic [2:0] TRK_PROMPT_I = 3'h5;
  localparam logic [2:0] TRK_PROMPT_Q = 3'h6;
  localparam logic [2:0] TRK_LAG_Q = 3'h7;

  logic        loop_en;
  logic [6:0]  last_peak;
  logic [15:0] refreshes;
  logic [16:0] last_prompt_i;
  logic [16:0] last_prompt_q;
  logic [31:0] lag_q;
  logic        delay_touched;
  logic        dop_touched;

  logic write;
  logic read;
  logic unused_lag_bits;

  assign unused_lag_bits = ^{lag_word[63:49], lag_word[31:17]};

  assign write = reg_sel & reg_we & (reg_addr[7:3] == 5'd0);
  assign read = reg_sel & ~reg_we;

  function automatic logic [15:0] saturate16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      return value[15:0];
    end
  endfunction

  // Transfer layout: dop, D, previous prompt, its valid bit and the loop settings
  assign xfer_out = {5'd0, gain_doppler, gain_delay, loop_en, prev_valid, prev_q, prev_i, delay, dop};

  // Loop state
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      loop_en       <= 1'b0;
      gain_delay    <= 4'd0;
      gain_doppler  <= 5'd0;
      delay         <= 16'h1000;
      dop           <= 32'd0;
      dop_load      <= 1'b0;
      prev_i        <= 16'd0;
      prev_q        <= 16'd0;
      prev_valid    <= 1'b0;
      last_peak     <= 7'd0;
      last_prompt_i <= 17'd0;
      last_prompt_q <= 17'd0;
      refreshes     <= 16'd0;
      delay_touched <= 1'b0;
      dop_touched   <= 1'b0;
    end else begin
      dop_load <= 1'b0;

      if (refresh_done) begin
        refreshes <= refreshes + 16'd1;
      end

      if (snapshot) begin
        delay_touched <= 1'b0;
        dop_touched   <= 1'b0;
      end

      if (xfer_take) begin
        dop          <= xfer_in[31:0];
        delay        <= xfer_in[47:32];
        prev_i       <= xfer_in[63:48];
        prev_q       <= xfer_in[79:64];
        prev_valid   <= xfer_in[80];
        loop_en      <= xfer_in[81];
        gain_delay   <= xfer_in[85:82];
        gain_doppler <= xfer_in[90:86];
        dop_load     <= 1'b1;
      end else if (done) begin
        last_peak     <= peak;
        last_prompt_i <= prompt_i;
        last_prompt_q <= prompt_q;
        if (loops_valid) begin
          prev_i     <= saturate16(prompt_i);
          prev_q     <= saturate16(prompt_q);
          prev_valid <= 1'b1;
          if (loop_en && !delay_touched) begin
            delay <= delay_next;
          end
          if (loop_en && dop_valid && !dop_touched) begin
            dop      <= dop + dop_step;
            dop_load <= 1'b1;
          end
        end
      end

      if (write) begin
        case (reg_addr[2:0])
          TRK_CTRL: begin
            loop_en <= reg_wdata[0];
          end
          TRK_GAIN: begin
            gain_delay   <= reg_wdata[3:0];
            gain_doppler <= reg_wdata[12:8];
          end
          TRK_DELAY: begin
            delay         <= reg_wdata[15:0];
            delay_touched <= 1'b1;
          end
          TRK_DOP: begin
            dop         <= reg_wdata;
            dop_load    <= 1'b1;
            prev_valid  <= 1'b0;
            dop_touched <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Register reads; a lag read waits for the lag read port
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      lag_req   <= 1'b0;
      lag_addr  <= 7'd0;
      lag_q     <= 32'd0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_sel && (reg_we || !reg_addr[7])) begin
        reg_ack <= 1'b1;
      end
      if (read && !reg_addr[7]) begin
        reg_rdata <= 32'd0;
        if (reg_addr[6:3] == 4'd0) begin
          case (reg_addr[2:0])
            TRK_CTRL:     reg_rdata <= {31'd0, loop_en};
            TRK_GAIN:     reg_rdata <= {19'd0, gain_doppler, 4'd0, gain_delay};
            TRK_DELAY:    reg_rdata <= {16'd0, delay};
            TRK_DOP:      reg_rdata <= dop;
            TRK_PEAK:     reg_rdata <= {refreshes, 9'd0, last_peak};
            TRK_PROMPT_I: reg_rdata <= 32'(signed'(last_prompt_i));
            TRK_PROMPT_Q: reg_rdata <= 32'(signed'(last_prompt_q));
            TRK_LAG_Q:    reg_rdata <= lag_q;
            default:      reg_rdata <= 32'd0;
          endcase
        end
      end
      if (read && reg_addr[7]) begin
        lag_req  <= 1'b1;
        lag_addr <= reg_addr[6:0];
      end else if (lag_issued) begin
        lag_req <= 1'b0;
      end
      if (lag_resp) begin
        reg_rdata <= 32'(signed'(lag_word[16:0]));
        lag_q     <= 32'(signed'(lag_word[48:32]));
        reg_ack   <= 1'b1;
      end
    end
  end

endmodule
