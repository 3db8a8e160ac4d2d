// Second testbench of hos_top: lock status, tracker windows and loops, handover restart, deskew rounds
`timescale 1ns/1ps

module hos_top_checks_tb;
  import hos_model_pkg::*;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        lane_rclk [LANES];
  logic        lane_rst_n [LANES];
  logic [39:0] lane_data [LANES];
  logic        lane_valid [LANES];
  logic [31:0] dmd_data;
  logic        dmd_valid;
  logic        dmd_frame_start = 1'b0;
  logic [15:0] dmd_symcount = 16'd0;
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
    .scan_en         (1'b0),
    .scan_in         (44'd0),
    .scan_out        (scan_out)
  );

  string  test_name = "trackers";
  real    core_ns = 1.0;
  longint cycle = 0;
  bit     clocks_go = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s (core cycle %0d)", test_name, message, cycle);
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
  // A lane's phase can be moved by lane_shift_ps, at most 2 ns per lane clock period. That moves its words and
  // markers against the core and register clocks and leaves its buffer off centre until the next centring.
  real lane_phase_ns [LANES] = '{0.35, 1.60, 2.45, 3.20};
  int  lane_shift_ps [LANES] = '{0, 0, 0, 0};
  int  start_parity = 0;

  initial begin
    wait (clocks_go);
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_go);
    #(0.3 * core_ns);
    forever #(core_ns * 5.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      real period;
      int step;
      lane_rclk[lane] = 1'b0;
      wait (clocks_go);
      #(lane_phase_ns[lane] * core_ns);
      forever begin
        step = lane_shift_ps[lane];
        if (step > 2000) step = 2000;
        if (step < -2000) step = -2000;
        lane_shift_ps[lane] -= step;
        period = 4.0 * core_ns + real'(step) / 1000.0 * core_ns;
        lane_rclk[lane] = 1'b1;
        #(2.0 * core_ns);
        lane_rclk[lane] = 1'b0;
        #(period - 2.0 * core_ns);
      end
    end
  end

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge core_clk)
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));

  // Lane streams
  //
  // Every lane sends the same numbered stream g, a lane with a smaller g being that many words late. The beam
  // repeats every 512 words (1,024 samples, one refresh), so every refresh of a tracker holds the same samples
  // as long as its window and the Doppler words stay put. Each 256-sample quarter carries the pilot at samples
  // 2 to 129, and noise of period 1,024 lies on top, so history read from the wrong quarter gives other lags.
  localparam int     SPACING = 64;
  localparam int     PERIOD_SAMPLES = 1024;
  localparam int     PILOT_AT = 2;
  localparam int     PILOT_AMPLITUDE = 160;
  localparam int     NOISE_RANGE = 48;
  localparam longint G_BASE = 64'd1 << 20;

  logic [39:0] marker [LANES];
  longint      lane_g [LANES];
  bit          lane_on [LANES];

  function automatic iq_t lane_sample(int lane, longint n);
    int position = int'(n % PERIOD_SAMPLES);
    int quarter = position % 256;
    logic [63:0] noise = mix64(64'(position) ^ (64'(lane) << 40));
    iq_t sample = iq(int'(noise[15:0] % NOISE_RANGE) - NOISE_RANGE / 2,
                     int'(noise[31:16] % NOISE_RANGE) - NOISE_RANGE / 2);
    iq_t chip;
    if (quarter >= PILOT_AT && quarter < PILOT_AT + PILOT_CHIPS) begin
      chip = pilot_chip(quarter - PILOT_AT);
      sample.i += PILOT_AMPLITUDE * chip.i;
      sample.q += PILOT_AMPLITUDE * chip.q;
    end
    return sample;
  endfunction

  function automatic logic [39:0] lane_word(int lane, longint g);
    logic [39:0] word;
    if (g % SPACING == 0) return marker[lane];
    word = make_word(lane_sample(lane, 2 * g), lane_sample(lane, 2 * g + 1));
    if (word == marker[lane]) word[0] = ~word[0];
    return word;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_phy
    always @(posedge lane_rclk[lane]) begin
      lane_data[lane] <= lane_on[lane] ? lane_word(lane, lane_g[lane]) : 40'd0;
      lane_valid[lane] <= lane_on[lane];
      lane_g[lane] = lane_g[lane] + 1;
    end
  end

  function automatic longint lane_g_min();
    longint low = lane_g[0];
    for (int lane = 1; lane < LANES; lane++) if (lane_g[lane] < low) low = lane_g[lane];
    return low;
  endfunction

  function automatic longint lane_g_max();
    longint high = lane_g[0];
    for (int lane = 1; lane < LANES; lane++) if (lane_g[lane] > high) high = lane_g[lane];
    return high;
  endfunction

  // Expected beams
  //
  // The serving banks start with a steering phase per lane and the target banks with 0, so the target sum
  // carries the pilot coherently. A handover exchanges the two sets.
  logic [15:0] steer_srv [LANES] = '{16'h2A31, 16'hC70E, 16'h5B94, 16'h9162};
  logic [15:0] steer_tgt [LANES] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000};

  function automatic logic [31:0] expected_beam(longint g, int half, logic [3:0] mask, bit target);
    iq_t y [LANES];
    logic [39:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word = lane_word(lane, g);
      y[lane] = derotate(word_sample(word, half), word == marker[lane],
                         nco_phasor(nco_phase(target ? steer_tgt[lane] : steer_srv[lane], 32'd0)));
    end
    return core_word(combine_lanes(y, mask));
  endfunction

  // One refresh worth of cut beam samples, sample p of the period at stream position p
  function automatic void beam_period(input bit target, output iq_t samples[$]);
    samples = {};
    for (int n = 0; n < PERIOD_SAMPLES; n++)
      samples.push_back(trk_cut(core_sample(expected_beam(G_BASE + longint'(n / 2), n % 2, 4'hF, target))));
  endfunction

  // Output checker
  //
  // After every gap in dmd_valid the checker finds the stream position that explains six samples in a row with
  // the expected lane set, then compares every sample. Where drop_ok is set a sample that fits the sum without
  // lane 3 moves the checker to lanes 0 to 2.
  localparam int SEARCH_LENGTH = 6;

  bit          chk_on = 0;
  bit          chk_locked = 0;
  bit          drop_ok = 0;
  logic [3:0]  chk_mask = 4'hF;
  logic [3:0]  join_mask = 4'hF;
  longint      chk_g;
  int          chk_half;
  longint      last_valid = -10;
  longint      chk_samples = 0;
  logic [31:0] search_data [SEARCH_LENGTH];
  int          search_count = 0;

  function automatic void step_position(inout longint g, inout int half);
    if (half == 0) half = 1;
    else begin
      half = 0;
      g++;
    end
  endfunction

  function automatic void chk_search();
    longint g;
    int half;
    bit ok;
    for (longint start = lane_g_max(); start >= lane_g_min() - 80; start--)
      for (int start_half = 0; start_half < 2; start_half++) begin
        g = start;
        half = start_half;
        ok = 1;
        for (int index = 0; index < SEARCH_LENGTH && ok; index++) begin
          ok = expected_beam(g, half, join_mask, 0) == search_data[index];
          step_position(g, half);
        end
        if (ok) begin
          chk_g = g;
          chk_half = half;
          chk_mask = join_mask;
          chk_locked = 1;
          chk_samples += SEARCH_LENGTH;
          return;
        end
      end
    fail($sformatf("no stream position explains the serving output with lanes %b (first sample %08h)", join_mask,
                   search_data[0]));
  endfunction

  function automatic void chk_sample(logic [31:0] data);
    logic [31:0] expected = expected_beam(chk_g, chk_half, chk_mask, 0);
    if (data != expected) begin
      if (drop_ok && chk_mask == 4'hF && expected_beam(chk_g, chk_half, 4'h7, 0) == data) chk_mask = 4'h7;
      else fail($sformatf("serving sample %08h differs from the model %08h at g %0d.%0d (lanes %b)", data,
                          expected, chk_g, chk_half, chk_mask));
    end
    chk_samples++;
    step_position(chk_g, chk_half);
  endfunction

  always @(negedge core_clk) begin
    if (chk_on && core_rst_n) begin
      if (dmd_valid === 1'b1) begin
        if (!chk_locked) begin
          if (search_count > 0 && cycle - last_valid != 2) search_count = 0;
          search_data[search_count] = dmd_data;
          search_count++;
          if (search_count == SEARCH_LENGTH) begin
            search_count = 0;
            chk_search();
          end
        end else chk_sample(dmd_data);
        last_valid = cycle;
      end else if (dmd_valid !== 1'b0) fail("dmd_valid is unknown");
      else if (chk_locked && cycle - last_valid == 2) begin
        chk_locked = 0;
        search_count = 0;
      end
    end
  end

  task automatic chk_start(logic [3:0] mask);
    join_mask = mask;
    chk_locked = 0;
    search_count = 0;
    chk_on = 1;
  endtask

  // Register port, four-phase handshake on reg_clk
  localparam int REG_TIMEOUT = 2000;

  task automatic reg_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) fail($sformatf("no reg_ack for the access to %03h", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > REG_TIMEOUT) fail($sformatf("reg_ack stays high after the access to %03h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(address, 1'b1, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(address, 1'b0, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Bring-up
  task automatic start_lanes(int skew [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      marker[lane] = 40'(mix64(64'hC0DE_0000 + 64'(lane)));
      lane_g[lane] = G_BASE - longint'(skew[lane]);
      lane_rst_n[lane] = 1'b0;
      lane_on[lane] = 1;
    end
    clocks_go = 1;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b1;
      #(0.71 * core_ns);
    end
    reg_rst_n = 1'b1;
    #(1.37 * core_ns);
    core_rst_n = 1'b1;
    start_parity = int'(cycle % 2);
    wait_cycles(8);
    configure_lanes();
  endtask

  task automatic configure_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg_addr(lane, MARKER_LO), marker[lane][31:0]);
      reg_write(lane_reg_addr(lane, MARKER_HI), 32'(marker[lane][39:32]));
      reg_write(lane_reg_addr(lane, MARKER_SPACING), 32'(SPACING));
      reg_write(lane_reg_addr(lane, STEER_SRV), 32'(steer_srv[lane]));
      reg_write(lane_reg_addr(lane, STEER_TGT), 32'(steer_tgt[lane]));
    end
  endtask

  task automatic wait_aligned(logic [3:0] lanes, int timeout, string what);
    logic [31:0] status;
    longint start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > timeout)
        fail($sformatf("%s: STATUS %08h, lanes %b not aligned after %0d cycles", what, status, lanes, timeout));
    end while (status[STATUS_ALIGNED_LSB +: 4] != lanes);
  endtask

  // Lock bits, in STATUS and in each lane's own LANE_STATUS
  task automatic check_locks(logic [3:0] lanes, string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_LOCKED_LSB +: 4] != lanes)
      fail($sformatf("%s: STATUS %08h shows locked lanes %b, expected %b", what, status,
                     status[STATUS_LOCKED_LSB +: 4], lanes));
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(lane_reg_addr(lane, LANE_STATUS), status);
      if (status[LANE_STATUS_LOCKED_BIT] != lanes[lane])
        fail($sformatf("%s: lane %0d LANE_STATUS %08h, locked should be %0d", what, lane, status, lanes[lane]));
    end
  endtask

  // Refresh edges, seen as a change of the refresh count in TRK_PEAK
  task automatic wait_refresh_edge(input bit target, output int count);
    logic [31:0] peak;
    int first;
    longint start = cycle;
    reg_read(trk_reg_addr(target, TRK_PEAK), peak);
    first = int'(peak[31:16]);
    do begin
      reg_read(trk_reg_addr(target, TRK_PEAK), peak);
      if (cycle - start > 5000) fail("the refresh count does not advance");
    end while (int'(peak[31:16]) == first);
    count = int'(peak[31:16]);
  endtask

  task automatic wait_refresh_edges(input bit target, input int edges);
    int count;
    repeat (edges) wait_refresh_edge(target, count);
  endtask

  task automatic read_lag(input bit target, input int lag, output iq_t value);
    logic [31:0] lag_i, lag_q;
    reg_read(trk_lag_addr(target, lag), lag_i);
    reg_read(trk_reg_addr(target, TRK_LAG_Q), lag_q);
    value = iq(int'(lag_i), int'(lag_q));
  endtask

  function automatic logic [15:0] delay_for_window(int window);
    return 16'((window + 64) * 64);
  endfunction

  // Lags at one refresh alignment, offset samples into the period
  function automatic iq_t model_lag(iq_t period_samples[$], int offset, int window, int lag);
    iq_t samples[$];
    for (int n = 0; n < window + lag + PILOT_CHIPS; n++)
      samples.push_back(period_samples[(offset + n) % PERIOD_SAMPLES]);
    return trk_lag(samples, window, lag);
  endfunction

  // Searches the refresh alignment at which every lag of the list matches; returns -1 if none does
  function automatic int lag_alignment(iq_t period_samples[$], int window, iq_t lags[LAGS], int first, int last);
    bit ok;
    for (int offset = 0; offset < PERIOD_SAMPLES; offset++) begin
      ok = 1;
      for (int lag = first; lag <= last && ok; lag++)
        ok = iq_equal(model_lag(period_samples, offset, window, lag), lags[lag]);
      if (ok) return offset;
    end
    return -1;
  endfunction

  // All 128 lags of a tracker bit-exact at window W, returns the alignment found
  task automatic check_all_lags(input bit target, input int window, output int offset, input string what);
    iq_t lags [LAGS];
    iq_t period_samples [$];
    int peak;
    longint early, late;
    for (int lag = 0; lag < LAGS; lag++) read_lag(target, lag, lags[lag]);
    beam_period(target, period_samples);
    offset = lag_alignment(period_samples, window, lags, 0, LAGS - 1);
    if (offset < 0)
      fail($sformatf("%s: no refresh alignment explains all %0d lags at window %0d (lag 0 reads %s)", what, LAGS,
                     window, iq_string(lags[0])));
    trk_peak(lags, peak, early, late);
    note($sformatf("%s: all %0d lags match at window %0d, refresh %0d samples into the period, peak %0d", what,
                   LAGS, window, offset, peak));
    reg_expect(trk_reg_addr(target, TRK_PEAK), 32'(peak), 32'h7F, {what, ", TRK_PEAK"});
    reg_expect(trk_reg_addr(target, TRK_PROMPT_I), 32'(lags[PROMPT_LAG].i), '1, {what, ", TRK_PROMPT_I"});
    reg_expect(trk_reg_addr(target, TRK_PROMPT_Q), 32'(lags[PROMPT_LAG].q), '1, {what, ", TRK_PROMPT_Q"});
  endtask

  function automatic logic [31:0] gain_word(int kd, int kf);
    return (32'(kf) << TRK_GAIN_KF_LSB) | 32'(kd);
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // trackers

  // One delay loop step of the target tracker. With the loops off, the window is set and the engine's peak and
  // the neighbouring lags are read from the bank it last ran on; the loops are then on for exactly one run,
  // which starts a few hundred cycles after the refresh count moves.
  task automatic delay_step(input int d_int, input int fraction, input int kd, input int kf);
    logic [15:0] delay = 16'(d_int * 64 + fraction);
    logic [31:0] value, count_before, count_after;
    iq_t neighbour [3];
    int peak;
    longint early, late;
    logic [15:0] expected;
    string what = $sformatf("delay step D = %04h, KD = %0d", delay, kd);

    reg_write(trk_reg_addr(1, TRK_GAIN), gain_word(kd, kf));
    reg_write(trk_reg_addr(1, TRK_DELAY), 32'(delay));
    reg_write(trk_reg_addr(1, TRK_DOP), 32'd0);
    wait_refresh_edges(1, 3);
    wait_cycles(600);

    reg_read(trk_reg_addr(1, TRK_PEAK), count_before);
    peak = int'(count_before[6:0]);
    for (int index = 0; index < 3; index++) begin
      neighbour[index] = iq(0, 0);
      if (peak + index - 1 >= 0 && peak + index - 1 < LAGS) read_lag(1, peak + index - 1, neighbour[index]);
    end
    reg_read(trk_reg_addr(1, TRK_PEAK), count_after);
    if (count_after != count_before) fail($sformatf("%s: the lag bank moved while its peak was read", what));
    early = trk_magnitude(neighbour[0]);
    late = trk_magnitude(neighbour[2]);
    if (trk_magnitude(neighbour[1]) < early || trk_magnitude(neighbour[1]) < late)
      fail($sformatf("%s: TRK_PEAK %0d is not the largest of its neighbours", what, peak));
    expected = trk_delay_update(delay, trk_window(delay), peak, early, late, kd, NCORR_MIN);

    reg_write(trk_reg_addr(1, TRK_CTRL), 32'd1);
    wait_refresh_edges(1, 1);
    wait_cycles(500);
    reg_write(trk_reg_addr(1, TRK_CTRL), 32'd0);
    reg_expect(trk_reg_addr(1, TRK_PEAK), 32'(peak), 32'h7F, {what, ", peak of the loop run"});
    reg_expect(trk_reg_addr(1, TRK_DELAY), 32'(expected), 32'hFFFF,
               $sformatf("%s, peak %0d, early %0d, late %0d", what, peak, early, late));
    // The first prompt after the TRK_DOP write only becomes the previous one
    reg_expect(trk_reg_addr(1, TRK_DOP), 32'd0, '1, {what, ", TRK_DOP"});
    note($sformatf("%s: peak %0d, D moves to %04h", what, peak, expected));
  endtask

  // Doppler step. The first loop run only records the prompt at window W1, the second sees the same lags, so
  // x = 0, and the third takes the prompt at W2 against it. KD = 15 keeps the window where it was written.
  task automatic doppler_step(input int window_first, input int window_second, input int kf);
    logic [31:0] value;
    iq_t previous, current;
    logic [31:0] expected;
    string what = $sformatf("Doppler step KF = %0d", kf);

    reg_write(trk_reg_addr(1, TRK_GAIN), gain_word(15, kf));
    reg_write(trk_reg_addr(1, TRK_DELAY), 32'(delay_for_window(window_first)));
    reg_write(trk_reg_addr(1, TRK_DOP), 32'd0);
    wait_refresh_edges(1, 3);
    wait_cycles(600);
    reg_read(trk_reg_addr(1, TRK_PROMPT_I), value);
    previous.i = int'(value);
    reg_read(trk_reg_addr(1, TRK_PROMPT_Q), value);
    previous.q = int'(value);

    reg_write(trk_reg_addr(1, TRK_CTRL), 32'd1);
    wait_refresh_edges(1, 1);
    wait_cycles(500);
    reg_write(trk_reg_addr(1, TRK_DELAY), 32'(delay_for_window(window_second)));
    wait_refresh_edges(1, 2);
    wait_cycles(500);
    reg_write(trk_reg_addr(1, TRK_CTRL), 32'd0);
    reg_read(trk_reg_addr(1, TRK_PROMPT_I), value);
    current.i = int'(value);
    reg_read(trk_reg_addr(1, TRK_PROMPT_Q), value);
    current.q = int'(value);
    if (iq_equal(current, previous)) fail($sformatf("%s: both windows give prompt %s", what, iq_string(current)));
    expected = trk_doppler_update(32'd0, current, previous, kf);
    reg_expect(trk_reg_addr(1, TRK_DOP), expected, '1,
               $sformatf("%s, prompts %s then %s", what, iq_string(previous), iq_string(current)));
    note($sformatf("%s: dop moves to %08h", what, expected));
  endtask

  task automatic test_trackers();
    int skew [LANES] = '{2, 0, 5, 3};
    iq_t first_lags [LAGS];
    iq_t period_samples [$];
    iq_t expected;
    int offset, first_lag;
    logic [31:0] frame;
    longint transfer;
    int window_srv = 700;
    int window_tgt = trk_window_max(NCORR_MIN);

    start_lanes(skew);
    reg_write(ADDR_CTRL, 32'hF);
    wait_aligned(4'hF, 30000, "bring-up");
    chk_start(4'hF);
    check_locks(4'hF, "bring-up");
    reg_write(ADDR_ERR, 32'h3);

    // Each lane's lock bit follows its own lane
    for (int lane = 0; lane < LANES; lane++) begin
      chk_on = 0;
      lane_rst_n[lane] = 1'b0;
      wait_cycles(40);
      check_locks(4'hF & ~(4'd1 << lane), $sformatf("lane %0d in reset", lane));
      lane_rst_n[lane] = 1'b1;
      wait_aligned(4'hF, 30000, $sformatf("lane %0d back from reset", lane));
      check_locks(4'hF, $sformatf("lane %0d back from reset", lane));
      chk_start(4'hF);
    end

    // Delay loop of the target tracker, with D_int bit 4 clear and set, and shifts with bit 2 clear and set
    delay_step(100, 13, 1, 31);
    delay_step(150, 40, 2, 31);
    delay_step(300, 0, 3, 31);
    delay_step(600, 5, 4, 31);
    delay_step(450, 21, 5, 31);
    delay_step(760, 60, 6, 31);
    delay_step(200, 0, 0, 31);

    // Windows past 256 samples, the target at its upper end
    reg_write(trk_reg_addr(0, TRK_DELAY), 32'(delay_for_window(window_srv)));
    reg_write(trk_reg_addr(1, TRK_DELAY), 32'(delay_for_window(window_tgt)));
    reg_write(trk_reg_addr(1, TRK_DOP), 32'd0);
    wait_refresh_edges(0, 3);
    check_all_lags(1, window_tgt, offset, "target lags");
    check_all_lags(0, window_srv, offset, "serving lags");

    // Handover: the serving tracker restarts its refresh in the cycle after the transfer, so the first refresh
    // after it is correlated in the next one and its lags are read back in the refresh after that
    chk_on = 0;
    reg_read(ADDR_FRAME, frame);
    reg_write(ADDR_HO_ARM, frame + 1);
    wait_cycles(50);
    @(negedge core_clk);
    dmd_frame_start = 1'b1;
    @(negedge core_clk);
    dmd_frame_start = 1'b0;
    transfer = cycle + 2;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] held = steer_srv[lane];
      steer_srv[lane] = steer_tgt[lane];
      steer_tgt[lane] = held;
    end
    reg_expect(ADDR_HO_COUNT, 32'd1, 32'hFFFF, "handover count");
    reg_expect(trk_reg_addr(0, TRK_DELAY), 32'(delay_for_window(window_tgt)), 32'hFFFF, "serving D after transfer");
    while (cycle < transfer + 2 * 2048 + 400) @(posedge core_clk);
    first_lag = 0;
    while (cycle < transfer + 3 * 2048 - 100) begin
      read_lag(0, first_lag, first_lags[first_lag]);
      first_lag++;
    end
    if (first_lag < 8) fail("fewer than eight lags of the first refresh after the handover were read in time");
    chk_start(4'hF);

    // The refresh now starts at the same point of the period every time, so the lags of later refreshes fix the
    // alignment that the first one must also have
    wait_refresh_edges(0, 2);
    check_all_lags(0, window_tgt, offset, "serving lags after the handover");
    beam_period(0, period_samples);
    for (int lag = 0; lag < first_lag; lag++) begin
      expected = model_lag(period_samples, offset, window_tgt, lag);
      if (!iq_equal(first_lags[lag], expected))
        fail($sformatf("first refresh after the handover: lag %0d reads %s, the model gives %s", lag,
                       iq_string(first_lags[lag]), iq_string(expected)));
    end
    note($sformatf("first refresh after the handover: lags 0 to %0d match", first_lag - 1));

    // Doppler steps last, since they turn the target phasors away from the model's
    doppler_step(300, 340, 6);
    doppler_step(500, 520, 11);
    reg_expect(ADDR_ERR, 32'd0, 32'd1 << ERR_LATE_BIT, "ERR.late at the end");
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // handovers

  // Eight handovers, each one cycle later against the previous transfer than the one before, so the transfer
  // meets the history feed in every cycle of its read pattern. The first complete refresh after each transfer is
  // correlated in the next refresh, and its first lags are read back before the one after that ends.
  task automatic test_handovers();
    int skew [LANES] = '{1, 4, 0, 2};
    int window = 400;
    iq_t lags [LAGS];
    iq_t period_samples [$];
    logic [31:0] frame;
    longint transfer, first_transfer;
    int read_count, offset, first_offset, predicted, miss;

    start_lanes(skew);
    reg_write(ADDR_CTRL, 32'hF);
    wait_aligned(4'hF, 30000, "bring-up");
    chk_start(4'hF);
    reg_write(trk_reg_addr(0, TRK_DELAY), 32'(delay_for_window(window)));
    reg_write(trk_reg_addr(1, TRK_DELAY), 32'(delay_for_window(window)));
    wait_refresh_edges(0, 2);
    transfer = cycle;

    for (int handover = 0; handover < 8; handover++) begin
      chk_on = 0;
      reg_read(ADDR_FRAME, frame);
      reg_write(ADDR_HO_ARM, frame + 1);
      while (cycle < transfer + 6200 + handover - 2) @(posedge core_clk);
      @(negedge core_clk);
      dmd_frame_start = 1'b1;
      @(negedge core_clk);
      dmd_frame_start = 1'b0;
      transfer = cycle + 2;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] held = steer_srv[lane];
        steer_srv[lane] = steer_tgt[lane];
        steer_tgt[lane] = held;
      end
      wait_cycles(40);
      chk_start(4'hF);
      reg_expect(ADDR_HO_COUNT, 32'(handover + 1), 32'hFFFF, "handover count");

      while (cycle < transfer + 2 * 2048 + 400) @(posedge core_clk);
      read_count = 0;
      while (cycle < transfer + 3 * 2048 - 100) begin
        read_lag(0, read_count, lags[read_count]);
        read_count++;
      end
      if (read_count < 8) fail("fewer than eight lags of the first refresh after a handover were read in time");
      beam_period(0, period_samples);
      offset = lag_alignment(period_samples, window, lags, 0, read_count - 1);
      if (offset < 0)
        fail($sformatf("handover %0d: lags 0 to %0d after the transfer fit no alignment (lag 0 reads %s)",
                       handover, read_count - 1, iq_string(lags[0])));
      // The refresh restarts with the transfer, one sample every two cycles
      if (handover == 0) begin
        first_offset = offset;
        first_transfer = transfer;
      end else begin
        predicted = int'((longint'(first_offset) + (transfer - first_transfer) / 2) % PERIOD_SAMPLES);
        miss = (offset - predicted + PERIOD_SAMPLES) % PERIOD_SAMPLES;
        if (miss > 1 && miss < PERIOD_SAMPLES - 1)
          fail($sformatf("handover %0d: the first refresh starts %0d samples into the period, %0d expected",
                         handover, offset, predicted));
      end
      note($sformatf("handover %0d: lags 0 to %0d match, refresh %0d samples into the period", handover,
                     read_count - 1, offset));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // rounds

  // Lane 3 leaves and rejoins many times. Before each rejoin every lane is moved by one or two words, in turn
  // earlier and later, so the centring that the rejoin starts moves each read pointer. The rejoin lands at a
  // point of the marker period that moves by four cycles per round, and the running lanes' markers are one word
  // apart, so their reports reach the controller at every distance from the centring. A report of a word read
  // before the centring must not count in the round.
  //
  // The register port lands a write on every other core cycle only, so the second pass restarts the core one
  // cycle later against the register clock to bring the centring to the other two cycles of the word slot.
  task automatic test_rounds();
    int skew [LANES] = '{3, 2, 1, 0};
    logic [31:0] value;
    int rounds = 0;
    int discarded = 0;
    int phase;

    start_lanes(skew);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        chk_on = 0;
        drop_ok = 0;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_cycles(30);
        while (cycle % 2 == start_parity) @(posedge core_clk);
        #(1.37 * core_ns);
        core_rst_n = 1'b1;
        wait_cycles(8);
        configure_lanes();
      end
      reg_write(ADDR_CTRL, 32'hF);
      wait_aligned(4'hF, 30000, "bring-up");
      check_locks(4'hF, "bring-up");
      reg_write(ADDR_ERR, 32'h3);
      chk_start(4'hF);
      drop_ok = 1;

      for (int step = 0; step < 64; step++) begin
        reg_write(ADDR_CTRL, 32'h7);
        for (int lane = 0; lane < LANES; lane++)
          lane_shift_ps[lane] = ((rounds + lane) % 2 == 0 ? 1 : -1) * int'((4000 + 1200 * lane) * core_ns);
        wait_cycles(40);
        phase = (step * 4) % (SPACING * 4);
        while (cycle % (SPACING * 4) != phase) @(posedge core_clk);
        join_mask = 4'hF;
        reg_write(ADDR_CTRL, 32'hF);
        wait_aligned(4'hF, 3000, $sformatf("round %0d", rounds));
        reg_read(ADDR_ERR, value);
        if (value[ERR_ROUND_BIT]) begin
          discarded++;
          reg_write(ADDR_ERR, 32'd1 << ERR_ROUND_BIT);
        end
        rounds++;
      end
    end
    wait_cycles(400);
    if (!chk_locked || chk_mask != 4'hF) fail("the serving output does not carry all four lanes at the end");
    note($sformatf("%0d rounds, %0d of them after a discarded one", rounds, discarded));
  endtask

  // ---------------------------------------------------------------------------------------------------------

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b0;
      lane_on[lane] = 0;
      lane_g[lane] = 0;
      lane_data[lane] = 40'd0;
      lane_valid[lane] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", core_ns)) begin
      if (core_ns <= 0.0) fail("+period_ns must be positive");
    end
    case (test_name)
      "trackers": test_trackers();
      "rounds": test_rounds();
      "handovers": test_handovers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (chk_samples == 0) fail("no serving sample was compared");
    note($sformatf("%0d serving samples compared", chk_samples));
    $display("BENCH PASS");
    $finish;
  end

endmodule
