`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  input ENA, SE, CLK;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
