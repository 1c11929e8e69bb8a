// East buffers and verdict crossbar. Each bank writes its verdicts into its
// own six-entry FIFO, and each link has a round-robin arbiter over the banks
// whose FIFO head is for that link, active while the link holds a verdict
// credit. A bank FIFO pops at most one entry a cycle, so a bank's verdicts
// leave in order, and every pop returns one east credit to the bank.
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

  localparam int FILL_W = $clog2(EAST_DEPTH + 1);

  // east FIFOs
  logic [BANKS-1:0]          head_valid;
  bank_verdict_t [BANKS-1:0] head;
  logic [BANKS-1:0]          pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    bank_verdict_t [EAST_DEPTH-1:0] entry;
    logic [EAST_DEPTH-1:0]          write_select;
    logic [EAST_DEPTH-1:0]          read_select;
    logic [FILL_W-1:0]              fill;
    bank_verdict_t                  selected;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_select <= EAST_DEPTH'(1);
        read_select <= EAST_DEPTH'(1);
        fill <= '0;
      end else begin
        if (vlane_valid[b]) begin
          write_select <= {write_select[EAST_DEPTH-2:0], write_select[EAST_DEPTH-1]};
        end
        if (pop[b]) begin
          read_select <= {read_select[EAST_DEPTH-2:0], read_select[EAST_DEPTH-1]};
        end
        fill <= fill + FILL_W'(vlane_valid[b]) - FILL_W'(pop[b]);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < EAST_DEPTH; i++) begin
        if (vlane_valid[b] && write_select[i]) begin
          entry[i] <= vlane_verdict[b];
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int i = 0; i < EAST_DEPTH; i++) begin
        selected = selected | (read_select[i] ? entry[i] : '0);
      end
    end

    assign head[b] = selected;
    assign head_valid[b] = fill != '0;
  end

  // one round-robin arbiter per link, as in the command crossbar
  logic [PORTS-1:0][BANKS-1:0] request;
  logic [PORTS-1:0][BANKS-1:0] grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    logic [BANKS-1:0] priority_mask;
    logic [BANKS-1:0] masked;
    logic [VRD_W-1:0] selected;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign request[p][b] = link_ready[p] & head_valid[b] & (head[b].port == 2'(p));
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
