// Deskew controller.
// When a lane becomes enabled and ready, every aligned bit is cleared and all lanes are centred in one cycle. The next
// marker report of an eligible lane opens a round stamped with the word slot count, and the other eligible lanes must
// report within 31 slots, or the round is discarded. A complete round gives each lane the delay that brings its marker
// level with the latest one, and the reported lanes join the aligned set together.
module hos_deskew_ctrl (
  input  logic            clk,
  input  logic            srst_n,
  input  logic [1:0]      slot,
  input  logic [3:0]      lane_en,

  input  logic [3:0]      dsk_ready,
  input  logic [3:0]      dsk_marker,
  output logic [3:0]      dsk_go,
  output logic [3:0][4:0] dsk_delay,
  output logic            dsk_centre,

  output logic [3:0]      ready,
  output logic [3:0]      aligned,
  output logic            round_open,
  output logic            round_discard
);

  typedef enum logic [1:0] {
    IDLE,
    HUNT,
    OPEN
  } state_t;

  // Partition outputs, taken straight into flops
  logic [3:0] marker_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready    <= '0;
      marker_q <= '0;
    end else begin
      ready    <= dsk_ready;
      marker_q <= dsk_marker;
    end
  end

  // Word slot count, the time stamp of a report
  logic [4:0] word_count;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word_count <= '0;
    end else if (slot == 2'd3) begin
      word_count <= word_count + 5'd1;
    end
  end

  // Round bookkeeping
  state_t          state;
  logic [3:0]      eligible;
  logic [3:0]      eligible_q;
  logic [3:0]      joined;
  logic [3:0]      reports;
  logic [3:0]      reported;
  logic [3:0]      reported_kept;
  logic [3:0]      fresh;
  logic [3:0]      reported_all;
  logic [3:0][4:0] stamp;
  logic [3:0][4:0] stamp_next;
  logic [4:0]      round_start;
  logic [4:0]      latest;
  logic [4:0]      latest_next;
  logic [4:0]      age;
  logic [3:0]      blank;
  logic            opening;
  logic            complete;
  logic            timeout;

  assign eligible      = lane_en & ready;
  assign joined        = eligible & ~eligible_q;
  assign reports       = marker_q & eligible;
  assign reported_kept = reported & eligible;
  assign fresh         = reports & ~reported_kept;
  assign reported_all  = reported_kept | fresh;
  assign age           = word_count - round_start;

  assign opening  = (state == HUNT) && (blank == 4'd0) && (|reports);
  assign complete = (opening || state == OPEN) && (reported_all == eligible);
  assign timeout  = (state == OPEN) && !complete && (age == 5'd31) && (slot == 2'd3);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stamp_next[lane] = fresh[lane] ? word_count : stamp[lane];
    end
  end

  assign latest_next = (|fresh) ? word_count : latest;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state         <= IDLE;
      eligible_q    <= '0;
      reported      <= '0;
      blank         <= '0;
      aligned       <= '0;
      dsk_go        <= '0;
      dsk_centre    <= 1'b0;
      round_discard <= 1'b0;
    end else begin
      eligible_q    <= eligible;
      dsk_go        <= '0;
      dsk_centre    <= 1'b0;
      round_discard <= 1'b0;
      if (blank != 4'd0) begin
        blank <= blank - 4'd1;
      end

      if (|joined) begin
        state      <= HUNT;
        reported   <= '0;
        aligned    <= '0;
        dsk_centre <= 1'b1;
        blank      <= 4'd15;
      end else if (complete) begin
        state    <= IDLE;
        reported <= '0;
        aligned  <= (aligned & eligible) | reported_all;
        dsk_go   <= reported_all;
      end else if (timeout) begin
        state         <= HUNT;
        reported      <= '0;
        aligned       <= aligned & eligible;
        round_discard <= 1'b1;
      end else begin
        if (opening) begin
          state <= OPEN;
        end
        if (opening || state == OPEN) begin
          reported <= reported_all;
        end
        aligned <= aligned & eligible;
      end
    end
  end

  // Stamps and delays are plain data, qualified by the round state
  always_ff @(posedge clk) begin
    stamp  <= stamp_next;
    latest <= latest_next;
    if (opening) begin
      round_start <= word_count;
    end
    if (complete) begin
      for (int lane = 0; lane < 4; lane++) begin
        dsk_delay[lane] <= latest_next - stamp_next[lane] + 5'd1;
      end
    end
  end

  assign round_open = (state == OPEN);

endmodule
