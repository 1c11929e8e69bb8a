// Command crossbar from the four port buffers to the eight bank lanes. Each
// port requests one bank a cycle: its head's bank when that bank holds a
// queue slot, and otherwise its second entry's bank when that one differs
// and holds a slot. Each bank has a round-robin arbiter over the ports that
// request it and grants only while dispatch is enabled. A slot is spent per
// dispatch and comes back with the bank's slot_free pulse, which is
// registered here first.
module fre_cmd_xbar
  import fre_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  dispatch_enable,
  input  logic [PORTS-1:0]      head_valid,
  input  logic [PORTS-1:0][2:0] head_bank,
  input  bank_cmd_t [PORTS-1:0] head_cmd,
  output logic [PORTS-1:0]      head_take,
  input  logic [PORTS-1:0]      second_valid,
  input  logic [PORTS-1:0][2:0] second_bank,
  input  bank_cmd_t [PORTS-1:0] second_cmd,
  output logic [PORTS-1:0]      second_take,
  output logic [BANKS-1:0]      lane_valid,
  output bank_cmd_t [BANKS-1:0] lane_cmd,
  input  logic [BANKS-1:0]      slot_free,
  output logic                  drained
);

  localparam int SLOT_W = $clog2(QUEUE_DEPTH + 1);

  // queue slots per bank
  logic [BANKS-1:0][SLOT_W-1:0] slots;
  logic [BANKS-1:0]             slot_return;
  logic [BANKS-1:0]             slot_open;
  logic [BANKS-1:0]             slot_open_next;
  logic [BANKS-1:0]             slot_last;
  logic [BANKS-1:0]             slots_home;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_last[b] = slots[b] == SLOT_W'(1);
      slots_home[b] = slots[b] == SLOT_W'(QUEUE_DEPTH);
    end
  end

  // head or second entry per port
  logic [PORTS-1:0][BANKS-1:0] head_decode;
  logic [PORTS-1:0][BANKS-1:0] second_decode;
  logic [PORTS-1:0]            head_blocked;
  logic [PORTS-1:0]            head_blocked_next;
  logic [PORTS-1:0]            use_second;
  bank_cmd_t [PORTS-1:0]       offered;

  // A second entry for the head's bank finds that bank without a slot, so
  // the rule that its bank must differ needs no compare of its own.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_decode[p] = head_valid[p] ? (BANKS'(1) << head_bank[p]) : '0;
      second_decode[p] = BANKS'(1) << second_bank[p];
      use_second[p] = head_blocked[p] & second_valid[p];
      offered[p] = use_second[p] ? second_cmd[p] : head_cmd[p];
    end
  end

  // one round-robin arbiter per bank
  logic [BANKS-1:0][PORTS-1:0] request;
  logic [BANKS-1:0][PORTS-1:0] grant;
  logic [BANKS-1:0]            dispatch;
  bank_cmd_t [BANKS-1:0]       lane_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] priority_mask;
    logic [PORTS-1:0] masked;
    bank_cmd_t        selected;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      // A blocked head cannot match an open bank, so the two terms never
      // request two banks for one port.
      assign request[b][p] = dispatch_enable & slot_open[b] & (head_decode[p][b] | (use_second[p] & second_decode[p][b]));
    end

    // The mask holds the ports after the last winner, and only when none of
    // them requests does the lowest requester win.
    assign masked = request[b] & priority_mask;
    assign grant[b] = (masked != '0) ? (masked & (~masked + 1'b1)) : (request[b] & (~request[b] + 1'b1));
    assign dispatch[b] = grant[b] != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else if (dispatch[b]) begin
        priority_mask <= ~(grant[b] | (grant[b] - 1'b1));
      end
    end

    always_comb begin
      selected = '0;
      for (int p = 0; p < PORTS; p++) begin
        selected = selected | (grant[b][p] ? offered[p] : '0);
      end
    end

    assign lane_next[b] = selected;
  end

  logic [PORTS-1:0] granted;

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | grant[b];
    end
  end

  assign head_take = granted & ~use_second;
  assign second_take = granted & use_second;

  // lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    lane_cmd <= lane_next;
  end

  // slot counters
  // slot_open repeats slots != 0 in flops of its own, so that the requests
  // and the head lookup below start at a flop and not at a counter compare.
  assign slot_open_next = slot_return | (slot_open & ~(slot_last & dispatch));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_return <= '0;
      slot_open <= '1;
      for (int b = 0; b < BANKS; b++) begin
        slots[b] <= SLOT_W'(QUEUE_DEPTH);
      end
    end else begin
      slot_return <= slot_free;
      slot_open <= slot_open_next;
      for (int b = 0; b < BANKS; b++) begin
        slots[b] <= slots[b] - SLOT_W'(dispatch[b]) + SLOT_W'(slot_return[b]);
      end
    end
  end

  // Whether each head's bank is out of slots is looked up one cycle early,
  // to keep the lookup off the ARB path. Next cycle's head is the second
  // entry when the head leaves now and the same head otherwise. The guess can
  // only be wrong for a buffer that will hold one entry or none, and then
  // there is no second entry to offer, so use_second also needs second_valid.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (head_take[p]) begin
        head_blocked_next[p] = (second_decode[p] & slot_open_next) == '0;
      end else begin
        head_blocked_next[p] = (head_decode[p] & slot_open_next) == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_blocked <= '0;
    end else begin
      head_blocked <= head_blocked_next;
    end
  end

  // A command in a lane register has already spent its slot, so full
  // counters also mean empty lanes.
  assign drained = &slots_home;

endmodule
