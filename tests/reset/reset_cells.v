// Four-state models of the kit cells that the RTL instantiates by name

module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule

module HB4xp67_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// The enable latch is transparent while CLK is low, as in the kit cell.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1)
      enable_latched = 1'bx;

  assign GCLK = CLK & enable_latched;
endmodule
