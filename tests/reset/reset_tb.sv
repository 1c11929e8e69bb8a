// Four-state reset testbench for the control outputs of fre
`timescale 1ns / 1ps

// One watched output. A control is checked in every cycle of the window, a
// data output only in the cycles in which its valid (QUALIFIER) is 1. Names
// of link ports carry %0d for INDEX.
module reset_watch #(
  parameter NAME = "",
  parameter QUALIFIER = "",
  parameter CLOCK = "",
  parameter int INDEX = -1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             qualified,
  input  logic [WIDTH-1:0] value,
  input  logic             report,
  output logic             failed
);

  int      checked = 0;
  int      unknown = 0;
  realtime first_unknown = 0.0;
  string   name;
  string   qualifier;

  // Written with if and else, because ?: on strings crashes Icarus 13.
  initial begin
    if (INDEX < 0) begin
      name = NAME;
      qualifier = QUALIFIER;
    end else begin
      name = $sformatf(NAME, INDEX);
      qualifier = "";
      if (QUALIFIER != "") begin
        qualifier = $sformatf(QUALIFIER, INDEX);
      end
    end
    if (qualifier == "") begin
      $display("reset_tb: watch %s control %s", name, CLOCK);
    end else begin
      $display("reset_tb: watch %s data %s %s", name, CLOCK, qualifier);
    end
  end

  always @(negedge clk) begin
    if (armed && qualified === 1'b1) begin
      checked++;
      if (^value === 1'bx) begin
        if (unknown == 0) begin
          first_unknown = $realtime;
        end
        unknown++;
      end
    end
  end

  // A data output that was never valid has not been checked at all.
  assign failed = (unknown != 0) || (checked == 0);

  always @(posedge report) begin
    if (unknown != 0) begin
      $display("reset_tb: FAIL %s unknown from %0.3f ns, in %0d of %0d checked cycles",
               name, first_unknown, unknown, checked);
    end else if (checked == 0) begin
      $display("reset_tb: FAIL %s never checked", name);
    end else begin
      $display("reset_tb: ok   %s known in %0d checked cycles", name, checked);
    end
  end

endmodule

module reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_ASSERT = 20.2;
  localparam int  LINKS = 4;
  localparam int  LINK_CREDITS = 4;
  localparam int  COMMANDS = 2;
  localparam int  VERDICT_WAIT = 300;
  localparam int  RING_WAIT = 12;

  // clocks, ring_clk offset so that no two edges meet
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // ports
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [LINKS-1:0]       cmd_valid = '0;
  logic [LINKS-1:0][55:0] cmd_data = '0;
  logic [LINKS-1:0]       cmd_credit;
  logic [LINKS-1:0]       vrd_valid;
  logic [LINKS-1:0][39:0] vrd_data;
  logic [LINKS-1:0]       vrd_credit = '0;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  fre dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd0_valid     (cmd_valid[0]),
    .cmd0_data      (cmd_data[0]),
    .cmd0_credit    (cmd_credit[0]),
    .cmd1_valid     (cmd_valid[1]),
    .cmd1_data      (cmd_data[1]),
    .cmd1_credit    (cmd_credit[1]),
    .cmd2_valid     (cmd_valid[2]),
    .cmd2_data      (cmd_data[2]),
    .cmd2_credit    (cmd_credit[2]),
    .cmd3_valid     (cmd_valid[3]),
    .cmd3_data      (cmd_data[3]),
    .cmd3_credit    (cmd_credit[3]),
    .vrd0_valid     (vrd_valid[0]),
    .vrd0_data      (vrd_data[0]),
    .vrd0_credit    (vrd_credit[0]),
    .vrd1_valid     (vrd_valid[1]),
    .vrd1_data      (vrd_data[1]),
    .vrd1_credit    (vrd_credit[1]),
    .vrd2_valid     (vrd_valid[2]),
    .vrd2_data      (vrd_data[2]),
    .vrd2_credit    (vrd_credit[2]),
    .vrd3_valid     (vrd_valid[3]),
    .vrd3_data      (vrd_data[3]),
    .vrd3_credit    (vrd_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // watched outputs
  logic              core_armed = 1'b0;
  logic              ring_armed = 1'b0;
  logic              report = 1'b0;
  logic [LINKS-1:0]  credit_failed;
  logic [LINKS-1:0]  valid_failed;
  logic [LINKS-1:0]  data_failed;
  logic [2:0]        other_failed;

  for (genvar p = 0; p < LINKS; p++) begin : g_link
    reset_watch #(
      .NAME  ("cmd%0d_credit"),
      .CLOCK ("core_clk"),
      .INDEX (p)
    ) u_credit (
      .clk       (core_clk),
      .armed     (core_armed),
      .qualified (1'b1),
      .value     (cmd_credit[p]),
      .report    (report),
      .failed    (credit_failed[p])
    );

    reset_watch #(
      .NAME  ("vrd%0d_valid"),
      .CLOCK ("core_clk"),
      .INDEX (p)
    ) u_valid (
      .clk       (core_clk),
      .armed     (core_armed),
      .qualified (1'b1),
      .value     (vrd_valid[p]),
      .report    (report),
      .failed    (valid_failed[p])
    );

    reset_watch #(
      .NAME      ("vrd%0d_data"),
      .QUALIFIER ("vrd%0d_valid"),
      .CLOCK     ("core_clk"),
      .INDEX     (p),
      .WIDTH     (40)
    ) u_data (
      .clk       (core_clk),
      .armed     (core_armed),
      .qualified (vrd_valid[p]),
      .value     (vrd_data[p]),
      .report    (report),
      .failed    (data_failed[p])
    );
  end

  reset_watch #(
    .NAME  ("ring_out_valid"),
    .CLOCK ("ring_clk")
  ) u_ring_valid (
    .clk       (ring_clk),
    .armed     (ring_armed),
    .qualified (1'b1),
    .value     (ring_out_valid),
    .report    (report),
    .failed    (other_failed[0])
  );

  reset_watch #(
    .NAME      ("ring_out_data"),
    .QUALIFIER ("ring_out_valid"),
    .CLOCK     ("ring_clk"),
    .WIDTH     (48)
  ) u_ring_data (
    .clk       (ring_clk),
    .armed     (ring_armed),
    .qualified (ring_out_valid),
    .value     (ring_out_data),
    .report    (report),
    .failed    (other_failed[1])
  );

  // Chains are held low outside test mode, so scan_out counts as a control.
  reset_watch #(
    .NAME  ("scan_out"),
    .CLOCK ("core_clk"),
    .WIDTH (16)
  ) u_scan_out (
    .clk       (core_clk),
    .armed     (core_armed),
    .qualified (1'b1),
    .value     (scan_out),
    .report    (report),
    .failed    (other_failed[2])
  );

  // link and ring activity
  int      credits [LINKS];
  int      verdicts = 0;
  int      responses = 0;
  realtime first_credit = 0.0;

  initial begin
    for (int p = 0; p < LINKS; p++) begin
      credits[p] = 0;
    end
  end

  always @(negedge core_clk) begin : count_core
    logic [39:0] word;

    if (core_armed) begin
      for (int p = 0; p < LINKS; p++) begin
        if (cmd_credit[p] === 1'b1) begin
          if (first_credit == 0.0) begin
            first_credit = $realtime;
          end
          credits[p]++;
        end
        if (vrd_valid[p] === 1'b1) begin
          word = vrd_data[p];
          verdicts++;
          $display("reset_tb: verdict on link %0d tag %0d context %0d code %0d ranges %0d fragments %0d at %0.3f ns",
                   p, word[11:0], word[22:12], word[24:23], word[26:25], word[38:27], $realtime);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && ring_out_valid === 1'b1) begin
      responses++;
      $display("reset_tb: ring response tag %0d status %0d data %h at %0.3f ns",
               ring_out_data[7:4], ring_out_data[11:10], ring_out_data[47:16], $realtime);
    end
  end

  // stimulus
  int      core_reset_cycles;
  int      ring_reset_cycles;
  int      idle_cycles;
  int      errors = 0;
  realtime core_release;

  task automatic send_commands();
    for (int k = 0; k < COMMANDS; k++) begin
      @(negedge core_clk);
      for (int p = 0; p < LINKS; p++) begin
        logic [2:0]  bank;
        logic [7:0]  row;
        logic [11:0] tag;

        bank = 3'(2 * p + k);
        row = 8'(37 * p + 5 * k + 1);
        tag = 12'(16 * p + k);
        cmd_valid[p] = 1'b1;
        cmd_data[p] = {tag, 1'b0, 16'd100, 16'd0, row, bank};
      end
    end
    @(negedge core_clk);
    cmd_valid = '0;
    cmd_data = '0;
  endtask

  task automatic ring_read(input logic [3:0] address, input logic [3:0] tag);
    int seen;

    seen = responses;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {32'd0, address, 2'd0, 1'b0, 1'b0, tag, 4'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int cycle = 0; cycle < RING_WAIT && responses == seen; cycle++) begin
      @(negedge ring_clk);
    end
    if (responses == seen) begin
      $display("reset_tb: FAIL no response to the ring read of address %0d", address);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 32;
    end
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) begin
      ring_reset_cycles = 4;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 3000;
    end

    // both resets, asserted between clock edges
    #(RESET_ASSERT);
    $display("reset_tb: before reset cmd_credit %b vrd_valid %b ring_out_valid %b",
             cmd_credit, vrd_valid, ring_out_valid);
    if (^{cmd_credit, vrd_valid, ring_out_valid} !== 1'bx) begin
      $display("reset_tb: FAIL every control is known before reset, so the run is not four-state");
      errors++;
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_reset_cycles * CORE_PERIOD);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        #(ring_reset_cycles * RING_PERIOD);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (5) @(posedge ring_clk);
        ring_armed = 1'b1;
      end
    join
    $display("reset_tb: resets asserted at %0.3f ns, core released at %0.3f ns, ring at %0.3f ns",
             RESET_ASSERT, core_release, $realtime);

    // idle window with the clearing and the credit pulses
    repeat (idle_cycles) @(posedge core_clk);
    $display("reset_tb: first credit pulse at %0.3f ns, %0d core cycles after the core release",
             first_credit, int'((first_credit - core_release) / CORE_PERIOD));
    for (int p = 0; p < LINKS; p++) begin
      if (credits[p] != LINK_CREDITS) begin
        $display("reset_tb: FAIL cmd%0d_credit gave %0d pulses in the idle window, expected %0d",
                 p, credits[p], LINK_CREDITS);
        errors++;
      end
    end

    // a few commands and ring reads, so that the data outputs are checked
    fork
      send_commands();
      begin
        ring_read(4'd0, 4'd1);
        ring_read(4'd2, 4'd2);
        ring_read(4'd3, 4'd3);
        ring_read(4'd8, 4'd4);
      end
    join
    for (int cycle = 0; cycle < VERDICT_WAIT && verdicts < LINKS * COMMANDS; cycle++) begin
      @(posedge core_clk);
    end
    if (verdicts != LINKS * COMMANDS) begin
      $display("reset_tb: FAIL %0d verdicts for %0d commands", verdicts, LINKS * COMMANDS);
      errors++;
    end
    repeat (50) @(posedge core_clk);

    report = 1'b1;
    #0.1;
    $display("reset_tb: %0d verdicts, %0d ring responses, end at %0.3f ns", verdicts, responses, $realtime);
    if (errors == 0 && credit_failed == '0 && valid_failed == '0 && data_failed == '0 && other_failed == '0) begin
      $display("reset_tb: PASS");
    end else begin
      $display("reset_tb: FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $display("reset_tb: FAIL time limit reached at %0.3f ns", $realtime);
    $finish;
  end

endmodule
