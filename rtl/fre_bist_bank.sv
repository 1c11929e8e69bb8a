// BIST port of one record macro. It registers the operation sent by the
// controller, expands the background locally and drives the macro. Each read
// is checked in the next cycle, when rd_out is valid, against the expected
// word and is folded into the signature. Outside BIST the clock is gated.
module fre_bist_bank
  import fre_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             run_start,
  input  logic             op_write,
  input  logic             op_read,
  input  logic [7:0]       op_address,
  input  logic [1:0]       op_background,
  input  logic             op_invert,
  input  logic             op_clear,
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_address,
  output logic [REC_W-1:0] sram_wdata,
  input  logic [REC_W-1:0] sram_rdata,
  output logic             fail,
  output logic             fail_pulse,
  output logic [7:0]       fail_row,
  output logic [31:0]      signature
);

  logic       check;
  logic [3:0] pattern;
  logic [3:0] expected;
  logic [7:0] check_row;

  // clock gate
  logic clock_enable;
  logic bank_clk;

  // Reset is part of the enable, because every register resets synchronously.
  assign clock_enable = rst | run_start | op_write | op_read | op_clear | sram_ce | check | fail_pulse;

  fre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  // background nibble: Johnson states 0x0, 0x1, 0x3, 0x7
  logic [3:0] nibble;

  assign nibble = {1'b0, &op_background, op_background[1], |op_background};

  // operation stage
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= op_write | op_read | op_clear;
      sram_we <= op_write | op_clear;
    end
  end

  always_ff @(posedge bank_clk) begin
    sram_address <= op_address;
    pattern <= op_clear ? 4'd0 : nibble ^ {4{op_invert}};
  end

  assign sram_wdata = {32{pattern}};

  // compare stage, in the cycle after the read
  logic        mismatch;
  logic [31:0] folded;
  logic [31:0] signature_next;

  assign mismatch = |(sram_rdata ^ {32{expected}});
  assign folded = sram_rdata[31:0] ^ sram_rdata[63:32] ^ sram_rdata[95:64] ^ sram_rdata[127:96];
  assign signature_next = {signature[30:0], 1'b0} ^ (signature[31] ? SIGN_POLY : 32'd0) ^ folded;

  always_ff @(posedge bank_clk) begin
    expected <= pattern;
    check_row <= sram_address;
    fail_row <= check_row;
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      check <= 1'b0;
      fail <= 1'b0;
      fail_pulse <= 1'b0;
      signature <= 32'd0;
    end else begin
      check <= sram_ce & ~sram_we;
      fail_pulse <= check & mismatch;
      if (run_start) begin
        fail <= 1'b0;
      end else if (check && mismatch) begin
        fail <= 1'b1;
      end
      if (run_start) begin
        signature <= 32'hFFFF_FFFF;
      end else if (check) begin
        signature <= signature_next;
      end
    end
  end

endmodule
