// History bank: fakeram_256x64 with its read data registered beside the macro
module hos_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro is not in a scan chain, so it is kept idle while the chains shift.
  logic        macro_ce;
  logic [63:0] macro_rdata;

  assign macro_ce = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Output register. It follows rd_out every cycle, so read data is valid exactly two edges after the address.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
