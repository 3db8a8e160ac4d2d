// Simulation model of the kit's fakeram_256x64 macro (256 words of 64 bits, one port)
//
// A read (ce_in high, we_in low) puts the addressed word on rd_out at the clock edge. A write stores wd_in and leaves
// rd_out unchanged, so there is no write-through. With ce_in low the macro does nothing and rd_out holds.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
