// Register ring node, one register stage on the ring clock. A request whose
// hop has not reached zero is forwarded with hop decremented and responses
// pass unchanged. A request for this node starts a register access when the
// node is free and turns into a busy response otherwise. The answer of an
// access waits in the node until a slot would leave empty.
module fre_ring_node
  import fre_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              access_start,
  output logic              access_write,
  output logic [3:0]        access_address,
  output logic [31:0]       access_data,
  input  logic              access_busy,
  input  logic              response_valid,
  input  logic [1:0]        response_status,
  input  logic [31:0]       response_data
);

  // ring packet, most significant field first
  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  address;
    logic [1:0]  status;
    logic        write;
    logic        response;
    logic [3:0]  tag;
    logic [3:0]  hop;
  } packet_t;

  packet_t in_packet;
  packet_t out_next;

  assign in_packet = packet_t'(ring_in_data);

  // slot decision
  logic take;
  logic serving;
  logic answer_held;
  logic answer_due;
  logic send_answer;

  assign take = ring_in_valid & ~in_packet.response & (in_packet.hop == 4'd0);

  // A request met during reset is dropped with its slot, so that it cannot
  // load the access words while the core side may still be reading them.
  assign access_start = take & ~serving & ~access_busy & ~rst;

  assign access_write = in_packet.write;
  assign access_address = in_packet.address;
  assign access_data = in_packet.data;

  assign answer_due = answer_held | response_valid;
  assign send_answer = answer_due & ~ring_in_valid;

  // the taken request, kept for its answer
  logic [3:0] held_tag;
  logic       held_write;
  logic [3:0] held_address;

  always_ff @(posedge clk) begin
    if (access_start) begin
      held_tag <= in_packet.tag;
      held_write <= in_packet.write;
      held_address <= in_packet.address;
    end
  end

  // outgoing packet
  always_comb begin
    out_next = in_packet;
    if (!ring_in_valid) begin
      out_next.hop = 4'd0;
      out_next.tag = held_tag;
      out_next.response = 1'b1;
      out_next.write = held_write;
      out_next.status = response_status;
      out_next.address = held_address;
      out_next.data = response_data;
    end else if (!in_packet.response && in_packet.hop != 4'd0) begin
      out_next.hop = in_packet.hop - 4'd1;
    end else if (!in_packet.response) begin
      out_next.response = 1'b1;
      out_next.status = STATUS_BUSY;
      out_next.data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_next;
  end

  // The answer fields are read from fre_regs when the packet is sent. They
  // hold from response_valid until the next access_start, which cannot come
  // before the answer has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      serving <= 1'b0;
      answer_held <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~access_start) | send_answer;
      serving <= (serving | access_start) & ~send_answer;
      answer_held <= answer_due & ~send_answer;
    end
  end

endmodule
