// UPDATE, WRITE and VLANE stages of one bank. A command read from the SRAM in
// ISSUE meets its record in UPDATE, or takes the record just merged by the
// command ahead of it when the queue issued it as a forward. Every command
// writes its record back in WRITE and hands its verdict to the east in VLANE.
// Issue is held off while every east buffer entry of the bank is spoken for.
// The data registers load in every cycle, and only the valid bits are reset.
module fre_bank_pipe
  import fre_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             issue_valid,
  input  bank_cmd_t        issue_cmd,
  input  logic             issue_forward,
  output logic             issue_enable,
  output logic             upd_valid,
  output logic [7:0]       upd_row,
  output logic             wr_valid,
  output logic [7:0]       wr_row,
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_address,
  output logic [REC_W-1:0] sram_wdata,
  input  logic [REC_W-1:0] sram_rdata,
  input  logic             east_credit_return,
  output logic             vlane_valid,
  output bank_verdict_t    vlane_verdict,
  output logic             idle
);

  localparam int CREDIT_W = $clog2(EAST_DEPTH + 1);

  // east credits
  // The enable is registered from the next count, because the count's
  // compare sat at the head of the queue's select and clock-gate path.
  logic [CREDIT_W-1:0] credit_count;
  logic [CREDIT_W-1:0] credit_next;
  logic                credit_available;

  assign credit_next = credit_count - CREDIT_W'(issue_valid) + CREDIT_W'(east_credit_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= CREDIT_W'(EAST_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credit_count <= credit_next;
      credit_available <= credit_next != '0;
    end
  end

  assign issue_enable = credit_available;

  // ISSUE to UPDATE
  bank_cmd_t upd_cmd;
  logic      upd_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_cmd <= issue_cmd;
    upd_forward <= issue_forward;
  end

  assign upd_row = upd_cmd.row;

  // UPDATE
  logic [REC_W-1:0] wr_record;
  logic [REC_W-1:0] record;
  logic [REC_W-1:0] record_next;
  logic [1:0]       code;
  logic [1:0]       ranges;
  logic [11:0]      fragments;
  logic             record_last;

  assign record = upd_forward ? wr_record : sram_rdata;

  fre_record_update u_record_update (
    .record_in  (record),
    .first      (upd_cmd.first),
    .end_offset (upd_cmd.end_offset),
    .last       (upd_cmd.last),
    .record_out (record_next),
    .code       (code),
    .ranges     (ranges),
    .fragments  (fragments),
    .last_out   (record_last)
  );

  logic [VRD_W-1:0] verdict_word;
  bank_verdict_t    verdict;

  assign verdict_word[VRD_TAG_LSB +: 12] = upd_cmd.tag;
  assign verdict_word[VRD_CONTEXT_LSB +: 11] = {upd_cmd.row, 3'(BANK)};
  assign verdict_word[VRD_CODE_LSB +: 2] = code;
  assign verdict_word[VRD_RANGES_LSB +: 2] = ranges;
  assign verdict_word[VRD_FRAGMENTS_LSB +: 12] = fragments;
  assign verdict_word[VRD_LAST_BIT] = record_last;
  assign verdict.port = upd_cmd.port;
  assign verdict.word = verdict_word;

  // UPDATE to WRITE
  bank_verdict_t wr_verdict;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_record <= record_next;
    wr_verdict <= verdict;
  end

  assign wr_row = wr_verdict.word[VRD_CONTEXT_LSB + 3 +: 8];

  // SRAM port
  // The queue starts no read while WRITE is busy, so the write owns the port
  // whenever wr_valid is set.
  assign sram_ce = wr_valid | (issue_valid & !issue_forward);
  assign sram_we = wr_valid;
  assign sram_address = wr_valid ? wr_row : issue_cmd.row;
  assign sram_wdata = wr_record;

  // WRITE to VLANE
  always_ff @(posedge clk) begin
    if (rst) begin
      vlane_valid <= 1'b0;
    end else begin
      vlane_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    vlane_verdict <= wr_verdict;
  end

  assign idle = !upd_valid & !wr_valid & !vlane_valid;

endmodule
