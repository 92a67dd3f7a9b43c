module scan_faults (clk, scan_en, data_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire link0;
  wire link1;
  wire link2;
  wire link3;
  wire link4;
  wire link5;
  wire link6;
  wire link7;
  wire stray;
  wire clk_n;

  // chain 0 traces, but its middle flop has its scan enable tied low
  SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(link0));
  SDFHx1_ASAP7_75t_L middle0 (.CLK(clk), .D(data_in), .SE(1'b0), .SI(link0), .QN(link1));
  SDFHx1_ASAP7_75t_SL last0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(link1), .QN(link2));
  BUFx2_ASAP7_75t_R out0 (.A(link2), .Y(scan_out[0]));

  // chain 1 is cut after its first flop
  SDFHx1_ASAP7_75t_R first1 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(link3));
  SDFHx1_ASAP7_75t_R last1 (.CLK(clk), .D(link3), .SE(scan_en), .SI(stray), .QN(link4));
  INVx1_ASAP7_75t_R out1 (.A(link4), .Y(scan_out[1]));
  TIELOx1_ASAP7_75t_R tie (.L(stray));

  // chain 2 has a flop on the falling edge, which passes its bit on half a cycle early
  INVx1_ASAP7_75t_R falling (.A(clk), .Y(clk_n));
  SDFHx1_ASAP7_75t_R first2 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(link5));
  SDFHx1_ASAP7_75t_R middle2 (.CLK(clk_n), .D(data_in), .SE(scan_en), .SI(link5), .QN(link6));
  SDFHx1_ASAP7_75t_R last2 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(link6), .QN(link7));
  assign scan_out[2] = link7;
endmodule
