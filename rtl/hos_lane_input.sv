// Lane word capture on the falling edge of lane_rclk, retimed to the rising edge
module hos_lane_input (
  input  logic        lane_rclk,
  input  logic        lane_srst_n,
  input  logic [39:0] lane_data,
  input  logic        lane_valid,
  output logic [39:0] word,
  output logic        word_valid
);

  logic [39:0] capture_data;
  logic        capture_valid;

  // The PHY launches on the rising edge, so the falling edge gives half a period of hold margin
  always_ff @(negedge lane_rclk) begin
    capture_data  <= lane_data;
    capture_valid <= lane_valid;
  end

  always_ff @(posedge lane_rclk) begin
    word <= capture_data;
  end

  always_ff @(posedge lane_rclk) begin
    if (!lane_srst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= capture_valid;
    end
  end

endmodule
