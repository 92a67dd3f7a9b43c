module vt_heavy (a, y);
  input a;
  output y;
  wire [8:0] n;

  // four SLVT cells of ten; the taps and the filler do not count
  INVx1_ASAP7_75t_SL i0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL i1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL i2 (.A(n[1]), .Y(n[2]));
  NAND2xp5_ASAP7_75t_SL i3 (.A(n[2]), .B(a), .Y(n[3]));
  INVx1_ASAP7_75t_R i4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R i5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_L i6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L i7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_R i8 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_R i9 (.A(n[8]), .Y(y));
  TAPCELL_ASAP7_75t_SL tap0 ();
  TAPCELL_ASAP7_75t_SL tap1 ();
  FILLERxp5_ASAP7_75t_SL fill0 ();
endmodule
