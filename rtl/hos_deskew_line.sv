// Deskew line of 32 entries, written with the word just read at the end of every word slot. The entry at the read
// index is taken at the same edge, before it is overwritten, so delay d returns the word written d slots earlier.
module hos_deskew_line (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot,
  input  logic [4:0]  write_index,
  input  logic [39:0] wr_word,
  input  logic        wr_marker,
  input  logic        wr_valid,
  input  logic        report,
  input  logic        go,
  input  logic [4:0]  go_delay,
  output logic [39:0] rd_word,
  output logic        rd_marker,
  output logic        rd_valid,
  output logic [4:0]  delay,
  output logic        marker_pulse
);

  localparam int ENTRIES = 32;

  logic        write_slot;
  logic [4:0]  read_index;
  logic [39:0] entry_word   [ENTRIES];
  logic        entry_marker [ENTRIES];
  logic        entry_valid  [ENTRIES];

  assign write_slot = (slot == 2'd3);

  // Delay register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      delay <= '0;
    end else if (go) begin
      delay <= go_delay;
    end
  end

  // The read index is fixed at the end of slot 0, so a go of one word slot applies from the next
  always_ff @(posedge clk) begin
    if (slot == 2'd0) begin
      read_index <= write_index - (go ? go_delay : delay);
    end
  end

  // Entries, one clock gate each, cleared during reset so no stale valid bit leaves the line
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gclk;
    logic [39:0] stored_word;
    logic        stored_marker;
    logic        stored_valid;

    hos_clock_gate u_gate (
      .clk     (clk),
      .en      ((write_slot && write_index == 5'(i)) || !srst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored_word   <= wr_word;
      stored_marker <= wr_marker;
      stored_valid  <= wr_valid && srst_n;
    end

    assign entry_word[i]   = stored_word;
    assign entry_marker[i] = stored_marker;
    assign entry_valid[i]  = stored_valid;
  end

  // Read and marker report
  always_ff @(posedge clk) begin
    if (write_slot) begin
      rd_word   <= entry_word[read_index];
      rd_marker <= entry_marker[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rd_valid     <= 1'b0;
      marker_pulse <= 1'b0;
    end else begin
      if (write_slot) begin
        rd_valid <= entry_valid[read_index];
      end
      marker_pulse <= write_slot && report;
    end
  end

endmodule
