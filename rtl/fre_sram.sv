// Record macro of one bank, shared by the pipeline and the BIST engine
module fre_sram
  import fre_pkg::*;
(
  input  logic             clk,
  input  logic             bist_select,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_address,
  input  logic [REC_W-1:0] func_wdata,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_address,
  input  logic [REC_W-1:0] bist_wdata,
  output logic [REC_W-1:0] rdata
);

  logic             ce;
  logic             we;
  logic [7:0]       address;
  logic [REC_W-1:0] wdata;

  assign ce = bist_select ? bist_ce : func_ce;
  assign we = bist_select ? bist_we : func_we;
  assign address = bist_select ? bist_address : func_address;
  assign wdata = bist_select ? bist_wdata : func_wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
