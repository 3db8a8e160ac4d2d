// Register port front end on reg_clk.
// A request is taken when the port is idle and the core's done flag is low: the address, direction and write data are
// held, and the request flag crosses to the core. The done flag comes back through a synchronizer, and the read data,
// held by the core while done is high, is registered with reg_ack. reg_ack and the request flag drop together when the
// CPU drops reg_req, and the port takes no new request until the core has dropped done.
module hos_reg_front (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_flag,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic done_sync;

  hos_sync #(.WIDTH(1)) u_done_sync (
    .clk (clk),
    .d   (core_done),
    .q   (done_sync)
  );

  logic take;

  assign take = reg_req && !req_flag && !done_sync;

  // Handshake flags
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      req_flag <= 1'b0;
      reg_ack  <= 1'b0;
    end else if (take) begin
      req_flag <= 1'b1;
    end else if (req_flag && !reg_ack && done_sync) begin
      reg_ack <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      req_flag <= 1'b0;
      reg_ack  <= 1'b0;
    end
  end

  // Held request, read by the core while req_flag is high
  always_ff @(posedge clk) begin
    if (take) begin
      req_we    <= reg_we;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Read data, held by the core while its done flag is high
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reg_rdata <= '0;
    end else if (req_flag && !reg_ack && done_sync) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
