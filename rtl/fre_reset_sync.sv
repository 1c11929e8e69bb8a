// Reset pin synchronizer, active-high synchronous reset out
module fre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_seen;

  fre_sync u_sync (
    .clk (clk),
    .in  (~rst_n),
    .out (reset_seen)
  );

  assign rst = reset_seen & ~test_mode;

endmodule
