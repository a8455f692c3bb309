// SLVT share above the limit in the tile and in total

module shf_tile (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  TAPCELL_ASAP7_75t_L tap0 ();
  FILLER_ASAP7_75t_R fill0 ();
  DECAPx2_ASAP7_75t_R decap0 ();
  BUFx2_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u3 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u4 (.CLK(clk), .D(n4), .QN(y));
endmodule

module dibbler_shf (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  BUFx2_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u2 (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L u3 (.CLK(clk), .D(n1), .QN(n2));
  shf_tile \g_tile[0].u_tile  (.clk(clk), .a(n1), .y());
  shf_tile \g_tile[1].u_tile  (.clk(clk), .a(n1), .y());
endmodule
