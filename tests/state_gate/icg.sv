module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic state;

  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;

endmodule
