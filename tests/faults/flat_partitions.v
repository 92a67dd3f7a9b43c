module cta_slice (clk, cell_in, cell_out);
  input clk;
  input cell_in;
  output cell_out;
  wire clock_leaf;
  wire landing_n;
  wire landing;

  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_L landing_reg (.CLK(clock_leaf), .D(cell_in), .QN(landing_n));
  INVx1_ASAP7_75t_L landing_inv (.A(landing_n), .Y(landing));
  DFFHQNx1_ASAP7_75t_L egress_reg (.CLK(clock_leaf), .D(landing), .QN(cell_out));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule

module cta_elig (clk, desc_in, dec_out);
  input clk;
  input desc_in;
  output dec_out;
  wire clock_leaf;
  wire claim_n;
  wire claim;

  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_L claim_reg (.CLK(clock_leaf), .D(desc_in), .QN(claim_n));
  INVx1_ASAP7_75t_L claim_inv (.A(claim_n), .Y(claim));
  DFFHQNx1_ASAP7_75t_L decision_reg (.CLK(clock_leaf), .D(claim), .QN(dec_out));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
