// Combiner.
// The four lanes' samples are taken into flops, the valid samples of the aligned lanes are added in pairs, and the two
// pair sums are added with the rounding constant and cut to 16 bits. Serving samples go to dmd_data and the serving
// tracker, target samples to the target tracker, both with a strobe, so either beam gets one sample every second cycle.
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
  logic             serving_s1;

  always_ff @(posedge clk) begin
    data_q  <= smp_data;
    valid_q <= smp_valid;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      serving_s1 <= 1'b0;
    end else begin
      serving_s1 <= !odd_slot;
    end
  end

  // Stage 2: pair sums of the valid samples of aligned lanes
  logic [3:0]                use_lane;
  logic [3:0][15:0]          term_i;
  logic [3:0][15:0]          term_q;
  logic [1:0][16:0]          pair_i;
  logic [1:0][16:0]          pair_q;
  logic                      serving_s2;
  logic                      any_aligned;

  assign use_lane = valid_q & aligned;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      term_i[lane] = use_lane[lane] ? data_q[lane][31:16] : 16'd0;
      term_q[lane] = use_lane[lane] ? data_q[lane][15:0] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      pair_i[half] <= 17'(signed'(term_i[2 * half])) + 17'(signed'(term_i[2 * half + 1]));
      pair_q[half] <= 17'(signed'(term_q[2 * half])) + 17'(signed'(term_q[2 * half + 1]));
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      serving_s2  <= 1'b0;
      any_aligned <= 1'b0;
    end else begin
      serving_s2  <= serving_s1;
      any_aligned <= |aligned;
    end
  end

  // Stage 3: total with the half step, shifted by two. Four 16-bit samples plus 2, shifted right by two, always fit
  // 16 bits, so the clamp of the specification never acts and is left out.
  logic [31:0] beam;

  assign beam[31:16] = 16'((18'(signed'(pair_i[0])) + 18'(signed'(pair_i[1])) + 18'sd2) >>> 2);
  assign beam[15:0]  = 16'((18'(signed'(pair_q[0])) + 18'(signed'(pair_q[1])) + 18'sd2) >>> 2);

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
