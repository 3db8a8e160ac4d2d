// Lane register block on the cfg bus: an access is made in the cycle after its registered select, and read data
// and acknowledge leave from flops one edge later.
module hos_lane_regs (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        locked,
  input  logic        running,
  input  logic        sel,
  input  logic [4:0]  occupancy,
  input  logic [4:0]  delay,
  input  logic        overflow,
  input  logic        underflow,
  input  logic [15:0] steer_srv,
  input  logic [15:0] steer_tgt,
  input  logic [31:0] dop_srv,
  input  logic [31:0] dop_tgt,

  output logic [39:0] marker,
  output logic [15:0] spacing,
  output logic        steer_srv_we,
  output logic        steer_tgt_we,
  output logic [15:0] steer_wdata,
  output logic        st_err
);

  localparam logic [7:0] LANE_STATUS    = 8'h00;
  localparam logic [7:0] LANE_ERR       = 8'h01;
  localparam logic [7:0] MARKER_LO      = 8'h02;
  localparam logic [7:0] MARKER_HI      = 8'h03;
  localparam logic [7:0] MARKER_SPACING = 8'h04;
  localparam logic [7:0] STEER_SRV      = 8'h05;
  localparam logic [7:0] STEER_TGT      = 8'h06;
  localparam logic [7:0] DOP_SRV        = 8'h07;
  localparam logic [7:0] DOP_TGT        = 8'h08;

  logic        write;
  logic        read;
  logic [1:0]  error;
  logic [1:0]  error_clear;
  logic [31:0] read_value;

  assign write = cfg_sel && cfg_we;
  assign read  = cfg_sel && !cfg_we;

  // Writable registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      marker  <= '0;
      spacing <= 16'd63;
    end else if (write) begin
      case (cfg_addr)
        MARKER_LO:      marker[31:0]  <= cfg_wdata;
        MARKER_HI:      marker[39:32] <= cfg_wdata[7:0];
        MARKER_SPACING: spacing       <= cfg_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign steer_srv_we = write && (cfg_addr == STEER_SRV);
  assign steer_tgt_we = write && (cfg_addr == STEER_TGT);
  assign steer_wdata  = cfg_wdata[15:0];

  // Sticky errors, a new error wins over a clear in the same cycle
  assign error_clear = (write && cfg_addr == LANE_ERR) ? cfg_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      error  <= '0;
      st_err <= 1'b0;
    end else begin
      error  <= (error & ~error_clear) | {underflow, overflow};
      st_err <= |error;
    end
  end

  // Read data
  always_comb begin
    case (cfg_addr)
      LANE_STATUS:    read_value = {11'd0, delay, 3'd0, occupancy, 5'd0, sel, running, locked};
      LANE_ERR:       read_value = {30'd0, error};
      MARKER_LO:      read_value = marker[31:0];
      MARKER_HI:      read_value = {24'd0, marker[39:32]};
      MARKER_SPACING: read_value = {16'd0, spacing};
      STEER_SRV:      read_value = {16'd0, steer_srv};
      STEER_TGT:      read_value = {16'd0, steer_tgt};
      DOP_SRV:        read_value = dop_srv;
      DOP_TGT:        read_value = dop_tgt;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_sel;
      if (read) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule
