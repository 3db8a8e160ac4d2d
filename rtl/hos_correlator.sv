// One lag correlator: accumulates s * conj(c) over the 128 chips of a pass, then holds the pass's sum in a shift
// chain from which the lags are written back during the next pass.
module hos_correlator (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic        chip_i,
  input  logic        chip_q,
  input  logic        first,
  input  logic        hold_shift,
  input  logic [33:0] hold_in,
  output logic [33:0] hold_out
);

  // Chip term: I = sI*cI + sQ*cQ, Q = sQ*cI - sI*cQ
  logic signed [16:0] sample_i;
  logic signed [16:0] sample_q;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;

  assign sample_i = 17'(signed'(sample[15:8]));
  assign sample_q = 17'(signed'(sample[7:0]));
  assign term_i = (chip_i ? -sample_i : sample_i) + (chip_q ? -sample_q : sample_q);
  assign term_q = (chip_i ? -sample_q : sample_q) + (chip_q ? sample_i : -sample_i);

  // Accumulators, 17 bits: 128 terms of at most 256 in magnitude
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= (first ? 17'sd0 : sum_i) + term_i;
    sum_q <= (first ? 17'sd0 : sum_q) + term_q;
  end

  // Hold chain, {Q, I}
  always_ff @(posedge clk) begin
    if (first) begin
      hold_out <= {sum_q, sum_i};
    end else if (hold_shift) begin
      hold_out <= hold_in;
    end
  end

endmodule
