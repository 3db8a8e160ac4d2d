// Reset synchronizer: asynchronous assert, two-flop release
module hos_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic srst_n
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta   <= 1'b0;
      srst_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      srst_n <= meta;
    end
  end

endmodule
