// Cuts each beam sample to 8 bits, packs four samples into a 64-bit word and writes one word every 8 cycles into the
// history write bank, from address 0 at the start of every refresh.
//
// Sample alignment. A refresh starts in the first cycle after srst_n is released, every R cycles after that, and in
// the cycle after a cycle with xfer_take high. Sample s[0] of a bank is the first sample whose smp_stb is high in or
// after the first cycle of the refresh that writes the bank, and s[n] is the n-th sample after it. A word that is not
// complete when a transfer restarts the refresh is dropped.
module hos_sample_writer (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        smp_stb,
  input  logic [31:0] smp_data,
  input  logic        refresh_first,
  input  logic        write_bank,
  output logic        wr_en,
  output logic        wr_bank,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data
);

  // Cut to 8 bits, q = sat8((v + 128) >>> 8), where (v + 128) >>> 8 is v[15:8] plus v[7], so only v[15:7] is needed
  function automatic logic [7:0] cut(input logic [8:0] value);
    logic [8:0] rounded;
    rounded = {value[8], value[8:1]} + 9'(value[0]);
    if (rounded == 9'h080) begin
      return 8'h7f;
    end else begin
      return rounded[7:0];
    end
  endfunction

  logic unused_low_bits;

  assign unused_low_bits = ^{smp_data[22:16], smp_data[6:0]};

  // Input register, with the refresh and bank of the sample's smp_stb cycle
  logic        in_stb;
  logic [15:0] in_sample;
  logic        in_first;
  logic        in_bank;
  logic        first_pending;

  always_ff @(posedge clk) begin
    if (smp_stb) begin
      in_sample <= {cut(smp_data[31:23]), cut(smp_data[15:7])};
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_stb        <= 1'b0;
      in_first      <= 1'b0;
      in_bank       <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      in_stb <= smp_stb;
      if (smp_stb) begin
        in_first      <= refresh_first | first_pending;
        in_bank       <= write_bank;
        first_pending <= 1'b0;
      end else if (refresh_first) begin
        first_pending <= 1'b1;
      end
    end
  end

  // Packing
  logic [1:0]  slot;
  logic [7:0]  next_addr;
  logic [1:0]  place;

  assign place = in_first ? 2'd0 : slot;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot      <= 2'd0;
      next_addr <= 8'd0;
      wr_en     <= 1'b0;
      wr_bank   <= 1'b0;
      wr_addr   <= 8'd0;
    end else begin
      wr_en <= 1'b0;
      if (in_stb) begin
        slot <= place + 2'd1;
        if (place == 2'd3) begin
          wr_en     <= 1'b1;
          wr_bank   <= in_bank;
          wr_addr   <= next_addr;
          next_addr <= next_addr + 8'd1;
        end else if (in_first) begin
          next_addr <= 8'd0;
        end
      end
    end
  end

  // Samples are packed straight into the write word. The next sample lands two cycles after the last one of a word,
  // so the word is still stable in the cycle it is written.
  always_ff @(posedge clk) begin
    if (in_stb) begin
      case (place)
        2'd0: wr_data[15:0] <= in_sample;
        2'd1: wr_data[31:16] <= in_sample;
        2'd2: wr_data[47:32] <= in_sample;
        default: wr_data[63:48] <= in_sample;
      endcase
    end
  end

endmodule
