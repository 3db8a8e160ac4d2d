// Combiner.
// The four lanes' samples are taken into flops, the valid samples of the aligned lanes are summed with the rounding
// constant, and the sum is cut to 16 bits. Serving samples go to dmd_data and the serving tracker, target samples to
// the target tracker, both with a strobe, so either beam gets one sample every second cycle.
module hos_combiner (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             odd_slot,

  input  logic [3:0][31:0] smp_data,
  input  logic [3:0]       smp_valid,
  input  logic [3:0]       aligned,

  output logic [31:0]      dmd_data,
  output logic             dmd_valid,

  output logic [31:0]      beam_data,
  output logic             beam_srv_stb,
  output logic             beam_tgt_stb
);

  // Stage 1: partition outputs into flops
  logic [3:0][31:0] data_q;
  logic [3:0]       valid_q;
  logic             serving_q;

  always_ff @(posedge clk) begin
    data_q  <= smp_data;
    valid_q <= smp_valid;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      serving_q <= 1'b0;
    end else begin
      serving_q <= !odd_slot;
    end
  end

  // Stage 2: sum of the aligned lanes, with the rounding half step, shifted by two
  logic [3:0]         use_lane;
  logic [15:0]        sum_i;
  logic [15:0]        sum_q;
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;
  logic               serving_s2;
  logic               any_aligned;

  assign use_lane = valid_q & aligned;

  always_comb begin
    total_i = 18'sd2;
    total_q = 18'sd2;
    for (int lane = 0; lane < 4; lane++) begin
      if (use_lane[lane]) begin
        total_i = total_i + 18'(signed'(data_q[lane][31:16]));
        total_q = total_q + 18'(signed'(data_q[lane][15:0]));
      end
    end
  end

  // Four 16-bit samples plus 2, shifted right by two, always fit 16 bits, so the clamp of the specification never
  // acts and is left out
  always_ff @(posedge clk) begin
    sum_i <= total_i[17:2];
    sum_q <= total_q[17:2];
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      serving_s2  <= 1'b0;
      any_aligned <= 1'b0;
    end else begin
      serving_s2  <= serving_q;
      any_aligned <= |aligned;
    end
  end

  // Stage 3: beam sample out
  logic [31:0] beam;

  assign beam = {sum_i, sum_q};

  always_ff @(posedge clk) begin
    beam_data <= beam;
    if (serving_s2) begin
      dmd_data <= beam;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dmd_valid    <= 1'b0;
      beam_srv_stb <= 1'b0;
      beam_tgt_stb <= 1'b0;
    end else begin
      dmd_valid    <= serving_s2 && any_aligned;
      beam_srv_stb <= serving_s2;
      beam_tgt_stb <= !serving_s2;
    end
  end

endmodule
