// Two phasor banks and the shared octant table. In every cycle one bank is used, the serving bank (sel) in even
// slots and the target bank in odd slots, and its accumulator advances by its Doppler word. The phasor for a use
// in cycle t is on c and s in cycle t + 5.
module hos_nco (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               odd_slot,
  input  logic               load,
  input  logic [31:0]        dop_srv_in,
  input  logic [31:0]        dop_tgt_in,
  input  logic               swap,
  input  logic               steer_srv_we,
  input  logic               steer_tgt_we,
  input  logic [15:0]        steer_wdata,
  output logic               sel,
  output logic [31:0]        dop_srv,
  output logic [31:0]        dop_tgt,
  output logic [15:0]        steer_srv,
  output logic [15:0]        steer_tgt,
  output logic signed [15:0] c,
  output logic signed [15:0] s
);

  logic [31:0] acc   [2];
  logic [31:0] dop   [2];
  logic [15:0] steer [2];
  logic        bank;
  logic        swap_wait;

  // Bank select, flipped only at an edge into a serving slot
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sel       <= 1'b0;
      swap_wait <= 1'b0;
    end else if (swap || swap_wait) begin
      if (odd_slot) begin
        sel       <= !sel;
        swap_wait <= 1'b0;
      end else begin
        swap_wait <= 1'b1;
      end
    end
  end

  // Doppler words and steering phases
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dop[0]   <= '0;
      dop[1]   <= '0;
      steer[0] <= '0;
      steer[1] <= '0;
    end else begin
      if (load) begin
        dop[sel]  <= dop_srv_in;
        dop[!sel] <= dop_tgt_in;
      end
      if (steer_srv_we) begin
        steer[sel] <= steer_wdata;
      end
      if (steer_tgt_we) begin
        steer[!sel] <= steer_wdata;
      end
    end
  end

  assign dop_srv   = dop[sel];
  assign dop_tgt   = dop[!sel];
  assign steer_srv = steer[sel];
  assign steer_tgt = steer[!sel];

  // Accumulators
  assign bank = sel ^ odd_slot;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      acc[0] <= '0;
      acc[1] <= '0;
    end else begin
      acc[bank] <= acc[bank] + dop[bank];
    end
  end

  // Phase, folded table address, table, octant mapping
  logic [13:0] phase_next;
  logic [13:0] phase;
  logic [10:0] table_addr;
  logic [2:0]  octant_addr;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic [14:0] sine;
  logic [14:0] cosine;
  logic [2:0]  octant_table;
  logic [14:0] c_magnitude;
  logic [14:0] s_magnitude;
  logic        c_negative;
  logic        s_negative;

  assign phase_next = 14'((steer[bank] - acc[bank][31:16]) >> 2);

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  always_ff @(posedge clk) begin
    table_addr  <= phase[11] ? ~phase[10:0] : phase[10:0];
    octant_addr <= phase[13:11];
  end

  hos_nco_table u_table (
    .addr   (table_addr),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk) begin
    sine         <= table_sine;
    cosine       <= table_cosine;
    octant_table <= octant_addr;
  end

  // Octants 1, 2, 5 and 6 swap the tables, 2 to 5 negate c and 4 to 7 negate s
  always_ff @(posedge clk) begin
    if (octant_table[0] ^ octant_table[1]) begin
      c_magnitude <= sine;
      s_magnitude <= cosine;
    end else begin
      c_magnitude <= cosine;
      s_magnitude <= sine;
    end
    c_negative <= octant_table[2] ^ octant_table[1];
    s_negative <= octant_table[2];
  end

  always_ff @(posedge clk) begin
    c <= c_negative ? -$signed({1'b0, c_magnitude}) : $signed({1'b0, c_magnitude});
    s <= s_negative ? -$signed({1'b0, s_magnitude}) : $signed({1'b0, s_magnitude});
  end

endmodule
