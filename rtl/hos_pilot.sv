// Pilot code generator: 8-bit shift register restarted at 8'h5A for every correlation pass
module hos_pilot (
  input  logic clk,
  input  logic restart,
  output logic chip_i,
  output logic chip_q
);

  logic [7:0] state;

  always_ff @(posedge clk) begin
    if (restart) begin
      state <= 8'h5a;
    end else begin
      state <= {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
    end
  end

  // A set bit stands for a chip of -1
  assign chip_i = state[0];
  assign chip_q = state[1];

endmodule
