// Registers behind the ring node. The ring side holds an access behind a
// request level and the core side answers it behind an acknowledge level, a
// four-phase handshake through two-flop synchronizers. Reads and the CONTROL
// write are served in the core domain, on the clock of the BIST controller.
module fre_regs
  import fre_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   core_reset_in_ring,
  input  logic                   ring_reset_in_core,
  input  logic                   access_start,
  input  logic                   access_write,
  input  logic [3:0]             access_address,
  input  logic [31:0]            access_data,
  output logic                   access_busy,
  output logic                   response_valid,
  output logic [1:0]             response_status,
  output logic [31:0]            response_data,
  output logic                   bist_start,
  input  logic                   clearing,
  input  logic                   running,
  input  logic                   done,
  input  logic                   pass,
  input  logic [BANKS-1:0]       bank_fail,
  input  logic                   fail_valid,
  input  logic [7:0]             fail_row,
  input  logic [2:0]             fail_bank,
  input  logic [BANKS-1:0][31:0] bank_signature
);

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  fre_sync u_acknowledge_sync (
    .clk (ring_clk),
    .in  (acknowledge),
    .out (acknowledge_seen)
  );

  fre_sync u_request_sync (
    .clk (core_clk),
    .in  (request),
    .out (request_seen)
  );

  // ring side: access words, held while request is high
  logic       held_write;
  logic [3:0] held_address;
  logic       held_start;

  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      held_write <= access_write;
      held_address <= access_address;
      held_start <= access_data[0];
    end
  end

  // ring side: handshake
  logic pending;
  logic complete;
  logic abort;
  logic raise;
  logic answer_reset;

  assign complete = request & acknowledge_seen;
  assign abort = pending & core_reset_in_ring & ~complete;
  assign raise = (pending | access_start) & ~request & ~acknowledge_seen & ~core_reset_in_ring;

  // During a core reset a stale acknowledge does not hold accesses off,
  // because they are answered on this side and never raise request.
  assign access_busy = pending | (acknowledge_seen & ~core_reset_in_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b0;
      request <= 1'b0;
      response_valid <= 1'b0;
      answer_reset <= 1'b0;
    end else begin
      pending <= (pending | access_start) & ~complete & ~abort;
      request <= (request | raise) & ~complete & ~abort;
      response_valid <= complete | abort;
      if (complete || abort) begin
        answer_reset <= abort;
      end
    end
  end

  // core side: register read
  logic [1:0]  read_status;
  logic [31:0] read_data;

  always_comb begin
    read_status = STATUS_DONE;
    read_data = 32'd0;
    case (held_address)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data = 32'd0;
      REG_STATUS: read_data = {16'd0, bank_fail, 4'd0, pass, done, running, clearing};
      REG_FAIL: read_data = {fail_valid, 20'd0, fail_bank, fail_row};
      4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15: read_data = bank_signature[held_address[2:0]];
      default: read_status = STATUS_BAD_ADDRESS;
    endcase
    if (held_write && held_address != REG_CONTROL) begin
      read_status = STATUS_BAD_ADDRESS;
    end
    if (held_write || read_status != STATUS_DONE) begin
      read_data = 32'd0;
    end
  end

  // core side: handshake
  logic armed;
  logic serve;

  assign serve = armed & request_seen & ~acknowledge & ~ring_reset_in_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      armed <= (armed | ~request_seen) & ~ring_reset_in_core;
      acknowledge <= serve | (acknowledge & request_seen);
      bist_start <= serve & held_write & (held_address == REG_CONTROL) & held_start;
    end
  end

  // The answer word has no reset. The ring side may be sampling it when a
  // core reset comes, so it changes only when an access is served.
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  always_ff @(posedge core_clk) begin
    if (serve && !core_rst) begin
      answer_status <= read_status;
      answer_data <= read_data;
    end
  end

  assign response_status = answer_reset ? STATUS_RESET : answer_status;
  assign response_data = answer_reset ? 32'd0 : answer_data;

endmodule
