// Register accesses of hos_top around core resets, seen at the lane registers
`timescale 1ns/1ps

module hos_reset_access_tb;
  import hos_model_pkg::*;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_rclk [LANES];
  logic        lane_rst_n [LANES];
  logic [31:0] dmd_data;
  logic        dmd_valid;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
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
    .lane0_data      (40'd0),
    .lane1_data      (40'd0),
    .lane2_data      (40'd0),
    .lane3_data      (40'd0),
    .lane0_valid     (1'b0),
    .lane1_valid     (1'b0),
    .lane2_valid     (1'b0),
    .lane3_valid     (1'b0),
    .dmd_data        (dmd_data),
    .dmd_valid       (dmd_valid),
    .dmd_frame_start (1'b0),
    .dmd_symcount    (16'd0),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (44'd0),
    .scan_out        (scan_out)
  );

  // Run settings
  string  test_name = "writes";
  real    core_ns = 1.0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  bit     clocks_go = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s (core cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clocks: lane clocks at four core periods, the register clock at ten
  initial begin
    wait (clocks_go);
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_go);
    #(0.45 * core_ns);
    forever begin
      reg_clk = 1'b1;
      #(core_ns * 5.0);
      reg_clk = 1'b0;
      #(core_ns * 5.0);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      lane_rclk[lane] = 1'b0;
      wait (clocks_go);
      #((0.3 + 0.7 * lane) * core_ns);
      forever begin
        lane_rclk[lane] = 1'b1;
        #(core_ns * 2.0);
        lane_rclk[lane] = 1'b0;
        #(core_ns * 2.0);
      end
    end
  end

  // Register port, with every access made by one process
  localparam int REG_TIMEOUT = 3000;
  bit          access_pending = 0;
  logic [11:0] access_address;
  bit          access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  initial forever begin
    int waited;
    wait (access_pending);
    @(negedge reg_clk);
    reg_addr = access_address;
    reg_we = access_write;
    reg_wdata = access_wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) fail($sformatf("no reg_ack for the access to %03h", access_address));
    end while (reg_ack !== 1'b1);
    access_rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) fail($sformatf("reg_ack stays high after the access to %03h", access_address));
    end while (reg_ack !== 1'b0);
    access_pending = 0;
  end

  task automatic reg_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    wait (!access_pending);
    access_address = address;
    access_write = write;
    access_wdata = wdata;
    access_pending = 1;
    wait (!access_pending);
    rdata = access_rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(address, 1'b1, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(address, 1'b0, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic bring_up();
    clocks_go = 1;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b1;
      #(0.71 * core_ns);
    end
    reg_rst_n = 1'b1;
    #(1.37 * core_ns);
    core_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Core reset of `length` cycles, from the middle of a cycle
  task automatic core_reset(int length);
    #(0.5 * core_ns);
    core_rst_n = 1'b0;
    #(real'(length) * core_ns);
    core_rst_n = 1'b1;
  endtask

  // The lane registers that a write can change, and their reset values
  localparam int WRITABLE = 5;
  localparam logic [7:0] WRITABLE_OFFSET [WRITABLE] = '{MARKER_LO, MARKER_HI, MARKER_SPACING, STEER_SRV, STEER_TGT};

  function automatic logic [31:0] reset_value(logic [7:0] offset);
    return offset == MARKER_SPACING ? 32'(MARKER_SPACING_RESET) : 32'd0;
  endfunction

  task automatic check_lane_resets(string what);
    for (int lane = 0; lane < LANES; lane++)
      foreach (WRITABLE_OFFSET[index])
        reg_expect(lane_reg_addr(lane, WRITABLE_OFFSET[index]), reset_value(WRITABLE_OFFSET[index]),
                   $sformatf("%s: lane %0d", what, lane));
  endtask

  // Writes just before a core reset
  //
  // Each write is the last access before a core reset of 8 to 16 cycles, 2 to 34 cycles after the write's reg_ack
  // falls. Lane register writes are read back first and made again. Afterwards every writable lane register of every
  // lane must read its reset value. The top register writes are at offsets 3 to 6, which are also lane register
  // offsets.
  localparam int WRITES = 9;

  task automatic test_writes();
    logic [11:0] address [WRITES];
    logic [31:0] value [WRITES] = '{32'hA5C3_5A3C, 32'h0000_005A, 32'h0000_0049, 32'h0000_8421, 32'h0000_1248,
                                    32'h0000_00A5, 32'h0000_0052, 32'h0000_3579, 32'h0000_0123};
    int gap, length;
    string what;

    for (int index = 0; index < WRITABLE; index++)
      address[index] = lane_reg_addr(index % LANES, WRITABLE_OFFSET[index]);
    address[5] = ADDR_ERR;
    address[6] = ADDR_FRAME;
    address[7] = ADDR_SYMCOUNT;
    address[8] = ADDR_HO_ARM;

    bring_up();
    check_lane_resets("after the first reset");
    for (int index = 0; index < WRITES; index++) begin
      gap = 2 + 4 * index;
      length = 8 + index;
      what = $sformatf("core reset of %0d cycles %0d cycles after a write of %08h to %03h", length, gap, value[index],
                       address[index]);
      if (index < WRITABLE) begin
        reg_expect(address[index], reset_value(WRITABLE_OFFSET[index]), {what, ": before the write"});
        reg_write(address[index], value[index]);
        reg_expect(address[index], value[index], {what, ": read back"});
      end
      reg_write(address[index], value[index]);
      wait_cycles(gap);
      core_reset(length);
      wait_cycles(8);
      check_lane_resets(what);
    end
    note($sformatf("writes: %0d writes just before a core reset, every lane register at its reset value after it",
                   WRITES));
  endtask

  // Writes that wait through a core reset
  //
  // A lane register write raised 10 to 20 cycles into a core reset of 150 cycles is made once the reset ends, in its
  // own lane only. Each lane takes one writable register in turn.
  task automatic test_waiting();
    logic [31:0] value [LANES] = '{32'h5A3C_A5C3, 32'h0000_0047, 32'h0000_2468, 32'h0000_7531};
    logic [11:0] address;
    logic [31:0] expected;
    logic [7:0]  offset;
    string what;

    bring_up();
    for (int lane = 0; lane < LANES; lane++) begin
      offset = lane == 0 ? MARKER_LO : WRITABLE_OFFSET[lane + 1];
      address = lane_reg_addr(lane, offset);
      what = $sformatf("write of %08h to %03h waiting through a core reset", value[lane], address);
      fork
        begin
          wait_cycles(10);
          reg_write(address, value[lane]);
        end
        begin
          #(0.5 * core_ns);
          core_rst_n = 1'b0;
          wait_cycles(40);
          if (reg_req !== 1'b1) fail({what, ": the write was not raised in the reset"});
          wait_cycles(110);
          if (reg_ack !== 1'b0) fail({what, ": reg_ack rose during the reset"});
          core_rst_n = 1'b1;
        end
      join
      for (int other = 0; other < LANES; other++) begin
        expected = other == lane ? value[lane] : reset_value(offset);
        reg_expect(lane_reg_addr(other, offset), expected, $sformatf("%s: lane %0d", what, other));
      end
    end
    note($sformatf("waiting: %0d lane writes waiting through a core reset, each made in its own lane only", LANES));
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) lane_rst_n[lane] = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_ns));
    note($sformatf("test %s, core period %0.3f ns", test_name, core_ns));

    case (test_name)
      "writes": test_writes();
      "waiting": test_waiting();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdogs, on core cycles and on time in case the clocks stop
  always @(posedge core_clk)
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: the run took more than %0d core cycles", watchdog_cycles));

  initial begin
    #(1.0e6);
    fail("watchdog: the run took more than 1 ms of simulated time");
  end

endmodule
