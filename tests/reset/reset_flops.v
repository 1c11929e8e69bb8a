// Output delay for the kit flops in the netlist run
`timescale 1ns / 1ps

// The clock trees are zero delay in this run, so a leaf that is a few
// buffers deeper than another gets its edge later in the same time step. A
// flop output that changed at once could then be caught by such a leaf. Each
// flop therefore wraps the kit model and moves its output 10 ps past the edge.

module SDFHx1_ASAP7_75t_R_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;

  SDFHx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx2_ASAP7_75t_R_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;

  SDFHx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx3_ASAP7_75t_R_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;

  SDFHx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx4_ASAP7_75t_R_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;

  SDFHx4_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule
