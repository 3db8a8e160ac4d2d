// Marker search and lock. Every word read in RUN is compared with the marker in the slot after the read, and the
// lock machine counts words since the last marker against the marker spacing in the slot after that. Three good
// markers in a row lock the lane, four missed markers in a row unlock it, and leaving RUN clears everything. A marker
// is reported for the deskew only when the lane was locked before that word and its count expects the marker there.
module hos_lane_lock (
  input  logic        clk,
  input  logic        srst_n,
  input  logic [1:0]  slot,
  input  logic        running,
  input  logic [39:0] word,
  input  logic        word_valid,
  input  logic [4:0]  word_skip,
  input  logic [39:0] marker,
  input  logic [15:0] spacing,
  output logic        is_marker,
  output logic        report,
  output logic        locked
);

  logic [15:0] since;
  logic [15:0] since_now;
  logic [16:0] stepped;
  logic [15:0] since_wrapped;
  logic [1:0]  good;
  logic [1:0]  missed;
  logic        at_spacing;
  logic        at_place;
  logic [4:0]  skip;

  // Compare in slot 1
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      is_marker <= 1'b0;
    end else if (slot == 2'd1) begin
      is_marker <= word_valid && (word == marker);
    end
  end

  // Skip of the compared word, held beside the compare
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      skip <= '0;
    end else if (slot == 2'd1) begin
      skip <= word_skip;
    end
  end

  // Lock machine in slot 2
  assign since_now  = since + {{11{skip[4]}}, skip};
  assign at_spacing = (since_now == spacing);

  // A locked lane counts modulo the spacing, because a centring step can carry the count past the marker's place
  // (the marker word was skipped) or back before the last marker (words read again). Without the wrap the count
  // never meets the spacing again, and the lane would stay locked with its markers gone.
  assign stepped = {1'b0, since} + {{12{skip[4]}}, skip};
  always_comb begin
    if (stepped[16] || stepped[15:0] == 16'd0) begin
      since_wrapped = stepped[15:0] + spacing;
    end else if (stepped[15:0] > spacing) begin
      since_wrapped = stepped[15:0] - spacing;
    end else begin
      since_wrapped = stepped[15:0];
    end
  end
  assign at_place = (since_wrapped == spacing);

  always_ff @(posedge clk) begin
    if (!srst_n || !running) begin
      report <= 1'b0;
    end else if (slot == 2'd2) begin
      report <= is_marker && locked && at_place;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n || !running) begin
      locked <= 1'b0;
      since  <= '0;
      good   <= '0;
      missed <= '0;
    end else if (slot == 2'd2 && word_valid) begin
      if (!locked) begin
        if (is_marker) begin
          since <= 16'd1;
          if (!at_spacing) begin
            good <= 2'd1;
          end else if (good == 2'd2) begin
            locked <= 1'b1;
            good   <= '0;
            missed <= '0;
          end else begin
            good <= good + 2'd1;
          end
        end else begin
          since <= since_now + 16'd1;
        end
      end else if (at_place) begin
        since <= 16'd1;
        if (is_marker) begin
          missed <= '0;
        end else if (missed == 2'd3) begin
          locked <= 1'b0;
          missed <= '0;
        end else begin
          missed <= missed + 2'd1;
        end
      end else begin
        since <= since_wrapped + 16'd1;
      end
    end
  end

endmodule
