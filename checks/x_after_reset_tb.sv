// Four-state run from an all-X start: every control output must be known once the resets have acted
`timescale 1ns / 1ps

module x_after_reset_tb;

  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES    = 6000;

  logic        core_clk = 1'b0;
  logic        reg_clk  = 1'b0;
  logic [3:0]  lane_rclk = '0;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [3:0]  lane_rst_n;
  logic [39:0] lane_data [4];
  logic [3:0]  lane_valid;
  logic        dmd_frame_start;
  logic [15:0] dmd_symcount;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_en;
  logic [43:0] scan_in;
  logic [31:0] dmd_data;
  logic        dmd_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [43:0] scan_out;

  hos_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_rclk0      (lane_rclk[0]),
    .lane_rclk1      (lane_rclk[1]),
    .lane_rclk2      (lane_rclk[2]),
    .lane_rclk3      (lane_rclk[3]),
    .lane_rst_n0     (lane_rst_n[0]),
    .lane_rst_n1     (lane_rst_n[1]),
    .lane_rst_n2     (lane_rst_n[2]),
    .lane_rst_n3     (lane_rst_n[3]),
    .lane0_data      (lane_data[0]),
    .lane1_data      (lane_data[1]),
    .lane2_data      (lane_data[2]),
    .lane3_data      (lane_data[3]),
    .lane0_valid     (lane_valid[0]),
    .lane1_valid     (lane_valid[1]),
    .lane2_valid     (lane_valid[2]),
    .lane3_valid     (lane_valid[3]),
    .dmd_data        (dmd_data),
    .dmd_valid       (dmd_valid),
    .dmd_frame_start (dmd_frame_start),
    .dmd_symcount    (dmd_symcount),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks: the lanes run at 250 MHz with their own phases
  always #0.5 core_clk = ~core_clk;
  always #5.0 reg_clk = ~reg_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.37 * lane + 0.11);
      forever #2.0 lane_rclk[lane] = ~lane_rclk[lane];
    end

    // New word at every rising edge, captured by the block on the falling edge
    always @(posedge lane_rclk[lane]) begin
      lane_data[lane]  <= {$urandom, $urandom};
      lane_valid[lane] <= ($urandom % 16) != 0;
    end
  end

  // Frame starts and symbol count
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle      <= core_cycle + 1;
    dmd_frame_start <= (core_cycle % 700) == 699;
    dmd_symcount    <= core_cycle[15:0];
  end

  // Checks
  bit checking = 1'b0;
  int samples  = 0;
  int unknown  = 0;

  task automatic judge(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 12) $display("  %0.1f ns: %s is unknown", $realtime, name);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      judge("dmd_valid", dmd_valid);
      for (int lane = 0; lane < 4; lane++) begin
        judge($sformatf("u_lane%0d.dsk_go (in)", lane), dut.dsk_go[lane]);
      end
      judge("dsk_centre (in)", dut.dsk_centre);
      judge("u_lane0.smp_valid", dut.u_lane0.smp_valid);
      judge("u_lane0.smp_marker", dut.u_lane0.smp_marker);
      judge("u_lane0.dsk_marker", dut.u_lane0.dsk_marker);
      judge("u_lane0.dsk_ready", dut.u_lane0.dsk_ready);
      judge("u_lane0.cfg_ack", dut.u_lane0.cfg_ack);
      judge("u_lane0.st_lock", dut.u_lane0.st_lock);
      judge("u_lane0.st_err", dut.u_lane0.st_err);
      judge("u_lane0.nco_load (in)", dut.u_lane0.nco_load);
      judge("u_lane0.nco_swap (in)", dut.u_lane0.nco_swap);
      judge("u_lane0.cfg_sel (in)", dut.u_lane0.cfg_sel);
      judge("u_lane1.smp_valid", dut.u_lane1.smp_valid);
      judge("u_lane1.smp_marker", dut.u_lane1.smp_marker);
      judge("u_lane1.dsk_marker", dut.u_lane1.dsk_marker);
      judge("u_lane1.dsk_ready", dut.u_lane1.dsk_ready);
      judge("u_lane1.cfg_ack", dut.u_lane1.cfg_ack);
      judge("u_lane1.st_lock", dut.u_lane1.st_lock);
      judge("u_lane1.st_err", dut.u_lane1.st_err);
      judge("u_lane1.nco_load (in)", dut.u_lane1.nco_load);
      judge("u_lane1.nco_swap (in)", dut.u_lane1.nco_swap);
      judge("u_lane1.cfg_sel (in)", dut.u_lane1.cfg_sel);
      judge("u_lane2.smp_valid", dut.u_lane2.smp_valid);
      judge("u_lane2.smp_marker", dut.u_lane2.smp_marker);
      judge("u_lane2.dsk_marker", dut.u_lane2.dsk_marker);
      judge("u_lane2.dsk_ready", dut.u_lane2.dsk_ready);
      judge("u_lane2.cfg_ack", dut.u_lane2.cfg_ack);
      judge("u_lane2.st_lock", dut.u_lane2.st_lock);
      judge("u_lane2.st_err", dut.u_lane2.st_err);
      judge("u_lane2.nco_load (in)", dut.u_lane2.nco_load);
      judge("u_lane2.nco_swap (in)", dut.u_lane2.nco_swap);
      judge("u_lane2.cfg_sel (in)", dut.u_lane2.cfg_sel);
      judge("u_lane3.smp_valid", dut.u_lane3.smp_valid);
      judge("u_lane3.smp_marker", dut.u_lane3.smp_marker);
      judge("u_lane3.dsk_marker", dut.u_lane3.dsk_marker);
      judge("u_lane3.dsk_ready", dut.u_lane3.dsk_ready);
      judge("u_lane3.cfg_ack", dut.u_lane3.cfg_ack);
      judge("u_lane3.st_lock", dut.u_lane3.st_lock);
      judge("u_lane3.st_err", dut.u_lane3.st_err);
      judge("u_lane3.nco_load (in)", dut.u_lane3.nco_load);
      judge("u_lane3.nco_swap (in)", dut.u_lane3.nco_swap);
      judge("u_lane3.cfg_sel (in)", dut.u_lane3.cfg_sel);
    end
  end

  always @(negedge reg_clk) begin
    if (checking) judge("reg_ack", reg_ack);
  end

  // Four-phase register access, bounded so that a stuck or unknown acknowledge ends it
  int accesses = 0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40 && reg_ack !== 1'b1; wait_cycles++) @(posedge reg_clk);
    reg_req <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 40 && reg_ack !== 1'b0; wait_cycles++) @(posedge reg_clk);
    accesses++;
  endtask

  // Stimulus
  initial begin
    $display("x_after_reset hos_top: control signals from an all-X start, from %0d core cycles after each reset",
             SETTLE_CYCLES);
    core_rst_n      = 1'b0;
    reg_rst_n       = 1'b0;
    lane_rst_n      = '0;
    scan_en         = 1'b0;
    scan_in         = '0;
    reg_req         = 1'b0;
    reg_we          = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    dmd_frame_start = 1'b0;
    dmd_symcount    = '0;

    // Resets released in turn, each after the others' clocks have run
    #100 lane_rst_n[2] = 1'b1;
    #13  core_rst_n    = 1'b1;
    #7   lane_rst_n[0] = 1'b1;
    #9   reg_rst_n     = 1'b1;
    #5   lane_rst_n[1] = 1'b1;
    #11  lane_rst_n[3] = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    access(1'b0, 12'h000, '0);
    access(1'b1, 12'h001, 32'hf);
    access(1'b0, 12'h400, '0);
    access(1'b1, 12'h504, 32'd63);
    access(1'b0, 12'h010, '0);

    // A lane reset in mid-traffic, then a core reset
    #200 lane_rst_n[1] = 1'b0;
    #40  lane_rst_n[1] = 1'b1;
    #500 core_rst_n = 1'b0;
    checking = 1'b0;
    #30  core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    access(1'b0, 12'h002, '0);

    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("x_after_reset hos_top: %0d samples of 47 control signals, %0d unknown (limit 0), %0d register accesses",
             samples, unknown, accesses);
    if (unknown == 0 && accesses == 6 && samples > 0) begin
      $display("x_after_reset hos_top: PASS");
    end else begin
      $display("x_after_reset hos_top: FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
