// Complex multiplier, y = x * (c + js), over three stages: partial products, sum, round and saturate. Each 16x10
// product is split at bit 8 of the phasor so that the products stage stays within one cycle.
module hos_cmul (
  input  logic               clk,
  input  logic               srst_n,
  input  logic signed [9:0]  x_i,
  input  logic signed [9:0]  x_q,
  input  logic signed [15:0] c,
  input  logic signed [15:0] s,
  input  logic               in_valid,
  input  logic               in_marker,
  output logic [31:0]        y,
  output logic               out_valid,
  output logic               out_marker
);

  // Partial products
  logic signed [17:0] ic_high;
  logic signed [18:0] ic_low;
  logic signed [17:0] qs_high;
  logic signed [18:0] qs_low;
  logic signed [17:0] is_high;
  logic signed [18:0] is_low;
  logic signed [17:0] qc_high;
  logic signed [18:0] qc_low;

  always_ff @(posedge clk) begin
    ic_high <= x_i * $signed(c[15:8]);
    ic_low  <= x_i * $signed({1'b0, c[7:0]});
    qs_high <= x_q * $signed(s[15:8]);
    qs_low  <= x_q * $signed({1'b0, s[7:0]});
    is_high <= x_i * $signed(s[15:8]);
    is_low  <= x_i * $signed({1'b0, s[7:0]});
    qc_high <= x_q * $signed(c[15:8]);
    qc_low  <= x_q * $signed({1'b0, c[7:0]});
  end

  // Sums, 27 bits
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= (27'(ic_high) <<< 8) + 27'(ic_low) - (27'(qs_high) <<< 8) - 27'(qs_low);
    sum_q <= (27'(is_high) <<< 8) + 27'(is_low) + (27'(qc_high) <<< 8) + 27'(qc_low);
  end

  // Round half up and saturate
  function automatic logic [15:0] round_saturate(input logic signed [26:0] value);
    logic signed [17:0] shifted;
    shifted = 18'((value + 27'sd256) >>> 9);
    if (shifted > 18'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    y <= {round_saturate(sum_i), round_saturate(sum_q)};
  end

  // Flags
  logic [1:0] valid_pipe;
  logic [1:0] marker_pipe;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_pipe  <= '0;
      marker_pipe <= '0;
      out_valid   <= 1'b0;
      out_marker  <= 1'b0;
    end else begin
      valid_pipe  <= {valid_pipe[0], in_valid};
      marker_pipe <= {marker_pipe[0], in_marker};
      out_valid   <= valid_pipe[1];
      out_marker  <= marker_pipe[1];
    end
  end

endmodule
