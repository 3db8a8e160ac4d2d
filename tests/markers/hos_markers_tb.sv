// Marker count of hos_top's lanes through a centring that lands on the marker word
`timescale 1ns/1ps

module hos_markers_tb;
  import hos_model_pkg::*;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_rclk [LANES];
  logic        lane_rst_n [LANES];
  logic [39:0] lane_data [LANES];
  logic        lane_valid [LANES];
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
  string  test_name = "centring";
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

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Clocks
  //
  // A lane clock keeps four core periods. shift_left_ps moves its phase once, by shift_rate_ps at each edge.
  int  lane_nominal_ps = 4000;
  real lane_start_ns [LANES];
  int  shift_left_ps [LANES];
  int  shift_rate_ps [LANES];

  function automatic int lane_period_ps(int lane);
    int step = shift_left_ps[lane];
    if (step > shift_rate_ps[lane]) step = shift_rate_ps[lane];
    if (step < -shift_rate_ps[lane]) step = -shift_rate_ps[lane];
    shift_left_ps[lane] -= step;
    return lane_nominal_ps + step;
  endfunction

  initial begin
    wait (clocks_go);
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock runs at ten core periods. Its falling edge, at which the bench presents a request, can be
  // moved later to reg_fall_ns by one longer low phase, to place a register write to the core cycle.
  real reg_fall_ns = 0.0;

  initial begin
    real low_ns;
    wait (clocks_go);
    #(0.45 * core_ns);
    forever begin
      reg_clk = 1'b1;
      #(core_ns * 5.0);
      reg_clk = 1'b0;
      low_ns = core_ns * 5.0;
      if (reg_fall_ns > $realtime + core_ns * 10.0 && reg_fall_ns <= $realtime + core_ns * 20.0)
        low_ns = reg_fall_ns - $realtime - core_ns * 5.0;
      #(low_ns);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      int period;
      lane_rclk[lane] = 1'b0;
      wait (clocks_go);
      #(lane_start_ns[lane]);
      forever begin
        period = lane_period_ps(lane);
        lane_rclk[lane] = 1'b1;
        #((period / 2) / 1000.0);
        lane_rclk[lane] = 1'b0;
        #((period - period / 2) / 1000.0);
      end
    end
  end

  // Lane streams
  //
  // Every lane sends word g of one stream, with a marker wherever g is a multiple of the spacing. Markers from
  // drop_from to drop_to are sent as data words.
  localparam longint G_BASE = 100000;

  int          spacing = 63;
  logic [39:0] marker [LANES];
  longint      lane_g [LANES];
  longint      drop_from = 0;
  longint      drop_to = -1;

  function automatic logic [39:0] lane_word(int lane, longint g);
    logic [39:0] word;
    if (g % longint'(spacing) == 0 && (g < drop_from || g > drop_to)) return marker[lane];
    word = 40'(mix64(64'(g) ^ (64'(lane) << 48)));
    if (word == marker[lane]) word[0] = ~word[0];
    return word;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_phy
    always @(posedge lane_rclk[lane]) begin
      lane_data[lane] <= lane_word(lane, lane_g[lane]);
      lane_valid[lane] <= 1'b1;
      lane_g[lane] = lane_g[lane] + 1;
    end
  end

  // Register port, with every access made by one process
  localparam int REG_TIMEOUT = 3000;
  bit          access_pending = 0;
  real         access_start_ns;
  logic [11:0] access_address;
  bit          access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  initial forever begin
    int waited;
    wait (access_pending);
    @(negedge reg_clk);
    access_start_ns = $realtime;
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

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Until every lane has sent word g
  task automatic wait_sent(longint g);
    bit done;
    do begin
      @(posedge core_clk);
      done = 1;
      for (int lane = 0; lane < LANES; lane++) if (lane_g[lane] <= g) done = 0;
    end while (!done);
  endtask

  function automatic bit any_sent(longint g);
    for (int lane = 0; lane < LANES; lane++) if (lane_g[lane] > g) return 1;
    return 0;
  endfunction

  function automatic longint marker_cycles();
    return SLOTS * longint'(spacing);
  endfunction

  task automatic wait_locked(int timeout, string what);
    logic [31:0] status;
    longint start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > timeout)
        fail($sformatf("%s: lanes not locked again after %0d cycles (STATUS %08h)", what, timeout, status));
    end while (status[STATUS_LOCKED_LSB +: 4] != 4'hF);
  endtask

  task automatic wait_aligned(int timeout, string what);
    logic [31:0] status;
    longint start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > timeout)
        fail($sformatf("%s: lanes not locked and aligned after %0d cycles (STATUS %08h)", what, timeout, status));
    end while (status[STATUS_ALIGNED_LSB +: 4] != 4'hF || status[STATUS_LOCKED_LSB +: 4] != 4'hF);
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
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg_addr(lane, MARKER_LO), marker[lane][31:0]);
      reg_write(lane_reg_addr(lane, MARKER_HI), 32'(marker[lane][39:32]));
      reg_write(lane_reg_addr(lane, MARKER_SPACING), 32'(spacing));
    end
    reg_write(ADDR_CTRL, 32'hF);
    wait_aligned(20000, "bring-up");
  endtask

  // One round
  //
  // Lane 3 leaves the enabled set and every lane is moved two words earlier, so that the centring at its rejoin
  // steps every read pointer forward by two. The rejoin is presented at the register port `aim` core cycles after
  // lane 0 sent the word 16 before marker g_m. Marker g_m is sent and the next four are not. Whether the centring
  // skipped the marker word or not, it leaves the miss count at 0, so every lane must stay locked through three
  // missing markers and unlock at the fourth.
  localparam int SHIFT_PS = 8000;
  localparam int AIM_LEAD_WORDS = 16;

  // A word is read at most BUFFER_OVERFLOW - 1 word slots after it reaches the core side. The margin covers the
  // capture, the pointer synchronizer and the lock machine's two slots.
  localparam int READ_CYCLES = SLOTS * BUFFER_OVERFLOW + 40;

  task automatic round(int index, int aim);
    logic [31:0] status;
    longint g_m, start;
    real rejoin_ns;
    string what = $sformatf("round %0d (aim %0d)", index, aim);

    reg_write(ADDR_CTRL, 32'h7);
    for (int lane = 0; lane < LANES; lane++) begin
      shift_rate_ps[lane] = int'(2000 * core_ns);
      shift_left_ps[lane] = -int'(SHIFT_PS * core_ns);
    end
    while (shift_left_ps[0] != 0 || shift_left_ps[1] != 0 || shift_left_ps[2] != 0 || shift_left_ps[3] != 0)
      wait_cycles(4);
    wait_cycles(40);

    g_m = (lane_g[0] + AIM_LEAD_WORDS + 4 + spacing - 1) / spacing * spacing;
    drop_from = g_m + 1;
    drop_to = g_m + 4 * spacing;
    while (!any_sent(g_m - AIM_LEAD_WORDS)) @(posedge core_clk);
    rejoin_ns = $realtime + (aim - 0.05) * core_ns;
    reg_fall_ns = rejoin_ns;
    while ($realtime < rejoin_ns - core_ns * 5.0) @(posedge core_clk);
    reg_write(ADDR_CTRL, 32'hF);
    if (access_start_ns < rejoin_ns - 0.001 || access_start_ns > rejoin_ns + 0.001)
      fail($sformatf("%s: the rejoin was presented at %0.3f ns, not at %0.3f ns", what, access_start_ns, rejoin_ns));
    if (any_sent(g_m + spacing)) fail($sformatf("%s: the rejoin came after the first missing marker", what));

    // Three missing markers
    wait_sent(g_m + 3 * spacing);
    wait_cycles(READ_CYCLES);
    start = cycle;
    reg_read(ADDR_STATUS, status);
    if (any_sent(g_m + 4 * spacing))
      fail($sformatf("%s: the STATUS read from cycle %0d ended after the fourth missing marker", what, start));
    if (status[STATUS_LOCKED_LSB +: 4] != 4'hF)
      fail($sformatf("%s: STATUS %08h, lanes %b unlocked by the third missing marker after the centring", what,
                     status, ~status[STATUS_LOCKED_LSB +: 4]));

    // Fourth
    wait_sent(g_m + 4 * spacing);
    wait_cycles(READ_CYCLES);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_LOCKED_LSB +: 4] != 4'h0)
      fail($sformatf("%s: STATUS %08h, lanes %b still locked after the fourth missing marker", what, status,
                     status[STATUS_LOCKED_LSB +: 4]));

    wait_locked(8 * marker_cycles(), what);
    note($sformatf("%s: marker %0d, every lane unlocked at its fourth missing marker and locked again", what, g_m));
  endtask

  // Every lane starts at the same word and phase, so all four read a marker in the same word slot. The aims move the
  // rejoin two core cycles a round, across five word slots around that read, so that in some rounds the centring
  // comes between the read of the word before the marker and the marker itself. On the current RTL these are the
  // rounds at aims 96 and 98.
  localparam int AIMS = 10;
  localparam int AIM_FIRST = 88;
  localparam int AIM_STEP = 2;

  task automatic test_centring();
    for (int lane = 0; lane < LANES; lane++) lane_start_ns[lane] = 1.3 * core_ns;
    bring_up();
    for (int index = 0; index < AIMS; index++) round(index, AIM_FIRST + AIM_STEP * index);
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b0;
      lane_data[lane] = 40'd0;
      lane_valid[lane] = 1'b0;
      shift_left_ps[lane] = 0;
      shift_rate_ps[lane] = 4;
      lane_g[lane] = G_BASE;
      marker[lane] = 40'hB4_1E96_C35A ^ (40'(lane) * 40'h11_0000_0011);
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_ns));
    lane_nominal_ps = 4 * int'(core_ns * 1000.0);
    note($sformatf("test %s, core period %0.3f ns", test_name, core_ns));

    case (test_name)
      "centring": test_centring();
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
