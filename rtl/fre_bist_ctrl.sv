// BIST and record clearing sequencer. After every core reset it owns the
// SRAM ports, writes zero to all rows and then grants the command credits. A
// bist_start from the registers stops dispatch, waits for the banks to
// drain, runs March C- once per background and clears the records again.
// Only the operation, row and background step go to the banks.
module fre_bist_ctrl
  import fre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  drained,
  input  logic [BANKS-1:0]      bank_idle,
  output logic                  dispatch_enable,
  output logic                  bist_owns,
  output logic                  credit_grant,
  output logic                  run_start,
  output logic                  op_write,
  output logic                  op_read,
  output logic [7:0]            op_address,
  output logic [1:0]            op_background,
  output logic                  op_invert,
  output logic                  op_clear,
  input  logic [BANKS-1:0]      bank_fail,
  input  logic [BANKS-1:0]      bank_fail_pulse,
  input  logic [BANKS-1:0][7:0] bank_fail_row,
  output logic                  clearing,
  output logic                  running,
  output logic                  done,
  output logic                  pass,
  output logic                  fail_valid,
  output logic [7:0]            fail_row,
  output logic [2:0]            fail_bank
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    CLEAR,
    FLUSH
  } state_t;

  state_t     state;
  logic [7:0] row;
  logic [2:0] element;
  logic [1:0] background;
  logic       second;
  logic       quiet;
  logic       after_reset;

  // March C- elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
  // down(r1,w0) up(r0)
  logic pair;
  logic descending;
  logic read_now;
  logic invert_now;
  logic row_done;
  logic element_done;
  logic march_done;

  assign pair = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_now = pair ? ~second : (element == 3'd5);
  assign invert_now = pair & (second ^ ((element == 3'd2) | (element == 3'd4)));
  assign row_done = ~pair | second;
  assign element_done = row_done & (row == 8'd255);
  assign march_done = element_done & (element == 3'd5) & (background == 2'd3);

  // drain check
  logic banks_quiet;
  logic go;

  assign banks_quiet = drained & (&bank_idle);
  assign go = (state == DRAIN) & quiet & banks_quiet;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      row <= 8'd0;
      element <= 3'd0;
      background <= 2'd0;
      second <= 1'b0;
      quiet <= 1'b0;
      after_reset <= 1'b1;
      dispatch_enable <= 1'b0;
      bist_owns <= 1'b1;
      credit_grant <= 1'b0;
      run_start <= 1'b0;
      clearing <= 1'b1;
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      credit_grant <= 1'b0;
      run_start <= 1'b0;
      quiet <= (state == DRAIN) & banks_quiet;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            dispatch_enable <= 1'b0;
            running <= 1'b1;
          end
        end
        DRAIN: begin
          if (go) begin
            state <= MARCH;
            bist_owns <= 1'b1;
            run_start <= 1'b1;
          end
        end
        MARCH: begin
          second <= pair & ~second;
          if (row_done) begin
            row <= row + 8'd1;
          end
          if (element_done) begin
            element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
          end
          if (element_done && element == 3'd5) begin
            background <= background + 2'd1;
          end
          if (march_done) begin
            state <= CLEAR;
            clearing <= 1'b1;
          end
        end
        CLEAR: begin
          row <= row + 8'd1;
          if (row == 8'd255) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          // hold the ports until the last clear has passed the bank register
          row <= row + 8'd1;
          if (row[0]) begin
            state <= IDLE;
            row <= 8'd0;
            bist_owns <= 1'b0;
            dispatch_enable <= 1'b1;
            clearing <= 1'b0;
            after_reset <= 1'b0;
            credit_grant <= after_reset;
            if (!after_reset) begin
              running <= 1'b0;
              done <= 1'b1;
              pass <= ~(|bank_fail);
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operations to the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_clear <= 1'b0;
    end else begin
      op_write <= (state == MARCH) & ~read_now;
      op_read <= (state == MARCH) & read_now;
      op_clear <= (state == CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    op_address <= (descending && state == MARCH) ? ~row : row;
    op_background <= background;
    op_invert <= invert_now;
  end

  // first failing read of the run
  logic [2:0] first_bank;

  always_comb begin
    first_bank = 3'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_fail_pulse[b]) begin
        first_bank = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid <= 1'b0;
      fail_row <= 8'd0;
      fail_bank <= 3'd0;
    end else if (go) begin
      fail_valid <= 1'b0;
      fail_row <= 8'd0;
      fail_bank <= 3'd0;
    end else if (!fail_valid && (|bank_fail_pulse)) begin
      fail_valid <= 1'b1;
      fail_row <= bank_fail_row[first_bank];
      fail_bank <= first_bank;
    end
  end

endmodule
