// Two-flop synchronizer for a level
module fre_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  // The stages have no reset. After a reset of this side they must still
  // show the far side's true level, or a stale handshake could look idle.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], in};
  end

  assign out = stage[1];

endmodule
