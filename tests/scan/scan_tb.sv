// Scan shift and capture test of the placed fre netlist
`timescale 1ps/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_EDGES = 4096;
  localparam int MAX_PROBES = 16;
  localparam int PERIOD = 4000;
  localparam int SAMPLE = 3500;
  localparam int SETTLE = 8;
  localparam int WINDOW = 48;

  // Tester timing under test. Reference captures use two skipped pulses
  // and switch scan_en 6 ns after the edge.
  int test_skip = 2;
  int test_enter = 7000;
  int test_leave = 5500;
  int skip;
  string map_file;
  bit quick;

  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  fre dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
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

  // chain map
  int group [CHAINS];
  int length [CHAINS];
  int longest;
  int probes;
  int probe_chain [MAX_PROBES];
  int probe_position [MAX_PROBES];
  string probe_name [MAX_PROBES];

  task automatic read_map();
    int file;
    int chain;
    int count;
    int position;
    int count_length;
    string keyword;
    string name;

    file = $fopen(map_file, "r");
    if (file == 0)
      $fatal(1, "scan_tb: cannot open %s", map_file);
    count = 0;
    probes = 0;
    longest = 0;
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "chain") begin
        void'($fscanf(file, "%d %d %d", chain, position, count_length));
        group[count] = position;
        length[count] = count_length;
        if (chain != count)
          $fatal(1, "scan_tb: chain %0d listed as number %0d", chain, count);
        if (length[count] > longest)
          longest = length[count];
        count++;
      end else if (keyword == "probe") begin
        void'($fscanf(file, "%d %d %s", chain, position, name));
        probe_chain[probes] = chain;
        probe_position[probes] = position;
        probe_name[probes] = name;
        probes++;
      end else begin
        $fatal(1, "scan_tb: unexpected word %s in %s", keyword, map_file);
      end
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan_tb: %0d chains in %s, expected %0d", count, map_file, CHAINS);
    if (probes == 0)
      $fatal(1, "scan_tb: no synchronizer flops in %s", map_file);
    if (2 * longest + WINDOW + 2 * SETTLE + 2 > MAX_EDGES)
      $fatal(1, "scan_tb: chains of %0d flops need a larger MAX_EDGES", longest);
  endtask

  // stimulus and response, by chain and edge
  logic [MAX_EDGES-1:0] stimulus [CHAINS];
  logic [MAX_EDGES-1:0] seen [CHAINS];

  time next_edge;

  task automatic wait_until(input time moment);
    if (moment > $time)
      #(moment - $time);
  endtask

  // One scan_clk pulse. After a pulse that switches scan_en the tester
  // skips pulses, so the next edge comes (skip + 1) periods later.
  task automatic pulse(input int edge_index, input bit switch_enable, input logic enable_value,
                       input int switch_delay);
    time edge_time;

    wait_until(next_edge);
    scan_clk = 1'b1;
    edge_time = $time;
    next_edge = edge_time + PERIOD * (switch_enable ? skip + 1 : 1);
    fork
      begin
        #(PERIOD / 2);
        scan_clk = 1'b0;
      end
      begin
        if (switch_enable) begin
          #(switch_delay);
          scan_en = enable_value;
        end
      end
      begin
        #(SAMPLE);
        for (int c = 0; c < CHAINS; c++) begin
          seen[c][edge_index] = scan_out[c];
          scan_in[c] = stimulus[c][edge_index + 1];
        end
      end
    join
  endtask

  // pseudo-random stream, different for every chain and seed
  task automatic fill(input int first, input int last, input int seed, input bit invert);
    logic [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ (c * 32'h85eb_ca6b);
      for (int e = first; e <= last; e++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[c][e] = state[0] ^ invert;
      end
    end
  endtask

  task automatic start_session();
    for (int c = 0; c < CHAINS; c++) begin
      seen[c] = 'x;
      scan_in[c] = stimulus[c][1];
    end
    next_edge = $time + PERIOD;
  endtask

  // Length and polarity are found from the last WINDOW samples of an
  // unload: the delay and inversion that map the stimulus onto them.
  int delay;
  int invert;

  task automatic measure(input int chain, input int last);
    bit match;

    delay = -1;
    invert = -1;
    for (int d = 1; d <= longest + SETTLE && delay < 0; d++)
      for (int i = 0; i < 2 && delay < 0; i++) begin
        match = 1;
        for (int e = last - WINDOW + 1; e <= last; e++)
          if (seen[chain][e] !== (stimulus[chain][e - d + 1] ^ i))
            match = 0;
        if (match) begin
          delay = d;
          invert = i;
        end
      end
  endtask

  int errors;

  // pure shift, every sample from the first full chain on must match
  int shift_length [CHAINS];
  int shift_invert [CHAINS];
  int shift_errors [CHAINS];

  task automatic shift_test();
    int last;
    logic expected;

    last = longest + SETTLE + WINDOW;
    fill(1, last + 1, 1, 0);
    start_session();
    for (int e = 1; e <= last; e++)
      pulse(e, 0, 1'b1, 0);

    for (int c = 0; c < CHAINS; c++) begin
      measure(c, last);
      shift_length[c] = delay;
      shift_invert[c] = invert;
      shift_errors[c] = 0;
      for (int e = length[c]; e <= last; e++) begin
        expected = stimulus[c][e - length[c] + 1] ^ (length[c] % 2);
        if (seen[c][e] !== expected)
          shift_errors[c]++;
      end
      if (shift_length[c] != length[c] || shift_invert[c] != length[c] % 2)
        shift_errors[c]++;
      errors += shift_errors[c] > 0;
    end
  endtask

  // load, one capture pulse, unload
  int capture_length [3][CHAINS];
  int capture_invert [3][CHAINS];
  int changed [3][CHAINS];
  int image_errors [CHAINS];
  int image_offset [CHAINS];
  logic [MAX_EDGES-1:0] image [3][CHAINS];

  task automatic capture_test(input int run, input bit invert_load, input int skip_count,
                              input int enter_delay, input int leave_delay);
    int capture_edge;
    int last;

    capture_edge = longest + 1;
    last = capture_edge + longest + SETTLE + WINDOW;
    fill(1, capture_edge, 2, invert_load);
    fill(capture_edge + 1, last + 1, 3 + run, 0);
    skip = skip_count;
    start_session();
    for (int e = 1; e < capture_edge; e++)
      pulse(e, e == capture_edge - 1, 1'b0, enter_delay);
    pulse(capture_edge, 1, 1'b1, leave_delay);
    for (int e = capture_edge + 1; e <= last; e++)
      pulse(e, 0, 1'b1, 0);

    // Flop p of a chain of n shows at scan_out after n - p unload shifts.
    for (int c = 0; c < CHAINS; c++) begin
      measure(c, last);
      capture_length[run][c] = delay;
      capture_invert[run][c] = invert;
      changed[run][c] = 0;
      for (int p = 1; p <= length[c]; p++) begin
        image[run][c][p] = seen[c][capture_edge + length[c] - p] ^ ((length[c] - p) % 2);
        if (image[run][c][p] !== (stimulus[c][capture_edge - p] ^ (p % 2)))
          changed[run][c]++;
      end
      if (capture_length[run][c] != length[c] || capture_invert[run][c] != length[c] % 2)
        errors++;
    end
  endtask

  function automatic string measured(input int delay_found, input int invert_found);
    if (delay_found < 0)
      return "none";
    return $sformatf("%0d%s", delay_found, invert_found == 1 ? "i" : "");
  endfunction

  function automatic bit chain_good(input int c);
    bit good;

    good = capture_length[0][c] == length[c] && capture_invert[0][c] == length[c] % 2
           && capture_length[2][c] == length[c] && capture_invert[2][c] == length[c] % 2
           && image_errors[c] == 0;
    if (!quick)
      good = good && shift_errors[c] == 0
             && capture_length[1][c] == length[c] && capture_invert[1][c] == length[c] % 2;
    return good;
  endfunction

  initial begin
    int total_changed;
    int probe_errors;
    time started;

    if (!$value$plusargs("map=%s", map_file))
      $fatal(1, "scan_tb: +map=<chain map> is required");
    void'($value$plusargs("skip=%d", test_skip));
    void'($value$plusargs("enter=%d", test_enter));
    void'($value$plusargs("leave=%d", test_leave));
    quick = $test$plusargs("quick");
    read_map();
    errors = 0;

    // test_mode and scan_en change with every clock stopped low
    #1000;
    test_mode = 1'b1;
    #1000;
    scan_en = 1'b1;
    #1000;

    $display("scan_tb: under test %0d pulses skipped, scan_en falls %0d ps and rises %0d ps after an edge",
             test_skip, test_enter, test_leave);
    if (!quick)
      shift_test();
    capture_test(0, 0, 2, 6000, 6000);
    if (!quick)
      capture_test(1, 1, 2, 6000, 6000);
    capture_test(2, 0, test_skip, test_enter, test_leave);

    // The same load under the timing under test must capture the same state.
    // A mismatch is also tried one flop either way, to tell a spurious or a
    // lost shift from a plain capture error.
    for (int c = 0; c < CHAINS; c++) begin
      int best;

      best = MAX_EDGES;
      for (int offset = -1; offset <= 1; offset++) begin
        int mismatches;

        mismatches = 0;
        for (int p = 2; p < length[c]; p++)
          if (image[2][c][p] !== (image[0][c][p - offset] ^ (offset != 0)))
            mismatches++;
        if (mismatches < best) begin
          best = mismatches;
          image_offset[c] = offset;
        end
      end
      image_errors[c] = 0;
      for (int p = 1; p <= length[c]; p++)
        if (image[2][c][p] !== image[0][c][p])
          image_errors[c]++;
      if (image_errors[c] == 0)
        image_offset[c] = 0;
      errors += image_errors[c] > 0;
    end

    // A synchronizer's first stage captures its reset pin, so it must read
    // the same after both captures although it was loaded with opposite bits.
    probe_errors = 0;
    for (int i = 0; i < probes && !quick; i++)
      if (image[0][probe_chain[i]][probe_position[i]] === 1'bx
          || image[0][probe_chain[i]][probe_position[i]] !== image[1][probe_chain[i]][probe_position[i]]) begin
        $display("scan_tb: %s captured %b and %b", probe_name[i],
                 image[0][probe_chain[i]][probe_position[i]], image[1][probe_chain[i]][probe_position[i]]);
        probe_errors++;
      end
    errors += probe_errors;

    total_changed = 0;
    for (int c = 0; c < CHAINS; c++)
      total_changed += changed[0][c] + (quick ? 0 : changed[1][c]);
    if (total_changed == 0) begin
      $display("scan_tb: the capture pulses changed no flop");
      errors++;
    end

    // lengths as measured, with "i" where the chain inverts
    $display("");
    $display("chain  group  length  shift  mismatches  capture 1  capture 2  changed 1  changed 2  under test  image errors  offset  result");
    for (int c = 0; c < CHAINS; c++) begin
      string shift_column;
      string mismatch_column;
      string second_column;
      string changed_column;

      shift_column = "-";
      mismatch_column = "-";
      second_column = "-";
      changed_column = "-";
      if (!quick) begin
        shift_column = measured(shift_length[c], shift_invert[c]);
        mismatch_column = $sformatf("%0d", shift_errors[c]);
        second_column = measured(capture_length[1][c], capture_invert[1][c]);
        changed_column = $sformatf("%0d", changed[1][c]);
      end
      $display("%5d  %5d  %6d  %5s  %10s  %9s  %9s  %9d  %9s  %10s  %12d  %6d  %s",
               c, group[c], length[c], shift_column, mismatch_column,
               measured(capture_length[0][c], capture_invert[0][c]), second_column,
               changed[0][c], changed_column, measured(capture_length[2][c], capture_invert[2][c]),
               image_errors[c], image_offset[c], chain_good(c) ? "ok" : "FAIL");
    end
    $display("");
    if (!quick)
      $display("scan_tb: %0d synchronizer flops checked, %0d wrong", probes, probe_errors);
    $display("scan_tb: %0d flop states changed by the captures", total_changed);
    if (errors == 0)
      $display("scan_tb: PASS");
    else
      $display("scan_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
