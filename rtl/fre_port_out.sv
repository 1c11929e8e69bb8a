// Verdict link output register and verdict credit counter
module fre_port_out
  import fre_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [VRD_W-1:0] in_verdict,
  output logic             ready,
  output logic             vrd_valid,
  output logic [VRD_W-1:0] vrd_data,
  input  logic             vrd_credit
);

  localparam int CREDIT_W = $clog2(VERDICT_CREDITS + 1);

  logic                credit_in;
  logic [CREDIT_W-1:0] credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_valid <= 1'b0;
      credit_in <= 1'b0;
      credits <= CREDIT_W'(VERDICT_CREDITS);
    end else begin
      vrd_valid <= in_valid;
      credit_in <= vrd_credit;
      credits <= credits - CREDIT_W'(in_valid) + CREDIT_W'(credit_in);
    end
  end

  always_ff @(posedge clk) begin
    vrd_data <= in_verdict;
  end

  assign ready = credits != '0;

endmodule
