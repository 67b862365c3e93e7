// Vt mix case: two of eight logic cells are SLVT, exactly at the limit, and
// the SLVT fill, decap and tap cells must be left out of the count

module vt_edge (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  AND2x2_ASAP7_75t_SL u_and (.A(n1), .B(b), .Y(n2));
  NOR2xp33_ASAP7_75t_R u_nor (.A(n2), .B(a), .Y(n3));
  INVx1_ASAP7_75t_L u_inv (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf (.A(n4), .Y(n5));
  XOR2xp5_ASAP7_75t_R u_xor (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n6), .QN(n7));
  INVx2_ASAP7_75t_L u_out (.A(n7), .Y(y));
  TAPCELL_ASAP7_75t_SL u_tap ();
  FILLERxp5_ASAP7_75t_SL u_fill ();
  DECAPx2_ASAP7_75t_SL u_decap0 ();
  DECAPx4_ASAP7_75t_SL u_decap1 ();
endmodule
