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

  typedef enum logic [2:0] {
    IDLE,
    HUNT,
    OPEN,
    RELEASE,
    JOIN
  } state_t;

  // A go given in the last cycle of a word slot moves the lanes' deskew reads from the next slot, and the first sample
  // read with the new delay reaches the combiner's adders 10 cycles later. The lanes join the aligned set then, so no
  // sum mixes old and new delays.
  localparam logic [3:0] JOIN_CYCLES = 4'd10;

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
  logic [4:0]      round_start;
  logic [4:0]      age;
  logic [2:0]      blank;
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

  assign opening  = (state == HUNT) && (blank == 3'd0) && (|reports);
  assign complete = (opening || state == OPEN) && (|reported_all) && (reported_all == eligible);
  assign timeout  = (state == OPEN) && !complete && (age == 5'd31) && (slot == 2'd3);

  // Delays from the latest report of the lanes still in the round, in two register steps after the round closes
  logic [3:0]      release_lanes;
  logic [3:0]      release_kept;
  logic [3:0]      release_go;
  logic [3:0][4:0] offset;
  logic [3:0][4:0] offset_kept;
  logic [1:0][4:0] offset_pair;
  logic [4:0]      offset_max;
  logic [1:0]      settle;
  logic [3:0]      join_count;

  assign release_kept = release_lanes & eligible;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      offset_kept[lane] = release_kept[lane] ? offset[lane] : 5'd0;
    end
    for (int half = 0; half < 2; half++) begin
      offset_pair[half] = (offset_kept[2 * half] > offset_kept[2 * half + 1]) ? offset_kept[2 * half]
                                                                              : offset_kept[2 * half + 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      offset[lane] <= stamp[lane] - round_start;
    end
    offset_max <= (offset_pair[0] > offset_pair[1]) ? offset_pair[0] : offset_pair[1];
    release_go <= release_kept;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state         <= IDLE;
      eligible_q    <= '0;
      reported      <= '0;
      blank         <= '0;
      settle        <= '0;
      join_count    <= '0;
      aligned       <= '0;
      dsk_go        <= '0;
      dsk_centre    <= 1'b0;
      round_discard <= 1'b0;
    end else begin
      eligible_q    <= eligible;
      dsk_go        <= '0;
      dsk_centre    <= 1'b0;
      round_discard <= 1'b0;
      aligned       <= aligned & eligible;
      if (blank != 3'd0) begin
        blank <= blank - 3'd1;
      end
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (join_count != 4'd0) begin
        join_count <= join_count - 4'd1;
      end

      // Reports of words read before the centring reached the lanes arrive up to 7 cycles after dsk_centre. They are
      // ignored, because their stamps would pair a lane's old position with the others' new ones.
      if (|joined) begin
        state      <= HUNT;
        reported   <= '0;
        aligned    <= '0;
        dsk_centre <= 1'b1;
        blank      <= 3'd7;
      end else begin
        case (state)
          HUNT, OPEN: begin
            if (complete) begin
              state    <= RELEASE;
              reported <= '0;
              settle   <= 2'd2;
            end else if (timeout) begin
              state         <= HUNT;
              reported      <= '0;
              round_discard <= 1'b1;
            end else if (opening || state == OPEN) begin
              state    <= OPEN;
              reported <= reported_all;
            end
          end
          RELEASE: begin
            if (settle == 2'd0 && slot == 2'd2) begin
              state      <= JOIN;
              dsk_go     <= release_go;
              join_count <= JOIN_CYCLES - 4'd1;
            end
          end
          JOIN: begin
            if (join_count == 4'd0) begin
              state   <= IDLE;
              aligned <= (aligned & eligible) | (release_go & eligible);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Stamps and delays are plain data, qualified by the round state
  always_ff @(posedge clk) begin
    if (opening) begin
      round_start <= word_count;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if ((opening || state == OPEN) && fresh[lane]) begin
        stamp[lane] <= word_count;
      end
    end
    if (complete) begin
      release_lanes <= reported_all;
    end
    if (state == RELEASE) begin
      for (int lane = 0; lane < 4; lane++) begin
        dsk_delay[lane] <= offset_max - offset[lane] + 5'd1;
      end
    end
  end

  assign round_open = (state == OPEN);

endmodule
