// Command queue of one bank. It is a collapsing queue: entry 0 is always the
// oldest, an issued entry is squeezed out by shifting the younger ones down,
// and new commands land on the first free entry. The oldest issuable entry is
// then a fixed-priority pick over the entry index, which keeps the path from
// the entry registers to the SRAM address short, and the starvation counter
// only has to watch entry 0.
module fre_conflict_queue
  import fre_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  bank_cmd_t  in_cmd,
  output logic       slot_free,
  input  logic       issue_enable,
  input  logic       upd_valid,
  input  logic [7:0] upd_row,
  input  logic       wr_valid,
  input  logic [7:0] wr_row,
  output logic       issue_valid,
  output bank_cmd_t  issue_cmd,
  output logic       issue_forward,
  output logic       empty
);

  localparam int COUNT_W = $clog2(FORWARD_LIMIT + 1);

  bank_cmd_t [QUEUE_DEPTH-1:0] entry_cmd;
  logic [QUEUE_DEPTH-1:0]      entry_valid;
  logic [COUNT_W-1:0]          pass_count;
  logic                        forward_stop;

  assign forward_stop = pass_count == COUNT_W'(FORWARD_LIMIT);

  // issue conditions
  // Reads wait while WRITE holds any command, because the single port is
  // busy then. That also keeps a read off a row being written, so wr_row is
  // not used.
  // Two entries of one row are issuable under the same conditions, except
  // that only entry 0 may forward past the limit. The older one therefore
  // wins whenever the younger could go, and the oldest-first pick keeps the
  // order of a row without comparing entries with each other.
  logic [QUEUE_DEPTH-1:0] matches_update;
  logic [QUEUE_DEPTH-1:0] forward_ok;
  logic [QUEUE_DEPTH-1:0] issuable;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign matches_update[i] = upd_valid & (entry_cmd[i].row == upd_row);
    assign forward_ok[i] = (i == 0) | !forward_stop;
    assign issuable[i] = issue_enable & entry_valid[i] & (matches_update[i] ? forward_ok[i] : !wr_valid);
  end

  // oldest issuable entry
  logic [QUEUE_DEPTH-1:0] grant;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_grant
    localparam logic [QUEUE_DEPTH-1:0] OLDER = (QUEUE_DEPTH'(1) << i) - QUEUE_DEPTH'(1);

    assign grant[i] = issuable[i] & !(|(issuable & OLDER));
  end

  always_comb begin
    issue_cmd = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      issue_cmd = issue_cmd | ({$bits(bank_cmd_t){grant[i]}} & entry_cmd[i]);
    end
  end

  assign issue_valid = |issuable;
  assign issue_forward = |(grant & matches_update);
  assign slot_free = issue_valid;
  assign empty = !entry_valid[0];

  // collapse and fill
  logic [QUEUE_DEPTH-1:0] valid_up;
  logic [QUEUE_DEPTH-1:0] shift;
  logic [QUEUE_DEPTH-1:0] valid_kept;
  logic [QUEUE_DEPTH-1:0] load;

  assign valid_up = {1'b0, entry_valid[QUEUE_DEPTH-1:1]};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_next
    localparam logic [QUEUE_DEPTH-1:0] UP_TO = (QUEUE_DEPTH'(2) << i) - QUEUE_DEPTH'(1);

    assign shift[i] = |(grant & UP_TO);
    assign valid_kept[i] = shift[i] ? valid_up[i] : entry_valid[i];

    if (i == 0) begin : g_head
      assign load[i] = in_valid & !valid_kept[i];
    end else begin : g_body
      assign load[i] = in_valid & !valid_kept[i] & valid_kept[i - 1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= valid_kept[i] | load[i];
      end
    end

    if (i == QUEUE_DEPTH - 1) begin : g_tail
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry_cmd[i] <= in_cmd;
        end
      end
    end else begin : g_shift
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry_cmd[i] <= in_cmd;
        end else if (shift[i]) begin
          entry_cmd[i] <= entry_cmd[i + 1];
        end
      end
    end
  end

  // forwards past a blocked entry 0
  // Entry 0 can only be passed while it waits for the write port, so every
  // issue that is not entry 0 counts against it.
  always_ff @(posedge clk) begin
    if (rst || grant[0] || !entry_valid[0]) begin
      pass_count <= '0;
    end else if (issue_valid) begin
      pass_count <= pass_count + COUNT_W'(1);
    end
  end

endmodule
