// Command link input. The link is sampled by the IN register at the pins,
// and a valid command is written in the next cycle into a four-entry buffer
// that keeps its entries in age order from index 0. The crossbar sees the
// two oldest entries (head and second) and takes at most one of them a cycle.
// Every entry that leaves the buffer, and every credit granted after reset,
// becomes one pulse on cmd_credit, at most one per cycle.
module fre_port_in
  import fre_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic             cmd_credit,
  input  logic             credit_grant,
  output logic             head_valid,
  output logic [2:0]       head_bank,
  output bank_cmd_t        head_cmd,
  input  logic             head_take,
  output logic             second_valid,
  output logic [2:0]       second_bank,
  output bank_cmd_t        second_cmd,
  input  logic             second_take
);

  localparam int OWED_W = $clog2(PORT_DEPTH + 1);

  // IN register
  logic             in_valid;
  logic [CMD_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= cmd_data;
  end

  // command buffer, oldest entry at index 0
  logic [PORT_DEPTH-1:0]            entry_valid;
  logic [PORT_DEPTH-1:0][CMD_W-1:0] entry_data;
  logic [PORT_DEPTH-1:0]            above_valid;
  logic [PORT_DEPTH-1:0][CMD_W-1:0] above_data;
  logic [PORT_DEPTH-1:0]            move_down;
  logic                             leaving;
  logic [PORT_DEPTH-1:0]            kept_valid;
  logic [PORT_DEPTH-1:0][CMD_W-1:0] kept_data;
  logic [PORT_DEPTH-1:0]            top_entry;
  logic [PORT_DEPTH-1:0]            free_entry;
  logic [PORT_DEPTH-1:0]            write_entry;

  assign above_valid = {1'b0, entry_valid[PORT_DEPTH-1:1]};
  assign above_data = {in_data, entry_data[PORT_DEPTH-1:1]};

  // The entries above the one that leaves move down by one, so the head
  // stays in place when the second entry is taken and the order is kept.
  assign leaving = head_take | second_take;
  assign move_down = {{(PORT_DEPTH - 1){leaving}}, head_take};

  always_comb begin
    for (int i = 0; i < PORT_DEPTH; i++) begin
      kept_valid[i] = move_down[i] ? above_valid[i] : entry_valid[i];
      kept_data[i] = move_down[i] ? above_data[i] : entry_data[i];
    end
  end

  // The valid entries always form a run from index 0, so a new command goes
  // to the topmost valid entry when one leaves and to the lowest free one
  // otherwise. A command sent without a credit finds no entry and is lost.
  assign top_entry = entry_valid & ~above_valid;
  assign free_entry = ~entry_valid & {entry_valid[PORT_DEPTH-2:0], 1'b1};
  assign write_entry = in_valid ? (leaving ? top_entry : free_entry) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | write_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORT_DEPTH; i++) begin
      entry_data[i] <= write_entry[i] ? in_data : kept_data[i];
    end
  end

  // head and second entry, straight from the buffer flops
  function automatic bank_cmd_t lane_command(input logic [CMD_W-1:0] data);
    bank_cmd_t command;
    command.tag = data[CMD_TAG_LSB +: 12];
    command.last = data[CMD_LAST_BIT];
    command.end_offset = data[CMD_END_LSB +: 16];
    command.first = data[CMD_FIRST_LSB +: 16];
    command.row = data[CMD_CONTEXT_LSB + 3 +: 8];
    command.port = 2'(PORT);
    return command;
  endfunction

  assign head_valid = entry_valid[0];
  assign head_bank = entry_data[0][CMD_CONTEXT_LSB +: 3];
  assign head_cmd = lane_command(entry_data[0]);

  assign second_valid = entry_valid[1];
  assign second_bank = entry_data[1][CMD_CONTEXT_LSB +: 3];
  assign second_cmd = lane_command(entry_data[1]);

  // credit return
  logic [OWED_W-1:0] owed;
  logic              credit_send;

  assign credit_send = credit_grant | leaving | (owed != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      cmd_credit <= 1'b0;
    end else begin
      owed <= owed + (credit_grant ? OWED_W'(PORT_DEPTH) : '0) + OWED_W'(leaving) - OWED_W'(credit_send);
      cmd_credit <= credit_send;
    end
  end

endmodule
