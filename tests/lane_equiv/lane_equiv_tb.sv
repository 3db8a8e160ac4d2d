// Lane partition of the 1.2 GHz grade against release 1.1's, side by side on one random stimulus
`timescale 1ns/1fs

module lane_equiv_tb;

  // Ports, driven alike into both partitions
  logic        lane_rclk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [39:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_srst_n = 1'b0;
  logic        dsk_go = 1'b0;
  logic [4:0]  dsk_delay = '0;
  logic        dsk_centre = 1'b0;
  logic [31:0] nco_dop_srv = '0;
  logic [31:0] nco_dop_tgt = '0;
  logic        nco_load = 1'b0;
  logic        nco_swap = 1'b0;
  logic        cfg_sel = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  // Outputs of each side, in one vector for the comparison
  typedef struct packed {
    logic [31:0] smp_data;
    logic        smp_valid;
    logic        smp_marker;
    logic        dsk_marker;
    logic        dsk_ready;
    logic [31:0] cfg_rdata;
    logic        cfg_ack;
    logic        st_lock;
    logic        st_err;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t new_out;
  outputs_t old_out;

  hos_lane u_new (
    .lane_rclk   (lane_rclk),
    .lane_rst_n  (lane_rst_n),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .smp_data    (new_out.smp_data),
    .smp_valid   (new_out.smp_valid),
    .smp_marker  (new_out.smp_marker),
    .dsk_marker  (new_out.dsk_marker),
    .dsk_ready   (new_out.dsk_ready),
    .dsk_go      (dsk_go),
    .dsk_delay   (dsk_delay),
    .dsk_centre  (dsk_centre),
    .nco_dop_srv (nco_dop_srv),
    .nco_dop_tgt (nco_dop_tgt),
    .nco_load    (nco_load),
    .nco_swap    (nco_swap),
    .cfg_sel     (cfg_sel),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (new_out.cfg_rdata),
    .cfg_ack     (new_out.cfg_ack),
    .st_lock     (new_out.st_lock),
    .st_err      (new_out.st_err),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (new_out.scan_out)
  );

  hos_lane_r11 u_old (
    .lane_rclk   (lane_rclk),
    .lane_rst_n  (lane_rst_n),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .smp_data    (old_out.smp_data),
    .smp_valid   (old_out.smp_valid),
    .smp_marker  (old_out.smp_marker),
    .dsk_marker  (old_out.dsk_marker),
    .dsk_ready   (old_out.dsk_ready),
    .dsk_go      (dsk_go),
    .dsk_delay   (dsk_delay),
    .dsk_centre  (dsk_centre),
    .nco_dop_srv (nco_dop_srv),
    .nco_dop_tgt (nco_dop_tgt),
    .nco_load    (nco_load),
    .nco_swap    (nco_swap),
    .cfg_sel     (cfg_sel),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (old_out.cfg_rdata),
    .cfg_ack     (old_out.cfg_ack),
    .st_lock     (old_out.st_lock),
    .st_err      (old_out.st_err),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (old_out.scan_out)
  );

  // Run settings
  longint seed = 1;
  longint cycles = 1000000;
  real    core_ns = 0.833;
  real    lane_ns = 3.333;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("lane_ns=%f", lane_ns));
  end

  // Random numbers: one generator for the core side and one for the lane side, so that a change of the lane
  // clock's phase does not move the core stimulus
  longint unsigned core_state;
  longint unsigned lane_state;

  function automatic longint unsigned mix(inout longint unsigned state);
    longint unsigned z;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit core_chance(int per_1024);
    return (mix(core_state) % 1024) < per_1024;
  endfunction

  function automatic int core_pick(int low, int high);
    return low + int'(mix(core_state) % longint'(high - low + 1));
  endfunction

  function automatic bit lane_chance(int per_1024);
    return (mix(lane_state) % 1024) < per_1024;
  endfunction

  function automatic int lane_pick(int low, int high);
    return low + int'(mix(lane_state) % longint'(high - low + 1));
  endfunction

  // Clocks
  //
  // The lane clock starts at a drawn phase and runs at its nominal period, but for stretches of drawn length at
  // 0.9 or 1.1 times that, so that the buffer runs over and under and the reader centres again.
  bit  clocks_go = 0;
  real lane_scale = 1.0;
  int  lane_stretch = 0;

  initial begin
    wait (clocks_go);
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_go);
    #(core_ns * lane_pick(0, 1000) / 1000.0);
    forever begin
      if (lane_stretch == 0) begin
        lane_stretch = lane_pick(50, 400);
        lane_scale = lane_chance(700) ? 1.0 : lane_chance(512) ? 0.9 : 1.1;
      end
      lane_stretch--;
      lane_rclk = 1'b1;
      #(lane_ns * lane_scale / 2.0);
      lane_rclk = 1'b0;
      #(lane_ns * lane_scale / 2.0);
    end
  end

  // Lane stream: the marker every 63 words, random words between them and a few gaps
  localparam logic [39:0] MARKER = 40'h96_5A0F_C3E1;
  localparam int          SPACING = 63;
  longint word_count = 0;

  always @(posedge lane_rclk) begin
    logic [39:0] word;
    if (lane_chance(980)) begin
      word = (word_count % SPACING == 0) ? MARKER : 40'(mix(lane_state));
      if (word_count % SPACING != 0 && word == MARKER) word[0] = ~word[0];
      lane_data <= word;
      lane_valid <= 1'b1;
      word_count++;
    end else begin
      lane_data <= 40'(mix(lane_state));
      lane_valid <= 1'b0;
    end
  end

  // Lane reset, asserted and released at drawn times that need not meet either clock
  longint lane_resets = 0;

  initial begin
    wait (clocks_go);
    #(lane_ns * lane_pick(3, 6) + lane_pick(0, 999) / 1000.0);
    lane_rst_n = 1'b1;
    forever begin
      #(lane_ns * lane_pick(2000, 9000) + lane_pick(0, 999) / 1000.0);
      lane_rst_n = 1'b0;
      lane_resets++;
      #(lane_ns * lane_pick(0, 8) + lane_pick(1, 999) / 1000.0);
      lane_rst_n = 1'b1;
    end
  end

  // Core stimulus, changed at the falling edge
  //
  // Every operand pin changes in every cycle whether or not its qualifier is high, so that the release 1.1 side,
  // which loads its operand registers in every cycle, holds other values than the new side between uses. After
  // each core reset the marker and spacing are written, and later writes to them mostly keep these values.
  localparam logic [7:0] ADDR_MARKER_LO = 8'h02;
  localparam logic [7:0] ADDR_MARKER_HI = 8'h03;
  localparam logic [7:0] ADDR_SPACING   = 8'h04;

  longint cycle = 0;
  int     reset_left = 0;
  int     next_reset = 8000;
  int     program_step = 0;
  longint core_resets = 0;
  longint go_count = 0;
  longint load_count = 0;
  longint swap_count = 0;
  longint centre_count = 0;
  longint write_count = 0;
  longint read_count = 0;

  always @(negedge core_clk) begin
    if (!clocks_go) begin
      // nothing until the clocks run
    end else begin
      cycle++;

      // Core reset, held for a drawn number of cycles at drawn intervals
      if (reset_left > 0) begin
        reset_left--;
      end else if (cycle > 16 && --next_reset <= 0) begin
        reset_left = core_pick(1, 12);
        next_reset = core_pick(3000, 20000);
        core_resets++;
      end
      core_srst_n = (reset_left == 0) && (cycle > 16);
      if (!core_srst_n) program_step = 0;

      // Deskew and NCO pins
      dsk_go      = core_chance(64);
      dsk_delay   = 5'(mix(core_state));
      dsk_centre  = core_chance(8);
      nco_load    = core_chance(64);
      nco_swap    = core_chance(32);
      nco_dop_srv = core_chance(512) ? 32'(mix(core_state)) : 32'(mix(core_state) % 4096);
      nco_dop_tgt = core_chance(512) ? 32'(mix(core_state)) : 32'(mix(core_state) % 4096);
      if (core_srst_n) begin
        go_count += dsk_go;
        load_count += nco_load;
        swap_count += nco_swap;
        centre_count += dsk_centre;
      end

      // Register port
      cfg_wdata = 32'(mix(core_state));
      cfg_addr  = core_chance(960) ? 8'(core_pick(0, 9)) : 8'(mix(core_state));
      cfg_we    = core_chance(400);
      cfg_sel   = core_chance(300);
      if (core_srst_n && program_step < 3 && core_chance(512)) begin
        cfg_sel = 1'b1;
        cfg_we  = 1'b1;
        cfg_addr = program_step == 0 ? ADDR_MARKER_LO : program_step == 1 ? ADDR_MARKER_HI : ADDR_SPACING;
        program_step++;
      end
      if (cfg_sel && cfg_we && !core_chance(64)) begin
        case (cfg_addr)
          ADDR_MARKER_LO: cfg_wdata = MARKER[31:0];
          ADDR_MARKER_HI: cfg_wdata = {24'(mix(core_state)), MARKER[39:32]};
          ADDR_SPACING:   cfg_wdata = {16'(mix(core_state)), 16'(SPACING)};
          default: ;
        endcase
      end
      if (core_srst_n && cfg_sel) begin
        write_count += cfg_we;
        read_count += !cfg_we;
      end
    end
  end

  // Comparison at the falling edge, where the outputs of the rising edge have settled. It starts at the second
  // edge of the first core reset, from which every output flop of both sides has been reset.
  longint compared = 0;
  longint errors = 0;
  longint reset_edges = 0;
  longint valid_cycles = 0;
  longint ready_cycles = 0;
  longint lock_cycles = 0;
  longint error_cycles = 0;
  longint marker_pulses = 0;
  longint read_values = 0;

  function automatic string differences(outputs_t a, outputs_t b);
    string text = "";
    if (a.smp_data !== b.smp_data) text = {text, $sformatf(" smp_data %h/%h", a.smp_data, b.smp_data)};
    if (a.smp_valid !== b.smp_valid) text = {text, $sformatf(" smp_valid %b/%b", a.smp_valid, b.smp_valid)};
    if (a.smp_marker !== b.smp_marker) text = {text, $sformatf(" smp_marker %b/%b", a.smp_marker, b.smp_marker)};
    if (a.dsk_marker !== b.dsk_marker) text = {text, $sformatf(" dsk_marker %b/%b", a.dsk_marker, b.dsk_marker)};
    if (a.dsk_ready !== b.dsk_ready) text = {text, $sformatf(" dsk_ready %b/%b", a.dsk_ready, b.dsk_ready)};
    if (a.cfg_rdata !== b.cfg_rdata) text = {text, $sformatf(" cfg_rdata %h/%h", a.cfg_rdata, b.cfg_rdata)};
    if (a.cfg_ack !== b.cfg_ack) text = {text, $sformatf(" cfg_ack %b/%b", a.cfg_ack, b.cfg_ack)};
    if (a.st_lock !== b.st_lock) text = {text, $sformatf(" st_lock %b/%b", a.st_lock, b.st_lock)};
    if (a.st_err !== b.st_err) text = {text, $sformatf(" st_err %b/%b", a.st_err, b.st_err)};
    if (a.scan_out !== b.scan_out) text = {text, $sformatf(" scan_out %h/%h", a.scan_out, b.scan_out)};
    return text;
  endfunction

  always @(posedge core_clk) begin
    if (!core_srst_n && reset_edges < 2) reset_edges++;
  end

  always @(negedge core_clk) begin
    if (reset_edges >= 2) begin
      compared++;
      if (new_out !== old_out) begin
        errors++;
        if (errors <= 10)
          $display("LANE EQUIV ERROR cycle %0d (%0.3f ns): new/release 1.1:%s", cycle, $realtime,
                   differences(new_out, old_out));
      end
      valid_cycles += (old_out.smp_valid === 1'b1);
      ready_cycles += (old_out.dsk_ready === 1'b1);
      lock_cycles += (old_out.st_lock === 1'b1);
      error_cycles += (old_out.st_err === 1'b1);
      marker_pulses += (old_out.dsk_marker === 1'b1);
      read_values += (old_out.cfg_ack === 1'b1 && old_out.cfg_rdata !== '0);
    end
  end

  // Every kind of traffic has to have been seen, or the run proves little
  function automatic string missing_traffic();
    string text = "";
    if (core_resets < 2) text = {text, " core resets"};
    if (lane_resets < 1) text = {text, " lane resets"};
    if (go_count < 10) text = {text, " dsk_go"};
    if (load_count < 10) text = {text, " nco_load"};
    if (swap_count < 10) text = {text, " nco_swap"};
    if (write_count < 10 || read_count < 10) text = {text, " register port"};
    if (valid_cycles < 1000) text = {text, " valid samples"};
    if (ready_cycles < 1000) text = {text, " dsk_ready"};
    if (lock_cycles < 1000) text = {text, " st_lock"};
    if (marker_pulses < 10) text = {text, " dsk_marker"};
    if (error_cycles < 1) text = {text, " st_err"};
    if (read_values < 10) text = {text, " register reads"};
    return text;
  endfunction

  initial begin
    string missing;
    core_state = 64'(seed) * 64'd2 + 64'd1;
    lane_state = 64'(seed) * 64'd2 + 64'd2;
    clocks_go = 1;
    wait (cycle >= cycles);
    missing = missing_traffic();
    $display("lane equiv: seed %0d, %0d cycles compared, %0d differing, core resets %0d, lane resets %0d",
             seed, compared, errors, core_resets, lane_resets);
    $display("lane equiv: dsk_go %0d, nco_load %0d, nco_swap %0d, dsk_centre %0d, writes %0d, reads %0d",
             go_count, load_count, swap_count, centre_count, write_count, read_count);
    $display("lane equiv: cycles with smp_valid %0d, dsk_ready %0d, st_lock %0d, st_err %0d", valid_cycles,
             ready_cycles, lock_cycles, error_cycles);
    $display("lane equiv: dsk_marker pulses %0d, register reads not 0 %0d", marker_pulses, read_values);
    if (errors != 0) begin
      $display("LANE EQUIV FAIL");
      $error("%0d cycles differ", errors);
    end else if (missing != "") begin
      $display("LANE EQUIV FAIL: no traffic of:%s", missing);
      $error("stimulus too thin");
    end else begin
      $display("LANE EQUIV PASS");
    end
    $finish;
  end

endmodule
