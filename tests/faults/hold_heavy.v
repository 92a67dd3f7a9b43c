module hold_heavy (clk, d, q);
  input clk;
  input d;
  output q;
  wire delayed0;
  wire delayed1;
  wire delayed2;
  wire captured;

  // two hold buffers and one ECO delay cell in front of one flop
  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(delayed0));
  BUFx2_ASAP7_75t_R hold2 (.A(delayed0), .Y(delayed1));
  HB1xp67_ASAP7_75t_R eco_hold_0 (.A(delayed1), .Y(delayed2));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(delayed2), .QN(captured));
  INVx1_ASAP7_75t_R out (.A(captured), .Y(q));
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
