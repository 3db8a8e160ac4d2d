// Core-side register file and bus master.
// A request from the register port is seen through a synchronizer, its held address and data are copied, and the
// access is made in the top's own registers, on a tracker's bus or on the lane bus. The read data is held and the done
// flag raised until the request drops, through a core reset too, so that a finished access is never made again. A
// request that drops before its access ends (a reset of the port) is finished without raising done, so its result
// never answers a later request.
module hos_regfile (
  input  logic             clk,
  input  logic             srst_n,

  // Register port, held by the front end
  input  logic             req_flag,
  input  logic             req_we,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             done,
  output logic [31:0]      rdata,

  // Top registers
  output logic [3:0]       lane_en,
  input  logic [3:0]       lane_lock,
  input  logic [3:0]       lane_err,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_aligned,
  input  logic             round_open,
  input  logic             round_discard,
  input  logic             armed,
  input  logic [15:0]      armed_frame,
  input  logic             next_armed,
  input  logic [15:0]      frame_count,
  input  logic [15:0]      frame_symcount,
  input  logic [15:0]      handover_count,
  input  logic             arm_late,
  output logic             arm_we,
  output logic [15:0]      arm_frame,
  output logic             arm_cancel,

  // Tracker buses
  output logic             trk_srv_sel,
  output logic             trk_tgt_sel,
  output logic             trk_we,
  output logic [7:0]       trk_addr,
  output logic [31:0]      trk_wdata,
  input  logic [31:0]      trk_srv_rdata,
  input  logic             trk_srv_ack,
  input  logic [31:0]      trk_tgt_rdata,
  input  logic             trk_tgt_ack,

  // Lane bus
  output logic [3:0]       cfg_sel,
  output logic             cfg_we,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_ack
);

  localparam logic [31:0] ID_VALUE = 32'h484F_5301;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TRACKER,
    LANE,
    DONE
  } state_t;

  logic req_sync;

  hos_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_flag),
    .q   (req_sync)
  );

  // Copy of the held request, taken when the synchronized flag is seen
  logic        start;
  logic        acc_we;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  state_t      state;

  assign start = (state == IDLE) && req_sync && !done;

  always_ff @(posedge clk) begin
    if (start) begin
      acc_we    <= req_we;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  assign cfg_we    = acc_we;
  assign cfg_addr  = acc_addr[7:0];
  assign cfg_wdata = acc_wdata;
  assign trk_we    = acc_we;
  assign trk_wdata = acc_wdata;
  assign arm_frame  = acc_wdata[15:0];
  assign arm_cancel = acc_wdata[31];

  // Address windows
  logic       hit_top;
  logic       hit_srv;
  logic       hit_tgt;
  logic       hit_lane;
  logic       srv_regs;
  logic       tgt_regs;
  logic       srv_lags;
  logic       tgt_lags;
  logic [1:0] lane;

  assign hit_top  = (acc_addr[11:3] == 9'h000);
  assign srv_regs = (acc_addr[11:3] == 9'h002);
  assign tgt_regs = (acc_addr[11:3] == 9'h004);
  assign srv_lags = (acc_addr[11:7] == 5'b00010);
  assign tgt_lags = (acc_addr[11:7] == 5'b00011);
  assign hit_srv  = srv_regs || srv_lags;
  assign hit_tgt  = tgt_regs || tgt_lags;
  assign hit_lane = (acc_addr[11:10] == 2'b01);
  assign lane     = acc_addr[9:8];

  // Top registers
  logic        top_write;
  logic        err_late;
  logic        err_round;
  logic [31:0] top_rdata;

  assign top_write = (state == DECODE) && hit_top && acc_we;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lane_en   <= '0;
      err_late  <= 1'b0;
      err_round <= 1'b0;
      arm_we    <= 1'b0;
    end else begin
      arm_we <= top_write && (acc_addr[2:0] == 3'd6);
      if (top_write && acc_addr[2:0] == 3'd1) begin
        lane_en <= acc_wdata[3:0];
      end
      if (top_write && acc_addr[2:0] == 3'd3) begin
        err_late  <= (err_late && !acc_wdata[0]) || arm_late;
        err_round <= (err_round && !acc_wdata[1]) || round_discard;
      end else begin
        err_late  <= err_late || arm_late;
        err_round <= err_round || round_discard;
      end
    end
  end

  always_comb begin
    top_rdata = '0;
    case (acc_addr[2:0])
      3'd0: top_rdata = ID_VALUE;
      3'd1: top_rdata[3:0] = lane_en;
      3'd2: top_rdata[14:0] = {next_armed, armed, round_open, lane_aligned, lane_ready, lane_lock};
      3'd3: top_rdata[7:0] = {lane_err, 2'b00, err_round, err_late};
      3'd4: top_rdata[15:0] = frame_count;
      3'd5: top_rdata[15:0] = frame_symcount;
      3'd6: top_rdata[16:0] = {armed, armed_frame};
      3'd7: top_rdata[15:0] = handover_count;
      default: top_rdata = '0;
    endcase
  end

  // Lane bus returns, taken straight into flops
  logic [3:0][31:0] cfg_rdata_q;
  logic [3:0]       cfg_ack_q;
  logic [31:0]      lane_rdata;

  always_ff @(posedge clk) begin
    cfg_rdata_q <= cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_ack_q <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
    end
  end

  assign lane_rdata = cfg_rdata_q[lane];

  // Access sequence
  logic aborted;
  logic finish;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state       <= IDLE;
      aborted     <= 1'b0;
      cfg_sel     <= '0;
      trk_srv_sel <= 1'b0;
      trk_tgt_sel <= 1'b0;
      trk_addr    <= '0;
    end else begin
      cfg_sel     <= '0;
      trk_srv_sel <= 1'b0;
      trk_tgt_sel <= 1'b0;
      if (state != IDLE && state != DONE && !req_sync) begin
        aborted <= 1'b1;
      end

      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (hit_srv || hit_tgt) begin
            state       <= TRACKER;
            trk_srv_sel <= hit_srv;
            trk_tgt_sel <= hit_tgt;
            trk_addr    <= acc_addr[8] ? {1'b1, acc_addr[6:0]} : {5'b00000, acc_addr[2:0]};
          end else if (hit_lane) begin
            state         <= LANE;
            cfg_sel[lane] <= 1'b1;
          end
        end
        TRACKER: begin
        end
        LANE: begin
        end
        DONE: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      if (finish) begin
        if (aborted || !req_sync) begin
          state <= IDLE;
        end else begin
          state <= DONE;
        end
      end
    end
  end

  // Done flag, kept through a core reset while the request stands. A core reset would otherwise let the same request
  // start again once it ends, and load the read data while the front end takes it.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      done <= 1'b0;
    end else if (srst_n && finish && !aborted) begin
      done <= 1'b1;
    end
  end

  // Read data, held while done is high
  logic [31:0] result;

  always_comb begin
    finish = 1'b0;
    result = '0;
    case (state)
      DECODE: begin
        finish = !(hit_srv || hit_tgt || hit_lane);
        result = hit_top ? top_rdata : '0;
      end
      TRACKER: begin
        finish = hit_srv ? trk_srv_ack : trk_tgt_ack;
        result = hit_srv ? trk_srv_rdata : trk_tgt_rdata;
      end
      LANE: begin
        finish = cfg_ack_q[lane];
        result = lane_rdata;
      end
      default: begin
        finish = 1'b0;
        result = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      rdata <= acc_we ? 32'd0 : result;
    end
  end

endmodule
