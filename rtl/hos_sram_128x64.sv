// Lag bank: fakeram7_128x64 with its read data registered beside the macro
module hos_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro is not in a scan chain, so it is kept idle while the chains shift.
  logic        macro_ce;
  logic        macro_clk;
  logic [63:0] macro_rdata;

  assign macro_ce = ce & ~scan_en;

  // Macro clock, only in the cycles that access it
  // Test enable low: the macro is in no scan chain and idle in shift, so its clock need not run
  hos_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (macro_ce),
    .test_en (1'b0),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // Output register. It follows rd_out every cycle, so read data is valid exactly two edges after the address.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
