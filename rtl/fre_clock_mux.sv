// Clock multiplexer from fixed kit cells
module fre_clock_mux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  // The kit has no clock mux, so an AND-OR cell is instantiated rather than
  // left to synthesis. With both clocks low its output stays low whatever
  // the select does, and every select of these muxes changes only then.
  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
