// East buffers and verdict crossbar. Each bank writes its verdicts into its
// own six-entry buffer. A buffer entry may leave once no older entry of the
// same context waits in that buffer, and its link holds a verdict credit;
// of those, the oldest is the bank's offer. Each link has a round-robin
// arbiter over the banks whose offer is for that link. A buffer pops at most
// one entry a cycle, so every pop returns one east credit to the bank. A
// link without credits thus holds back only its own entries and the later
// entries of their contexts.
module fre_vrd_xbar
  import fre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [BANKS-1:0]            vlane_valid,
  input  bank_verdict_t [BANKS-1:0]   vlane_verdict,
  output logic [BANKS-1:0]            east_credit_return,
  input  logic [PORTS-1:0]            link_ready,
  output logic [PORTS-1:0]            link_valid,
  output logic [PORTS-1:0][VRD_W-1:0] link_verdict
);

  // All entries of one bank's buffer share the bank bits of their context,
  // so the row bits of the context tell its contexts apart.
  localparam int ROW_LSB = VRD_CONTEXT_LSB + $clog2(BANKS);
  localparam int ROW_W = 11 - $clog2(BANKS);

  // east buffers
  logic [BANKS-1:0]          head_valid;
  bank_verdict_t [BANKS-1:0] head;
  logic [BANKS-1:0]          pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    // An entry keeps the link and the verdict word without the bank bits of
    // its context, which are b for every verdict of this bank.
    localparam int KEPT_W = 2 + VRD_W - $clog2(BANKS);

    logic [EAST_DEPTH-1:0][KEPT_W-1:0] entry;
    logic [EAST_DEPTH-1:0][1:0]        entry_port;
    logic [EAST_DEPTH-1:0][ROW_W-1:0]  entry_row;
    logic [EAST_DEPTH-1:0]             valid;
    // For i < j: older[i][j], entry i was written before entry j, and
    // same[i][j], entries i and j hold the same context.
    logic [EAST_DEPTH-1:0][EAST_DEPTH-1:0] older;
    logic [EAST_DEPTH-1:0][EAST_DEPTH-1:0] same;
    // For i and j apart: behind[i][j], entry j was written before entry i,
    // and alike[i][j], entries i and j hold the same context.
    logic [EAST_DEPTH-1:0][EAST_DEPTH-1:0] behind;
    logic [EAST_DEPTH-1:0][EAST_DEPTH-1:0] alike;
    logic [EAST_DEPTH-1:0]             match;
    logic [EAST_DEPTH-1:0]             write_select;
    logic [EAST_DEPTH-1:0]             ready;
    logic [EAST_DEPTH-1:0]             offer;
    logic [KEPT_W-1:0]                 selected;
    logic [KEPT_W-1:0]                 incoming;

    assign incoming = {vlane_verdict[b].port, vlane_verdict[b].word[VRD_W-1:ROW_LSB],
                       vlane_verdict[b].word[VRD_CONTEXT_LSB-1:0]};

    for (genvar i = 0; i < EAST_DEPTH; i++) begin : g_entry
      assign entry_port[i] = entry[i][KEPT_W-1 -: 2];
      assign entry_row[i] = entry[i][VRD_CONTEXT_LSB +: ROW_W];
      // the new verdict against the context of each entry
      assign match[i] = vlane_verdict[b].word[ROW_LSB +: ROW_W] == entry_row[i];
    end

    // The relations are spelled out for each pair of entries, with constant
    // indices throughout.
    for (genvar i = 0; i < EAST_DEPTH; i++) begin : g_row
      for (genvar j = 0; j < EAST_DEPTH; j++) begin : g_col
        if (i < j) begin : g_before
          assign behind[i][j] = !older[i][j];
          assign alike[i][j] = same[i][j];
        end else if (i > j) begin : g_after
          assign behind[i][j] = older[j][i];
          assign alike[i][j] = same[j][i];
        end else begin : g_self
          assign behind[i][j] = 1'b0;
          assign alike[i][j] = 1'b0;
        end
      end
    end

    // The lowest free entry takes a new verdict. The bank issues only with
    // an east credit, so one is free whenever a verdict comes.
    always_comb begin
      write_select = '0;
      for (int i = EAST_DEPTH - 1; i >= 0; i--) begin
        if (!valid[i]) begin
          write_select = EAST_DEPTH'(1) << i;
        end
      end
    end

    // An entry is ready when its link holds a credit and no older entry of
    // its context waits, whatever that entry's link. The offer is the oldest
    // ready entry.
    for (genvar i = 0; i < EAST_DEPTH; i++) begin : g_select
      assign ready[i] = valid[i] & link_ready[entry_port[i]] & ~|(valid & behind[i] & alike[i]);
      assign offer[i] = ready[i] & ~|(ready & behind[i]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~(pop[b] ? offer : '0)) | (vlane_valid[b] ? write_select : '0);
      end
    end

    // A new entry is younger than every entry in the buffer, and its context
    // is compared with theirs once, as it is written. The order and context
    // of free entries do not matter.
    for (genvar i = 0; i < EAST_DEPTH; i++) begin : g_pair_row
      for (genvar j = i + 1; j < EAST_DEPTH; j++) begin : g_pair
        always_ff @(posedge clk) begin
          if (vlane_valid[b] && write_select[j]) begin
            older[i][j] <= 1'b1;
            same[i][j] <= match[i];
          end else if (vlane_valid[b] && write_select[i]) begin
            older[i][j] <= 1'b0;
            same[i][j] <= match[j];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < EAST_DEPTH; i++) begin
        if (vlane_valid[b] && write_select[i]) begin
          entry[i] <= incoming;
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int i = 0; i < EAST_DEPTH; i++) begin
        selected = selected | (offer[i] ? entry[i] : '0);
      end
    end

    assign head[b].port = selected[KEPT_W-1 -: 2];
    assign head[b].word = {selected[KEPT_W-3:VRD_CONTEXT_LSB], 3'(b), selected[VRD_CONTEXT_LSB-1:0]};
    assign head_valid[b] = offer != '0;
  end

  // one round-robin arbiter per link, as in the command crossbar
  logic [PORTS-1:0][BANKS-1:0] request;
  logic [PORTS-1:0][BANKS-1:0] grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    logic [BANKS-1:0] priority_mask;
    logic [BANKS-1:0] masked;
    logic [VRD_W-1:0] selected;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign request[p][b] = head_valid[b] & (head[b].port == 2'(p));
    end

    assign masked = request[p] & priority_mask;
    assign grant[p] = (masked != '0) ? (masked & (~masked + 1'b1)) : (request[p] & (~request[p] + 1'b1));
    assign link_valid[p] = grant[p] != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else if (link_valid[p]) begin
        priority_mask <= ~(grant[p] | (grant[p] - 1'b1));
      end
    end

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | (grant[p][b] ? head[b].word : '0);
      end
    end

    assign link_verdict[p] = selected;
  end

  // pops and east credits
  always_comb begin
    pop = '0;
    for (int p = 0; p < PORTS; p++) begin
      pop = pop | grant[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east_credit_return <= '0;
    end else begin
      east_credit_return <= pop;
    end
  end

endmodule
