// Scan shift of an alternating pattern through every chain, for the shift activity
`timescale 1ps/1ps

module shift_toggle_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 4000;

  int    fill_cycles;
  int    window_cycles;
  string file;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  fre dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd0_valid     (1'b0),
    .cmd0_data      (56'd0),
    .cmd0_credit    (),
    .cmd1_valid     (1'b0),
    .cmd1_data      (56'd0),
    .cmd1_credit    (),
    .cmd2_valid     (1'b0),
    .cmd2_data      (56'd0),
    .cmd2_credit    (),
    .cmd3_valid     (1'b0),
    .cmd3_data      (56'd0),
    .cmd3_credit    (),
    .vrd0_valid     (),
    .vrd0_data      (),
    .vrd0_credit    (1'b1),
    .vrd1_valid     (),
    .vrd1_data      (),
    .vrd1_credit    (1'b1),
    .vrd2_valid     (),
    .vrd2_data      (),
    .vrd2_credit    (1'b1),
    .vrd3_valid     (),
    .vrd3_data      (),
    .vrd3_credit    (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  // The tester changes scan_in at the falling edge, so every chain takes
  // 0, 1, 0, 1 on successive rising edges.
  task automatic shift(input int count);
    repeat (count) begin
      #(PERIOD / 2);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      scan_in = ~scan_in;
    end
  endtask

  // Once the chains are full, each scan_out must change on every edge.
  int          changes [CHAINS];
  logic [15:0] last_out;

  always @(posedge scan_clk) begin
    #(PERIOD / 4);
    for (int c = 0; c < CHAINS; c++)
      if (scan_out[c] !== last_out[c])
        changes[c]++;
    last_out = scan_out;
  end

  initial begin
    int failed;

    if (!$value$plusargs("fill=%d", fill_cycles))
      $fatal(1, "shift_toggle_tb: +fill is missing");
    if (!$value$plusargs("cycles=%d", window_cycles))
      window_cycles = 200;
    void'($value$plusargs("activity_file=%s", file));

    shift(fill_cycles);
    for (int c = 0; c < CHAINS; c++)
      changes[c] = 0;
    if (file != "") begin
      $dumpfile(file);
      $dumpvars(1, shift_toggle_tb.dut);
    end
    $display("ACTIVITY window of %0d scan_clk cycles from %0t", window_cycles, $realtime);
    shift(window_cycles);
    $display("ACTIVITY window ends at %0t", $realtime);

    failed = 0;
    for (int c = 0; c < CHAINS; c++)
      if (changes[c] < window_cycles) begin
        $display("shift_toggle_tb: scan_out[%0d] changed %0d times in %0d cycles", c, changes[c],
                 window_cycles);
        failed++;
      end
    if (failed == 0)
      $display("shift_toggle_tb: PASS, every scan_out toggled on each of %0d cycles", window_cycles);
    else
      $display("shift_toggle_tb: FAIL, %0d chains did not toggle throughout", failed);
    $finish;
  end

endmodule
