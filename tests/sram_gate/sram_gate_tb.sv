// SRAM wrappers with the gated macro clock, cycle by cycle against release 2.0's wrappers
`timescale 1ns/1ps

// Release 2.0's wrapper of the history bank
module sram_gate_ref_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & ~scan_en)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule

// Release 2.0's wrapper of the lag bank
module sram_gate_ref_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & ~scan_en)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule

// Stimulus and per-cycle checks of one wrapper and its reference
module sram_gate_drive #(
  parameter int    AW   = 8,
  parameter string NAME = "256x64"
) (
  input  logic          clk,
  output logic          scan_en,
  output logic          ce,
  output logic          we,
  output logic [AW-1:0] addr,
  output logic [63:0]   wdata,
  input  logic [63:0]   dut_rdata,
  input  logic [63:0]   ref_rdata,
  input  logic          macro_clk,
  input  logic          macro_ce,
  output logic          done
);

  localparam int WORDS = 1 << AW;

  // Plusargs, read here so that the stimulus starts from them at time zero
  int unsigned seed = 1;
  int unsigned cycles = 100000;

  // Counts
  int unsigned cycle;
  int unsigned edges;
  int unsigned checks;
  int unsigned errors;
  int unsigned reads;
  int unsigned writes;
  int unsigned blocked;
  int unsigned written_reads;
  int unsigned rises;
  int unsigned macro_edges;
  logic        expect_rise;
  logic        sampled;
  bit          written [WORDS];

  // Random numbers: xorshift64, the same in every simulator
  logic [63:0] state;

  function automatic logic [63:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int unsigned below(int unsigned n);
    return int'(draw() % 64'(n));
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("SRAM GATE ERROR %s cycle %0d: %s", NAME, edges, message);
    end
  endtask

  // Addresses that most accesses use, so that reads find words written before them
  logic [AW-1:0] hot [4];

  function automatic logic [AW-1:0] pick_addr();
    return chance(60) ? hot[2'(below(4))] : AW'(draw());
  endfunction

  // One cycle's inputs, planned at time zero. Most cycles change them at the rising edge, as a flop would; the late
  // ones put other values on them in the high phase and the cycle's own at the falling edge, which the enable latch
  // must not see.
  typedef struct packed {
    logic          late;
    logic          s;
    logic          c;
    logic          w;
    logic [AW-1:0] a;
    logic [63:0]   d;
    logic          other_s;
    logic          other_c;
    logic          other_w;
    logic [AW-1:0] other_a;
    logic [63:0]   other_d;
  } cycle_t;

  cycle_t plan [$];

  // Draws are made one statement at a time, never two in one argument list, whose order the standard leaves open
  function automatic void step(logic s, logic c, logic w, logic [AW-1:0] a);
    cycle_t next;
    next.s       = s;
    next.c       = c;
    next.w       = w;
    next.a       = a;
    next.d       = draw();
    next.late    = chance(20);
    next.other_s = 1'(draw());
    next.other_c = 1'(draw());
    next.other_w = 1'(draw());
    next.other_a = AW'(draw());
    next.other_d = draw();
    plan.push_back(next);
  endfunction

  // Room left in the plan, less the two quiet cycles that end it
  function automatic bit room();
    return plan.size() + 2 < cycles;
  endfunction

  // Stretches of stimulus
  function automatic void idle(int unsigned length);
    logic          s;
    logic          w;
    logic [AW-1:0] a;
    for (int unsigned i = 0; i < length && room(); i++) begin
      s = chance(10);
      w = 1'(draw());
      a = AW'(draw());
      step(s, 1'b0, w, a);
    end
  endfunction

  function automatic void burst(int unsigned length);
    logic          w;
    logic [AW-1:0] a;
    for (int unsigned i = 0; i < length && room(); i++) begin
      w = chance(40);
      a = pick_addr();
      step(1'b0, 1'b1, w, a);
    end
  endfunction

  function automatic void write_read();
    logic [AW-1:0] a;
    a = pick_addr();
    step(1'b0, 1'b1, 1'b1, a);
    if (chance(30)) idle(below(4));
    if (chance(20)) step(1'b0, 1'b1, 1'b1, a);
    step(1'b0, 1'b1, 1'b0, a);
    if (chance(30)) step(1'b0, 1'b1, 1'b0, a);
  endfunction

  function automatic void scan_stretch(int unsigned length);
    logic          c;
    logic          w;
    logic [AW-1:0] a;
    for (int unsigned i = 0; i < length && room(); i++) begin
      c = chance(50);
      w = 1'(draw());
      a = pick_addr();
      step(1'b1, c, w, a);
    end
  endfunction

  function automatic void scan_toggle(int unsigned length);
    logic          s;
    logic          c;
    logic          w;
    logic [AW-1:0] a;
    for (int unsigned i = 0; i < length && room(); i++) begin
      s = chance(50);
      c = chance(70);
      w = chance(40);
      a = pick_addr();
      step(s, c, w, a);
    end
  endfunction

  // The plan: the first cycles access the macro from the first edge on (a write, its read, a write under scan,
  // a read, an idle cycle, a read), then random stretches, then two quiet cycles
  initial begin
    logic [AW-1:0] a;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = {32'h9E3779B9 ^ seed, 32'(AW) ^ 32'h5851F42D};
    for (int i = 0; i < 8; i++) void'(draw());
    foreach (hot[i]) hot[i] = AW'(draw());
    a = hot[0];
    step(1'b0, 1'b1, 1'b1, a);
    step(1'b0, 1'b1, 1'b0, a);
    step(1'b1, 1'b1, 1'b1, a);
    step(1'b0, 1'b1, 1'b0, a);
    step(1'b0, 1'b0, 1'b0, a);
    step(1'b0, 1'b1, 1'b0, a);
    while (room()) begin
      case (below(8))
        0:       idle(chance(20) ? 200 + below(1800) : 1 + below(60));
        1, 2:    burst(1 + below(64));
        3, 4:    write_read();
        5:       scan_stretch(1 + below(100));
        6:       scan_toggle(1 + below(40));
        default: idle(1 + below(4));
      endcase
    end
    step(1'b0, 1'b0, 1'b0, '0);
    step(1'b0, 1'b0, 1'b0, '0);
    // The first cycle's values are there at time zero, before the first rising edge
    scan_en = plan[0].s;
    ce      = plan[0].c;
    we      = plan[0].w;
    addr    = plan[0].a;
    wdata   = plan[0].d;
    cycle   = 1;
    done    = 1'b0;
  end

  // The plan played: at each rising edge the next cycle's values, or other values if it is late; at the falling
  // edge the late cycle's own values. Done at the falling edge after the last cycle has been sampled.
  cycle_t current;

  always @(clk) begin
    if (clk === 1'b1) begin
      if (cycle < plan.size()) begin
        current = plan[cycle];
        scan_en <= current.late ? current.other_s : current.s;
        ce      <= current.late ? current.other_c : current.c;
        we      <= current.late ? current.other_w : current.w;
        addr    <= current.late ? current.other_a : current.a;
        wdata   <= current.late ? current.other_d : current.d;
      end else begin
        current.late = 1'b0;
      end
      cycle <= cycle + 1;
    end else if (clk === 1'b0) begin
      if (current.late) begin
        scan_en = current.s;
        ce      = current.c;
        we      = current.w;
        addr    = current.a;
        wdata   = current.d;
      end
      if (cycle > plan.size()) begin
        done = 1'b1;
      end
    end
  end

  // Rising edges of the macro's clock in the wrapper: only while clk is high, never unknown
  always @(macro_clk) begin
    if ($isunknown(macro_clk)) begin
      fail($sformatf("macro clk is %b", macro_clk));
    end
  end

  always @(posedge macro_clk) begin
    rises++;
    macro_edges++;
    if (clk !== 1'b1) begin
      fail("macro clk rose while clk is low");
    end
  end

  // At the rising edge: what the macro sees, and the accesses counted
  always @(posedge clk) begin
    if (!done) begin
      edges++;
      expect_rise = macro_ce;
      sampled     = 1'b1;
      checks++;
      if (macro_ce !== (ce & ~scan_en)) begin
        fail($sformatf("macro ce_in %b, ce %b, scan_en %b", macro_ce, ce, scan_en));
      end
      if (ce && scan_en) blocked++;
      if (ce && !scan_en) begin
        if (we) begin
          writes++;
          written[addr] = 1'b1;
        end else begin
          reads++;
          if (written[addr]) written_reads++;
        end
      end
    end
  end

  // At the falling edge: the cycle's rises of the macro clock and the read data
  always @(negedge clk) begin
    if (sampled) begin
      checks += 2;
      if (rises != (expect_rise ? 1 : 0)) begin
        fail($sformatf("macro clk rose %0d times, macro ce_in was %b", rises, expect_rise));
      end
      if (dut_rdata !== ref_rdata) begin
        fail($sformatf("rdata %h, reference %h", dut_rdata, ref_rdata));
      end
    end
    rises   = 0;
    sampled = 1'b0;
  end

  initial begin
    rises   = 0;
    sampled = 1'b0;
    edges   = 0;
    macro_edges = 0;
    checks  = 0;
    errors  = 0;
    reads   = 0;
    writes  = 0;
    blocked = 0;
    written_reads = 0;
  end

endmodule

module sram_gate_tb;

  logic        clk = 1'b0;
  real         period_ns = 0.832;
  logic [1:0]  done;

  // Clock, first rising edge half a period after time zero
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // History bank: the gated wrapper and release 2.0's
  logic        h_scan_en;
  logic        h_ce;
  logic        h_we;
  logic [7:0]  h_addr;
  logic [63:0] h_wdata;
  logic [63:0] h_rdata;
  logic [63:0] h_ref_rdata;

  hos_sram_256x64 u_dut_256 (
    .clk     (clk),
    .scan_en (h_scan_en),
    .ce      (h_ce),
    .we      (h_we),
    .addr    (h_addr),
    .wdata   (h_wdata),
    .rdata   (h_rdata)
  );

  sram_gate_ref_256x64 u_ref_256 (
    .clk     (clk),
    .scan_en (h_scan_en),
    .ce      (h_ce),
    .we      (h_we),
    .addr    (h_addr),
    .wdata   (h_wdata),
    .rdata   (h_ref_rdata)
  );

  sram_gate_drive #(.AW(8), .NAME("256x64")) u_drive_256 (
    .clk       (clk),
    .scan_en   (h_scan_en),
    .ce        (h_ce),
    .we        (h_we),
    .addr      (h_addr),
    .wdata     (h_wdata),
    .dut_rdata (h_rdata),
    .ref_rdata (h_ref_rdata),
    .macro_clk (u_dut_256.u_macro.clk),
    .macro_ce  (u_dut_256.u_macro.ce_in),
    .done      (done[0])
  );

  // Lag bank: the gated wrapper and release 2.0's
  logic        l_scan_en;
  logic        l_ce;
  logic        l_we;
  logic [6:0]  l_addr;
  logic [63:0] l_wdata;
  logic [63:0] l_rdata;
  logic [63:0] l_ref_rdata;

  hos_sram_128x64 u_dut_128 (
    .clk     (clk),
    .scan_en (l_scan_en),
    .ce      (l_ce),
    .we      (l_we),
    .addr    (l_addr),
    .wdata   (l_wdata),
    .rdata   (l_rdata)
  );

  sram_gate_ref_128x64 u_ref_128 (
    .clk     (clk),
    .scan_en (l_scan_en),
    .ce      (l_ce),
    .we      (l_we),
    .addr    (l_addr),
    .wdata   (l_wdata),
    .rdata   (l_ref_rdata)
  );

  sram_gate_drive #(.AW(7), .NAME("128x64")) u_drive_128 (
    .clk       (clk),
    .scan_en   (l_scan_en),
    .ce        (l_ce),
    .we        (l_we),
    .addr      (l_addr),
    .wdata     (l_wdata),
    .dut_rdata (l_rdata),
    .ref_rdata (l_ref_rdata),
    .macro_clk (u_dut_128.u_macro.clk),
    .macro_ce  (u_dut_128.u_macro.ce_in),
    .done      (done[1])
  );

  // Whole arrays at the end, then the counts and the verdict
  int unsigned array_checks;
  int unsigned array_errors;
  int unsigned words_written;

  task automatic array_fail(string name, int index, logic [63:0] got, logic [63:0] want);
    array_errors++;
    if (array_errors <= 20) begin
      $error("SRAM GATE ERROR %s array word %0d: %h, reference %h", name, index, got, want);
    end
  endtask

  initial begin
    array_checks  = 0;
    array_errors  = 0;
    words_written = 0;
    wait (done === 2'b11);
    @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      array_checks++;
      if (!$isunknown(u_ref_256.u_macro.memory[i])) words_written++;
      if (u_dut_256.u_macro.memory[i] !== u_ref_256.u_macro.memory[i]) begin
        array_fail("256x64", i, u_dut_256.u_macro.memory[i], u_ref_256.u_macro.memory[i]);
      end
    end
    for (int i = 0; i < 128; i++) begin
      array_checks++;
      if (!$isunknown(u_ref_128.u_macro.memory[i])) words_written++;
      if (u_dut_128.u_macro.memory[i] !== u_ref_128.u_macro.memory[i]) begin
        array_fail("128x64", i, u_dut_128.u_macro.memory[i], u_ref_128.u_macro.memory[i]);
      end
    end
    $display("sram gate: seed %0d, %0d and %0d cycles, period %0.3f ns", u_drive_256.seed, u_drive_256.edges,
             u_drive_128.edges, period_ns);
    $display("sram gate: 256x64: %0d checks, %0d reads (%0d of written words), %0d writes, %0d blocked by scan_en, %0d macro clock edges, %0d errors",
             u_drive_256.checks, u_drive_256.reads, u_drive_256.written_reads, u_drive_256.writes,
             u_drive_256.blocked, u_drive_256.macro_edges, u_drive_256.errors);
    $display("sram gate: 128x64: %0d checks, %0d reads (%0d of written words), %0d writes, %0d blocked by scan_en, %0d macro clock edges, %0d errors",
             u_drive_128.checks, u_drive_128.reads, u_drive_128.written_reads, u_drive_128.writes,
             u_drive_128.blocked, u_drive_128.macro_edges, u_drive_128.errors);
    $display("sram gate: arrays: %0d words compared, %0d of them written, %0d errors", array_checks, words_written,
             array_errors);
    $display("sram gate: %0d checks, %0d accesses, %0d errors",
             u_drive_256.checks + u_drive_128.checks + array_checks,
             u_drive_256.reads + u_drive_256.writes + u_drive_128.reads + u_drive_128.writes,
             u_drive_256.errors + u_drive_128.errors + array_errors);
    if (u_drive_256.errors + u_drive_128.errors + array_errors == 0 && u_drive_256.reads > 0 &&
        u_drive_128.reads > 0) begin
      $display("SRAM GATE PASS");
    end else begin
      $error("SRAM GATE ERROR: the wrappers differ from release 2.0's");
      $display("SRAM GATE FAIL");
    end
    $finish;
  end

endmodule
