// Too many SLVT cells in the partition: 3 of 8 cells (37.5%), and the top adds none
module hos_lane (a, b, y);
  input a, b;
  output y;
  wire n1, n2, n3, n4, n5, n6;
  NAND2xp33_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R u7 (.A(n6), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  DECAPx1_ASAP7_75t_SL fill1 ();
  FILLER_ASAP7_75t_SL fill2 ();
  DFFHQNx1_ASAP7_75t_R u8 (.D(a), .CLK(b), .QN());
endmodule

module hos_top (a, b, y);
  input a, b;
  output [3:0] y;
  wire [3:0] x;
  hos_lane u_lane0 (.a(a), .b(b), .y(x[0]));
  hos_lane u_lane1 (.a(a), .b(b), .y(x[1]));
  hos_lane u_lane2 (.a(a), .b(b), .y(x[2]));
  hos_lane u_lane3 (.a(a), .b(b), .y(x[3]));
  BUFx2_ASAP7_75t_R u_out0 (.A(x[0]), .Y(y[0]));
  BUFx2_ASAP7_75t_R u_out1 (.A(x[1]), .Y(y[1]));
  BUFx2_ASAP7_75t_R u_out2 (.A(x[2]), .Y(y[2]));
  BUFx2_ASAP7_75t_R u_out3 (.A(x[3]), .Y(y[3]));
  fakeram_256x64 u_ram (.clk(a));
endmodule
