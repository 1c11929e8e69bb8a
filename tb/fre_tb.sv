// Self-checking top-level testbench for fre
// verilator lint_off ZERODLY
module fre_tb;

  localparam int LINKS = 4;
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int CONTEXTS = 2048;
  localparam int TAGS = 4096;
  localparam int BUFFER_DEPTH = 4;
  localparam int VERDICT_CREDITS = 4;
  // verdicts that a test parks in one bank: the six-entry east buffer less one
  localparam int EAST_WAIT = 5;
  localparam int IDLE_LATENCY = 9;
  localparam int FORWARD_LIMIT = 2;
  localparam int CLEAR_MIN_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;

  // Cycles a domain may go on after its reset pin falls, and after the ring
  // pin rises, while the reset synchronizers catch up.
  localparam int CORE_GRACE = 4;
  localparam int RING_GRACE = 3;
  localparam int RING_SETTLE = 4;

  // A ring access is answered at most 10 ring cycles after its request slot:
  // one cycle into the node, eight plus one core cycle across, one out.
  localparam int RING_BOUND = 10;
  localparam int VERDICT_BOUND = 2000;
  localparam int CYCLE_LIMIT = 400000;

  localparam logic [1:0] ACCEPTED = 2'd0;
  localparam logic [1:0] OVERLAP = 2'd1;
  localparam logic [1:0] OUT_OF_RANGES = 2'd2;
  localparam logic [1:0] COMPLETE = 2'd3;

  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_FAIL = 3;
  localparam int REG_SIGN = 8;
  localparam logic [31:0] ID_VALUE = 32'h4652_4531;
  localparam logic [31:0] SIGN_POLY = 32'h0040_0007;

  typedef struct packed {
    logic [11:0] fragments;
    logic [1:0]  ranges;
    logic        overlap;
    logic        last;
    logic [15:0] total;
    logic [15:0] end2;
    logic [15:0] start2;
    logic [15:0] end1;
    logic [15:0] start1;
    logic [15:0] end0;
    logic [15:0] start0;
  } record_t;

  typedef struct packed {
    logic [10:0] context_id;
    logic [15:0] first;
    logic [15:0] end_offset;
    logic        last;
  } fragment_t;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  address;
    logic [1:0]  status;
    logic        write;
    logic        response;
    logic [3:0]  tag;
    logic [3:0]  hop;
  } packet_t;

  // design under test

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  bit          branch_done;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  logic [LINKS-1:0] cmd_valid = '0;
  logic [55:0]      cmd_data [LINKS];
  logic [LINKS-1:0] cmd_credit;
  logic [LINKS-1:0] vrd_valid;
  logic [39:0]      vrd_data [LINKS];
  logic [LINKS-1:0] vrd_credit = '0;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = 48'd0;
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

  // run settings, random numbers, failures

  string       test_name;
  longint unsigned seed;
  real         core_period;
  real         ring_period;
  real         ring_phase;
  bit          clocks_on = 1'b1;
  int          fault_bank = -1;
  int          fault_row = -1;
  int          excluded_context = -1;
  int          errors;
  int          cycle;
  int          ring_cycle;
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit percent(input int chance);
    return below(100) < chance;
  endfunction

  function automatic real fraction();
    return real'(below(1000)) / 1000.0;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors > 5)
      return;
    $display("BENCH FAIL core cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
    if (errors >= 5)
      $finish;
  endfunction

  function automatic void figure(input string name, input int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // clocks and watchdog

  // a held clock finishes its high phase and stays low
  bit core_clock_hold = 1'b0;
  bit ring_clock_hold = 1'b0;
  bit bench_paused = 1'b0;

  task automatic run_core_clock();
    while (clocks_on) begin
      #(core_period / 2.0 * 1ns);
      if (core_clk || !core_clock_hold)
        core_clk = ~core_clk;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase * 1ns);
    while (clocks_on) begin
      #(ring_period / 2.0 * 1ns);
      if (ring_clk || !ring_clock_hold)
        ring_clk = ~ring_clk;
    end
  endtask

  task automatic run_watchdog();
    while (clocks_on) begin
      #(100.0 * core_period * 1ns);
      if (clocks_on && cycle > CYCLE_LIMIT) begin
        errors = errors + 1;
        $display("BENCH FAIL watchdog: test %s still running after %0d core cycles", test_name, cycle);
        $finish;
      end
    end
  endtask

  // A random point of the cycle for the reset pins. It keeps clear of the
  // rising edge, where the design samples, and of the falling edge, where the
  // bench does.
  function automatic real random_point();
    return 0.1 + 0.35 * fraction() + (percent(50) ? 0.45 : 0.0);
  endfunction

  task automatic core_random_point();
    @(posedge core_clk);
    #(random_point() * core_period * 1ns);
  endtask

  task automatic ring_random_point();
    @(posedge ring_clk);
    #(random_point() * ring_period * 1ns);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // record model

  function automatic logic [1:0] merge(ref record_t record, input fragment_t fragment);
    int start [3];
    int finish [3];
    int kept_start [3];
    int kept_end [3];
    int count;
    int kept;
    int merged_start;
    int merged_end;
    int first;
    int end_offset;
    bit bad;
    int slot;
    record_t result;

    count = int'(record.ranges);
    start[0] = int'(record.start0);
    finish[0] = int'(record.end0);
    start[1] = int'(record.start1);
    finish[1] = int'(record.end1);
    start[2] = int'(record.start2);
    finish[2] = int'(record.end2);
    first = int'(fragment.first);
    end_offset = int'(fragment.end_offset);

    // overlap or inconsistent
    bad = end_offset <= first;
    for (int i = 0; i < count; i++)
      if (first < finish[i] && start[i] < end_offset)
        bad = 1'b1;
    if (record.last && end_offset > record.total)
      bad = 1'b1;
    if (fragment.last && record.last)
      bad = 1'b1;
    if (fragment.last && count > 0 && end_offset < finish[count-1])
      bad = 1'b1;
    if (bad) begin
      record.overlap = 1'b1;
      return OVERLAP;
    end

    // merge with touching ranges
    merged_start = first;
    merged_end = end_offset;
    kept = 0;
    for (int i = 0; i < count; i++) begin
      if (finish[i] == first || start[i] == end_offset) begin
        if (start[i] < merged_start)
          merged_start = start[i];
        if (finish[i] > merged_end)
          merged_end = finish[i];
      end else begin
        kept_start[kept] = start[i];
        kept_end[kept] = finish[i];
        kept = kept + 1;
      end
    end
    if (kept + 1 > 3)
      return OUT_OF_RANGES;

    // sorted write-back
    kept_start[kept] = merged_start;
    kept_end[kept] = merged_end;
    count = kept + 1;
    for (int i = 0; i < 3; i++) begin
      start[i] = 0;
      finish[i] = 0;
    end
    for (int i = 0; i < count; i++) begin
      slot = 0;
      for (int j = 0; j < count; j++)
        if (kept_start[j] < kept_start[i])
          slot = slot + 1;
      start[slot] = kept_start[i];
      finish[slot] = kept_end[i];
    end

    result = record;
    result.start0 = 16'(start[0]);
    result.end0 = 16'(finish[0]);
    result.start1 = 16'(start[1]);
    result.end1 = 16'(finish[1]);
    result.start2 = 16'(start[2]);
    result.end2 = 16'(finish[2]);
    result.ranges = 2'(count);
    if (record.fragments != 12'hfff)
      result.fragments = record.fragments + 12'd1;
    if (fragment.last) begin
      result.last = 1'b1;
      result.total = fragment.end_offset;
    end
    record = result;

    if (result.last && result.ranges == 2'd1 && result.start0 == 16'd0 && result.end0 == result.total)
      return COMPLETE;
    return ACCEPTED;
  endfunction

  // fragment generator

  int        plan_pieces [CONTEXTS];
  int        plan_cut [CONTEXTS][7];
  bit [5:0]  plan_sent [CONTEXTS];

  int        context_mode;
  int        hot_contexts [$];
  int        focus_bank;
  int        fixed_context;
  int        stream_offset;

  localparam int MODE_UNIFORM = 0;
  localparam int MODE_HOT = 1;
  localparam int MODE_BANK = 2;
  localparam int MODE_STREAM = 3;
  localparam int MODE_OWN_BANKS = 4;

  function automatic void new_plan(input int context_id);
    int pieces;
    int total;
    int cut;
    bit fresh;

    pieces = 1 + below(6);
    case (below(20))
      0, 1, 2, 3:  total = pieces + below(64);
      4, 5, 6:     total = pieces + below(65536 - pieces);
      7:           total = 65535;
      default:     total = 64 + below(1500);
    endcase
    plan_cut[context_id][0] = 0;
    plan_cut[context_id][pieces] = total;
    for (int i = 1; i < pieces; i++) begin
      // distinct cuts, kept sorted by insertion
      fresh = 1'b0;
      while (!fresh) begin
        cut = 1 + below(total - 1);
        fresh = 1'b1;
        for (int j = 1; j < i; j++)
          if (plan_cut[context_id][j] == cut)
            fresh = 1'b0;
      end
      plan_cut[context_id][i] = cut;
      for (int j = i; j > 1 && plan_cut[context_id][j-1] > plan_cut[context_id][j]; j--) begin
        cut = plan_cut[context_id][j];
        plan_cut[context_id][j] = plan_cut[context_id][j-1];
        plan_cut[context_id][j-1] = cut;
      end
    end
    plan_pieces[context_id] = pieces;
    plan_sent[context_id] = 6'd0;
  endfunction

  function automatic fragment_t plan_piece(input int context_id, input int piece);
    fragment_t fragment;
    fragment.context_id = 11'(context_id);
    fragment.first = 16'(plan_cut[context_id][piece]);
    fragment.end_offset = 16'(plan_cut[context_id][piece+1]);
    fragment.last = piece == plan_pieces[context_id] - 1;
    return fragment;
  endfunction

  function automatic fragment_t next_fragment(input int context_id);
    fragment_t fragment;
    int piece;
    int choice;

    if (plan_pieces[context_id] == 0 || plan_sent[context_id] == (6'h3f >> (6 - plan_pieces[context_id])))
      new_plan(context_id);
    choice = below(100);
    if (choice < 78) begin
      // an unsent piece of the packet
      piece = below(plan_pieces[context_id]);
      while (plan_sent[context_id][piece])
        piece = (piece + 1) % plan_pieces[context_id];
      plan_sent[context_id][piece] = 1'b1;
      fragment = plan_piece(context_id, piece);
    end else if (choice < 84) begin
      // a repeat
      fragment = plan_piece(context_id, below(plan_pieces[context_id]));
    end else if (choice < 88) begin
      // empty or inverted
      fragment.context_id = 11'(context_id);
      fragment.first = 16'(below(65536));
      fragment.end_offset = fragment.first - 16'(below(3));
      fragment.last = percent(50);
    end else if (choice < 92) begin
      // wrong last flag
      fragment = plan_piece(context_id, below(plan_pieces[context_id]));
      fragment.last = ~fragment.last;
    end else if (choice < 97) begin
      // anywhere
      fragment.context_id = 11'(context_id);
      fragment.first = 16'(below(65000));
      fragment.end_offset = fragment.first + 16'(1 + below(400));
      fragment.last = percent(30);
    end else begin
      new_plan(context_id);
      fragment = plan_piece(context_id, 0);
      plan_sent[context_id][0] = 1'b1;
    end
    return fragment;
  endfunction

  // MODE_OWN_BANKS gives link L banks 2L and 2L+1, so that no bank holds
  // verdicts for two links
  function automatic int pick_context(input int link);
    int context_id;
    do begin
      case (context_mode)
        MODE_HOT:    context_id = hot_contexts[below(hot_contexts.size())];
        MODE_BANK:   context_id = below(ROWS) * BANKS + focus_bank;
        MODE_OWN_BANKS: context_id = below(ROWS) * BANKS + 2 * link + below(2);
        MODE_STREAM: context_id = fixed_context;
        default:     context_id = below(CONTEXTS);
      endcase
    end while (context_id == excluded_context);
    return context_id;
  endfunction

  function automatic fragment_t generate_fragment(input int link);
    fragment_t fragment;
    if (context_mode == MODE_STREAM) begin
      fragment.context_id = 11'(fixed_context);
      fragment.first = 16'(stream_offset);
      fragment.end_offset = 16'(stream_offset + 8);
      fragment.last = 1'b0;
      stream_offset = (stream_offset + 8) % 60000;
      return fragment;
    end
    return next_fragment(pick_context(link));
  endfunction

  function automatic void choose_hot(input int count);
    int context_id;
    hot_contexts.delete();
    while (hot_contexts.size() < count) begin
      context_id = below(CONTEXTS);
      if (context_id != excluded_context)
        hot_contexts.push_back(context_id);
    end
  endfunction

  function automatic int bank_context(input int bank);
    int context_id;
    do
      context_id = below(ROWS) * BANKS + bank;
    while (context_id == excluded_context);
    return context_id;
  endfunction

  // core side: link state

  bit        core_checking;
  int        core_low_cycles;
  bit        core_dropped;
  bit        core_quiet;
  int    core_release_cycle;
  int        core_resets;
  realtime   core_fall_time;
  realtime   core_rise_time;

  // A credit pulse frees one of the two oldest buffered commands, and the
  // oldest can be passed several times in a row. Of the first gone + 1 tags
  // in uncredited, gone have left, so at most one of them is still buffered.
  int        credits [LINKS];
  int        fresh_credits [LINKS];
  int        uncredited [LINKS][$];
  int        gone [LINKS];
  int        last_pulse [LINKS];
  int        pulse_run [LINKS];
  bit        granting [LINKS];
  int        grants [LINKS];
  int    last_grant [LINKS];
  int    first_grant [LINKS];
  int        clear_cycles;
  int        sends_on_first_credit;

  int        engine_credits [LINKS];
  int    owed_due [LINKS][$];
  int    last_return [LINKS];
  bit        withhold [LINKS];
  int        return_min [LINKS];
  int        return_max [LINKS];
  int        return_gap [LINKS];

  bit        generate_on [LINKS];
  int        send_percent [LINKS];
  fragment_t directed [LINKS][$];
  fragment_t scripted [LINKS][$];
  int        scripted_tag [LINKS][$];
  bit        ghost_traffic;
  int    ghost_commands;
  int        last_send [LINKS];
  int        send_run [LINKS];

  // outstanding commands, indexed by link * TAGS + tag
  bit        pending [LINKS*TAGS];
  fragment_t pending_fragment [LINKS*TAGS];
  int    pending_sent [LINKS*TAGS];
  int    pending_early [LINKS*TAGS];
  int    pending_late [LINKS*TAGS];
  int    pending_free [LINKS*TAGS];
  int    pending_serial [LINKS*TAGS];
  int        pending_order [LINKS*TAGS];
  int        pending_floor [LINKS*TAGS];
  int        pending_ceiling [LINKS*TAGS];
  int        next_tag [LINKS];
  int        age_tag [LINKS][$];
  int        age_serial [LINKS][$];
  int    serial;
  int        sent_order [LINKS][CONTEXTS];
  int        done_order [LINKS][CONTEXTS];
  int        outstanding;

  // Every BIST run starts a new epoch in the middle of its march, where no
  // verdict may appear, so a verdict's epoch tells whether its command was
  // merged before the run or after the clearing. A command sent once STATUS
  // shows the run must land in the new epoch, and one known to have left its
  // buffer must land in the epoch in which it left.
  record_t   model [CONTEXTS];
  int        model_epoch [CONTEXTS];
  int        epoch;
  bit        bist_finished;
  int        march_cycle = -1;
  int        march_activity;
  int        march_last_pulse [LINKS];
  int        march_pulse_run [LINKS];
  bit        dispatch_stopped;
  int    free_cycle;
  bit        bist_active;

  int    sent_total;
  int    verdict_total;
  int    dropped_total;
  int    link_verdicts [LINKS];
  int    code_count [4];
  int        credit_pulses;
  int        latency_last;
  int        latency_max;
  bit [BANKS-1:0] saturated_banks;
  int    epoch_clears;

  // verdict log for watched contexts
  int        cycle_contexts [$];
  bit        watch [CONTEXTS];
  int        log_link [$];
  int        log_context [$];
  int    log_serial [$];
  int    log_early [$];
  int    log_late [$];
  int    log_sent [$];
  int    log_verdict [$];

  function automatic void drop_all();
    for (int i = 0; i < LINKS * TAGS; i++)
      if (pending[i]) begin
        pending[i] = 1'b0;
        dropped_total = dropped_total + 1;
      end
    for (int link = 0; link < LINKS; link++) begin
      uncredited[link].delete();
      gone[link] = 0;
      scripted[link].delete();
      scripted_tag[link].delete();
      age_tag[link].delete();
      age_serial[link].delete();
      owed_due[link].delete();
      credits[link] = 0;
      fresh_credits[link] = 0;
      engine_credits[link] = 0;
      granting[link] = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        sent_order[link][c] = 0;
        done_order[link][c] = 0;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      model[c] = '0;
      model_epoch[c] = epoch;
    end
    outstanding = 0;
    bist_finished = 1'b0;
    core_dropped = 1'b1;
  endfunction

  function automatic int buffered(input int link);
    return uncredited[link].size() - gone[link];
  endfunction

  function automatic void left_buffer(input int index);
    if (pending_late[index] < 0)
      pending_late[index] = cycle;
    if (pending_ceiling[index] > epoch)
      pending_ceiling[index] = epoch;
  endfunction

  // Drop the tags that have left in every order of departures that fits the
  // pulses. Tag j can still be buffered only if each younger tag up to
  // position gone, which then left ahead of it, went to another bank.
  function automatic void settle_buffer(input int link);
    int oldest;
    int bank;
    bit clash;
    if (gone[link] >= uncredited[link].size()) begin
      oldest = uncredited[link].size();
    end else begin
      oldest = gone[link];
      for (int j = gone[link] - 1; j >= 0; j--) begin
        bank = int'(pending_fragment[link * TAGS + uncredited[link][j]].context_id) % BANKS;
        clash = 1'b0;
        for (int k = j + 1; k <= gone[link]; k++)
          if (int'(pending_fragment[link * TAGS + uncredited[link][k]].context_id) % BANKS == bank)
            clash = 1'b1;
        if (!clash)
          oldest = j;
      end
    end
    repeat (oldest) begin
      left_buffer(link * TAGS + uncredited[link].pop_front());
      gone[link] = gone[link] - 1;
    end
  endfunction

  function automatic void take_credit(input int link);
    int index;
    if (granting[link]) begin
      if (grants[link] == 0) begin
        first_grant[link] = cycle;
        if (cycle - core_release_cycle < CLEAR_MIN_CYCLES)
          fail($sformatf("link %0d credit granted %0d cycles after core reset, before a clearing could end",
                         link, cycle - core_release_cycle));
        if (cycle - core_release_cycle > clear_cycles)
          clear_cycles = int'(cycle - core_release_cycle);
      end else if (last_grant[link] != cycle - 1) begin
        fail($sformatf("link %0d credit grants after reset not on consecutive cycles", link));
      end
      grants[link] = grants[link] + 1;
      last_grant[link] = cycle;
      if (grants[link] == BUFFER_DEPTH)
        granting[link] = 1'b0;
    end else if (buffered(link) == 0) begin
      fail($sformatf("link %0d command credit returned with its buffer already empty", link));
    end else begin
      gone[link] = gone[link] + 1;
      for (int i = 0; i <= gone[link] && i < uncredited[link].size(); i++) begin
        index = link * TAGS + uncredited[link][i];
        if (pending_early[index] < 0)
          pending_early[index] = cycle;
      end
      settle_buffer(link);
      pulse_run[link] = last_pulse[link] == cycle - 1 ? pulse_run[link] + 1 : 1;
      last_pulse[link] = cycle;
    end
    fresh_credits[link] = fresh_credits[link] + 1;
    credit_pulses = credit_pulses + 1;
  endfunction

  function automatic void take_verdict(input int link, input logic [39:0] word);
    int        tag;
    int        context_id;
    logic [1:0] code;
    int        index;
    int        delay;
    int    due;
    int        position;
    fragment_t fragment;
    record_t   previous;
    record_t   after;
    logic [1:0] expected;

    tag = int'(word[11:0]);
    context_id = int'(word[22:12]);
    code = word[24:23];

    if (engine_credits[link] <= 0)
      fail($sformatf("verdict on link %0d without a verdict credit", link));
    else
      engine_credits[link] = engine_credits[link] - 1;
    delay = return_min[link] + below(return_max[link] - return_min[link] + 1);
    due = cycle + delay;
    if (owed_due[link].size() > 0 && owed_due[link][owed_due[link].size()-1] > due)
      due = owed_due[link][owed_due[link].size()-1];
    owed_due[link].push_back(due);

    index = link * TAGS + tag;
    if (!pending[index]) begin
      fail($sformatf("verdict %h on link %0d: tag %0d has no outstanding command", word, link, tag));
      return;
    end
    fragment = pending_fragment[index];
    if (context_id != int'(fragment.context_id))
      fail($sformatf("verdict on link %0d tag %0d: context %0d, command had %0d",
                     link, tag, context_id, fragment.context_id));
    foreach (cycle_contexts[i])
      if (cycle_contexts[i] == context_id)
        fail($sformatf("two verdicts for context %0d in one cycle", context_id));
    cycle_contexts.push_back(context_id);

    // a command still counted as buffered must be one that may have left
    position = -1;
    foreach (uncredited[link][i])
      if (uncredited[link][i] == tag)
        position = i;
    if (position >= 0) begin
      if (position > gone[link])
        fail($sformatf("link %0d tag %0d: verdict before a credit pulse could have freed its buffer entry",
                       link, tag));
      else
        gone[link] = gone[link] - 1;
      uncredited[link].delete(position);
      left_buffer(index);
      settle_buffer(link);
    end

    // order and clearing
    if (pending_order[index] != done_order[link][fragment.context_id])
      fail($sformatf("link %0d tag %0d: context %0d served out of its link order", link, tag, fragment.context_id));
    done_order[link][fragment.context_id] = done_order[link][fragment.context_id] + 1;
    if (epoch < pending_floor[index])
      fail($sformatf("link %0d tag %0d: sent while BIST had stopped dispatch, but merged before the run",
                     link, tag));
    if (epoch > pending_ceiling[index])
      fail($sformatf("link %0d tag %0d: left its buffer before the BIST run, but merged after it", link, tag));
    if (epoch > model_epoch[fragment.context_id]) begin
      if (model[fragment.context_id] != '0)
        epoch_clears = epoch_clears + 1;
      model[fragment.context_id] = '0;
      model_epoch[fragment.context_id] = epoch;
    end

    previous = model[fragment.context_id];
    after = previous;
    expected = merge(after, fragment);
    model[fragment.context_id] = (expected == COMPLETE) ? record_t'('0) : after;
    if (code != expected || word[26:25] != after.ranges || word[38:27] != after.fragments || word[39] != after.last)
      fail({$sformatf("link %0d tag %0d context %0d fragment [%0d,%0d) last %0d on record ranges %0d ",
                      link, tag, fragment.context_id, fragment.first, fragment.end_offset, fragment.last,
                      previous.ranges),
            $sformatf("[%0d,%0d) [%0d,%0d) [%0d,%0d) total %0d last %0d fragments %0d: ",
                      previous.start0, previous.end0, previous.start1, previous.end1,
                      previous.start2, previous.end2, previous.total, previous.last, previous.fragments),
            $sformatf("verdict code %0d ranges %0d fragments %0d last %0d, expected %0d %0d %0d %0d ",
                      code, word[26:25], word[38:27], word[39],
                      expected, after.ranges, after.fragments, after.last),
            $sformatf("(sent in cycle %0d, left its buffer in cycles %0d to %0d)",
                      pending_sent[index], pending_early[index], pending_late[index])});

    code_count[expected] = code_count[expected] + 1;
    if (after.fragments == 12'hfff)
      saturated_banks[fragment.context_id % BANKS] = 1'b1;
    verdict_total = verdict_total + 1;
    link_verdicts[link] = link_verdicts[link] + 1;
    latency_last = int'(cycle - pending_sent[index]);
    if (latency_last > latency_max)
      latency_max = latency_last;
    if (watch[fragment.context_id]) begin
      log_link.push_back(link);
      log_context.push_back(int'(fragment.context_id));
      log_serial.push_back(pending_serial[index]);
      log_early.push_back(pending_early[index]);
      log_late.push_back(pending_late[index]);
      log_sent.push_back(pending_sent[index]);
      log_verdict.push_back(cycle);
    end
    if (case_logging) begin
      case_link.push_back(link);
      case_tag.push_back(tag);
      case_cycle.push_back(cycle);
      case_word.push_back(word);
      case_serial.push_back(pending_serial[index]);
    end
    pending[index] = 1'b0;
    outstanding = outstanding - 1;
  endfunction

  function automatic void send(input int link, input fragment_t fragment, input int given_tag);
    int tag;
    int index;
    if (given_tag >= 0 && !pending[link * TAGS + given_tag]) begin
      tag = given_tag;
    end else begin
      if (given_tag >= 0)
        fail($sformatf("link %0d tag %0d sent again while outstanding", link, given_tag));
      tag = next_tag[link];
      while (pending[link * TAGS + tag])
        tag = (tag + 1) % TAGS;
      next_tag[link] = (tag + 1) % TAGS;
    end
    index = link * TAGS + tag;
    serial = serial + 1;
    pending[index] = 1'b1;
    pending_fragment[index] = fragment;
    pending_sent[index] = cycle;
    pending_early[index] = -1;
    pending_late[index] = -1;
    pending_free[index] = free_cycle;
    pending_serial[index] = serial;
    pending_order[index] = sent_order[link][fragment.context_id];
    pending_floor[index] = dispatch_stopped ? epoch + 1 : epoch;
    pending_ceiling[index] = 1 << 30;
    sent_order[link][fragment.context_id] = sent_order[link][fragment.context_id] + 1;
    uncredited[link].push_back(tag);
    age_tag[link].push_back(tag);
    age_serial[link].push_back(serial);
    credits[link] = credits[link] - 1;
    send_run[link] = last_send[link] == cycle - 1 ? send_run[link] + 1 : 1;
    last_send[link] = cycle;
    outstanding = outstanding + 1;
    sent_total = sent_total + 1;
    if (first_grant[link] == cycle - 1)
      sends_on_first_credit = sends_on_first_credit + 1;
    cmd_valid[link] = 1'b1;
    cmd_data[link] = {12'(tag), fragment.last, fragment.end_offset, fragment.first, fragment.context_id};
  endfunction

  function automatic void drive_links(input bit pin_low);
    for (int link = 0; link < LINKS; link++) begin
      // verdict credits
      vrd_credit[link] = 1'b0;
      if (!pin_low) begin
        if (!withhold[link] && owed_due[link].size() > 0 && owed_due[link][0] <= cycle
            && cycle - last_return[link] > return_gap[link]) begin
          void'(owed_due[link].pop_front());
          vrd_credit[link] = 1'b1;
          engine_credits[link] = engine_credits[link] + 1;
          last_return[link] = cycle;
        end
      end else if (core_quiet && ghost_traffic) begin
        vrd_credit[link] = percent(50);
      end

      // commands
      cmd_valid[link] = 1'b0;
      cmd_data[link] = 56'({random32(), random32()});
      if (core_quiet && ghost_traffic) begin
        cmd_valid[link] = percent(50);
        if (cmd_valid[link])
          ghost_commands = ghost_commands + 1;
      end else if (!pin_low && core_checking && credits[link] > 0) begin
        if (scripted[link].size() > 0)
          send(link, scripted[link].pop_front(), scripted_tag[link].pop_front());
        else if (directed[link].size() > 0)
          send(link, directed[link].pop_front(), -1);
        else if (generate_on[link] && percent(send_percent[link]))
          send(link, generate_fragment(link), -1);
      end

      credits[link] = credits[link] + fresh_credits[link];
      fresh_credits[link] = 0;
      if (credits[link] + buffered(link) > BUFFER_DEPTH)
        fail($sformatf("link %0d holds %0d command credits with %0d commands buffered",
                       link, credits[link], buffered(link)));
    end
  endfunction

  function automatic void check_ages();
    int index;
    for (int link = 0; link < LINKS; link++) begin
      while (age_tag[link].size() > 0) begin
        index = link * TAGS + age_tag[link][0];
        if (pending[index] && pending_serial[index] == age_serial[link][0])
          break;
        void'(age_tag[link].pop_front());
        void'(age_serial[link].pop_front());
      end
      if (age_tag[link].size() > 0) begin
        index = link * TAGS + age_tag[link][0];
        if (free_cycle - pending_free[index] > VERDICT_BOUND) begin
          fail($sformatf("link %0d tag %0d sent in cycle %0d has no verdict", link, age_tag[link][0],
                         pending_sent[index]));
          void'(age_tag[link].pop_front());
          void'(age_serial[link].pop_front());
        end
      end
    end
  endfunction

  always @(negedge core_clk iff !bench_paused) begin : core_side
    bit pin_low;
    bit all_credits;

    cycle = cycle + 1;
    pin_low = core_rst_n !== 1'b1;
    if (pin_low) begin
      core_low_cycles = core_low_cycles + 1;
      if (core_checking && core_low_cycles == CORE_GRACE + 1)
        drop_all();
    end else if (core_low_cycles > 0) begin
      if (!core_dropped)
        drop_all();
      core_low_cycles = 0;
      core_dropped = 1'b0;
      core_checking = 1'b1;
      core_release_cycle = cycle;
      for (int link = 0; link < LINKS; link++) begin
        granting[link] = 1'b1;
        grants[link] = 0;
        first_grant[link] = -10;
        engine_credits[link] = VERDICT_CREDITS;
      end
    end
    core_quiet = pin_low && core_low_cycles > CORE_GRACE;
    cycle_contexts.delete();

    if (cycle == march_cycle) begin
      epoch = epoch + 1;
      dispatch_stopped = 1'b0;
      march_activity = verdict_total + credit_pulses;
      march_last_pulse = last_pulse;
      march_pulse_run = pulse_run;
    end

    all_credits = 1'b1;
    for (int link = 0; link < LINKS; link++)
      if (engine_credits[link] == 0)
        all_credits = 1'b0;
    if (!pin_low && !bist_active && all_credits)
      free_cycle = free_cycle + 1;

    if (core_checking) begin
      if (scan_out !== 16'd0)
        fail($sformatf("scan_out %h outside test mode", scan_out));
      for (int link = 0; link < LINKS; link++) begin
        if (cmd_credit[link] !== 1'b0 && cmd_credit[link] !== 1'b1)
          fail($sformatf("cmd%0d_credit unknown", link));
        if (vrd_valid[link] !== 1'b0 && vrd_valid[link] !== 1'b1)
          fail($sformatf("vrd%0d_valid unknown", link));
        if (core_quiet) begin
          if (cmd_credit[link] === 1'b1)
            fail($sformatf("cmd%0d_credit pulse during core reset", link));
          if (vrd_valid[link] === 1'b1)
            fail($sformatf("vrd%0d_valid during core reset", link));
        end else begin
          if (cmd_credit[link] === 1'b1)
            take_credit(link);
          if (vrd_valid[link] === 1'b1)
            take_verdict(link, vrd_data[link]);
        end
      end
    end

    drive_links(pin_low);
    if (core_checking && !pin_low)
      check_ages();
  end

  // ring side

  bit        ring_checking;
  int        ring_low_cycles;
  int    ring_release_cycle;
  bit        ring_quiet;
  bit        ring_loose;

  localparam int REQUEST_QUEUED = 1;
  localparam int REQUEST_SENT = 2;
  localparam int REQUEST_ANSWERED = 3;
  localparam int REQUEST_LOST = 4;

  int          ring_queue [$];
  packet_t     request_packet [256];
  int          request_state [256];
  int          request_status [256];
  logic [31:0] request_data [256];
  realtime     request_time [256];
  int      request_cycle [256];
  int          request_next;
  int          own_tag;

  int          node_request = -1;
  bit          node_late;
  int          maybe_requests [$];
  packet_t     last_in;
  bit          last_in_valid;
  int          last_in_request = -1;

  int          background_percent;
  bit          background_in_reset;
  int      passed_packets;
  int      busy_answers;
  int      own_responses;
  int          ring_latency_max;

  function automatic void answer(input int id, input int status, input logic [31:0] data);
    if (id < 0)
      return;
    request_status[id] = status;
    request_data[id] = data;
    request_state[id] = REQUEST_ANSWERED;
  endfunction

  function automatic void lose(input int id);
    if (id >= 0 && request_state[id] == REQUEST_SENT)
      request_state[id] = REQUEST_LOST;
  endfunction

  function automatic void lose_maybes();
    foreach (maybe_requests[i])
      lose(maybe_requests[i]);
    maybe_requests.delete();
  endfunction

  function automatic void discard_node();
    lose(node_request);
    node_request = -1;
    lose_maybes();
  endfunction

  function automatic void check_register_response(input int id, input packet_t response);
    packet_t request;
    bit      bad;
    bit      may_reset;
    bit      must_reset;
    realtime margin;

    request = request_packet[id];
    bad = (request.address >= 4 && request.address <= 7) || (request.write && request.address != 4'(REG_CONTROL));
    margin = (CORE_GRACE + 6) * core_period * 1ns;
    may_reset = core_rst_n !== 1'b1 || core_rise_time >= request_time[id] - 5.0 * ring_period * 1ns;
    must_reset = core_rst_n !== 1'b1 && core_fall_time <= request_time[id] - margin;
    case (response.status)
      2'd1: fail($sformatf("ring access to %0d answered busy after it was taken", request.address));
      2'd2: if (!may_reset)
              fail($sformatf("ring access to %0d answered core reset outside a core reset", request.address));
      2'd3: if (!bad)
              fail($sformatf("ring %s of register %0d answered bad address",
                             request.write ? "write" : "read", request.address));
      default: begin
        if (bad)
          fail($sformatf("ring %s of register %0d answered done", request.write ? "write" : "read", request.address));
        if (!request.write && request.address == 4'(REG_ID) && response.data != ID_VALUE)
          fail($sformatf("ID read %h", response.data));
        if (!request.write && request.address == 4'(REG_CONTROL) && response.data != 32'd0)
          fail($sformatf("CONTROL read %h", response.data));
      end
    endcase
    if (must_reset && response.status != 2'd2)
      fail($sformatf("ring access to %0d during core reset answered status %0d", request.address, response.status));
  endfunction

  function automatic void own_response(input packet_t response);
    int id;
    packet_t request;
    id = -1;
    if (!response.response) begin
      fail($sformatf("request %h left the node in an empty slot", response));
      return;
    end
    if (node_request >= 0) begin
      request = request_packet[node_request];
      if (request.tag == response.tag && request.write == response.write && request.address == response.address)
        id = node_request;
    end
    foreach (maybe_requests[i]) begin
      request = request_packet[maybe_requests[i]];
      if (id < 0 && request.tag == response.tag && request.write == response.write
          && request.address == response.address)
        id = maybe_requests[i];
    end
    if (id < 0) begin
      fail($sformatf("response %h matches no access of this node", response));
    end else begin
      check_register_response(id, response);
      answer(id, int'(response.status), response.data);
      own_responses = own_responses + 1;
      if (background_percent == 0 && ring_cycle - request_cycle[id] > ring_latency_max)
        ring_latency_max = int'(ring_cycle - request_cycle[id]);
    end
    node_request = -1;
    lose_maybes();
  endfunction

  function automatic void observe_ring();
    packet_t out;
    packet_t expected;
    out = ring_out_data;
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (ring_quiet) begin
      if (ring_out_valid)
        fail("ring packet sent during ring reset");
      return;
    end

    if (last_in_valid && (last_in.response || last_in.hop != 4'd0)) begin
      // passing packet
      expected = last_in;
      if (!last_in.response)
        expected.hop = last_in.hop - 4'd1;
      if (ring_out_valid) begin
        if (out != expected)
          fail($sformatf("passing packet %h left as %h, expected %h", last_in, out, expected));
        passed_packets = passed_packets + 1;
        answer(last_in_request, 0, out.data);
      end else if (!ring_loose) begin
        fail($sformatf("passing packet %h lost", last_in));
      end else begin
        lose(last_in_request);
      end
    end else if (last_in_valid) begin
      // request for this node
      if (ring_out_valid) begin
        if (!out.response || out.status != 2'd1 || out.data != 32'd0 || out.tag != last_in.tag
            || out.write != last_in.write || out.address != last_in.address)
          fail($sformatf("request %h answered %h, expected a busy answer", last_in, out));
        else if (node_request < 0 && maybe_requests.size() == 0 && !ring_loose)
          fail($sformatf("request %h answered busy while the node was idle", last_in));
        busy_answers = busy_answers + 1;
        answer(last_in_request, 1, out.data);
      end else if (ring_loose) begin
        maybe_requests.push_back(last_in_request);
      end else if (node_request >= 0) begin
        fail($sformatf("request %h vanished while the node was serving another", last_in));
        lose(last_in_request);
      end else begin
        lose_maybes();
        node_request = last_in_request;
        node_late = 1'b0;
      end
    end else begin
      // empty slot
      if (ring_out_valid)
        own_response(out);
      else if (maybe_requests.size() > 0 && !ring_loose
               && ring_cycle - request_cycle[maybe_requests[maybe_requests.size()-1]] > RING_BOUND)
        // none of them was taken, or its answer would be out by now
        lose_maybes();
      else if (node_request >= 0 && !node_late && !ring_loose
               && ring_cycle - request_cycle[node_request] > RING_BOUND) begin
        node_late = 1'b1;
        fail($sformatf("no response %0d ring cycles after request %h", ring_cycle - request_cycle[node_request],
                       request_packet[node_request]));
      end
    end
  endfunction

  function automatic packet_t background_packet();
    packet_t packet;
    packet = 48'({random32(), random32()});
    if (percent(50)) begin
      packet.response = 1'b1;
    end else begin
      packet.response = 1'b0;
      packet.status = 2'd0;
      packet.hop = 4'(1 + below(15));
    end
    return packet;
  endfunction

  function automatic void drive_ring(input bit pin_low);
    packet_t packet;
    int id;
    ring_in_valid = 1'b0;
    ring_in_data = 48'({random32(), random32()});
    last_in_valid = 1'b0;
    last_in_request = -1;
    if (!pin_low && ring_checking && ring_queue.size() > 0) begin
      id = ring_queue.pop_front();
      packet = request_packet[id];
      if (!packet.response && packet.hop == 4'd0) begin
        // own tags stay unique among accesses that may still answer
        packet.tag = 4'(own_tag);
        own_tag = (own_tag + 1) % 16;
      end
      request_packet[id] = packet;
      request_state[id] = REQUEST_SENT;
      request_time[id] = $realtime;
      request_cycle[id] = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data = packet;
      last_in = packet;
      last_in_valid = 1'b1;
      last_in_request = id;
    end else if ((!pin_low || background_in_reset) && ring_checking && percent(background_percent)) begin
      packet = background_packet();
      ring_in_valid = 1'b1;
      ring_in_data = packet;
      last_in = packet;
      last_in_valid = 1'b1;
    end
  endfunction

  always @(negedge ring_clk iff !bench_paused) begin : ring_side
    bit pin_low;
    ring_cycle = ring_cycle + 1;
    pin_low = ring_rst_n !== 1'b1;
    if (pin_low) begin
      ring_low_cycles = ring_low_cycles + 1;
      if (ring_checking && ring_low_cycles == RING_GRACE + 1)
        discard_node();
    end else if (ring_low_cycles > 0) begin
      ring_low_cycles = 0;
      ring_checking = 1'b1;
      ring_release_cycle = ring_cycle;
      discard_node();
    end
    ring_quiet = pin_low && ring_low_cycles > RING_GRACE;
    ring_loose = (pin_low && !ring_quiet) || (!pin_low && ring_cycle - ring_release_cycle <= RING_SETTLE);
    if (ring_checking)
      observe_ring();
    drive_ring(pin_low);
  end

  // ring requests from the test program

  function automatic int ring_issue(input packet_t packet);
    int id;
    id = request_next;
    request_next = (request_next + 1) % 256;
    request_packet[id] = packet;
    request_state[id] = REQUEST_QUEUED;
    ring_queue.push_back(id);
    return id;
  endfunction

  function automatic packet_t request(input bit write, input int address, input logic [31:0] data);
    packet_t packet;
    packet = '0;
    packet.write = write;
    packet.address = 4'(address);
    packet.data = data;
    return packet;
  endfunction

  function automatic bit ring_idle();
    if (ring_queue.size() > 0 || node_request >= 0 || maybe_requests.size() > 0)
      return 1'b0;
    foreach (request_state[id])
      if (request_state[id] == REQUEST_SENT)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_wait(input int id);
    int waited;
    waited = 0;
    while (request_state[id] == REQUEST_QUEUED || request_state[id] == REQUEST_SENT) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 100 * RING_BOUND * ring_period / core_period) begin
        fail($sformatf("ring request %h never answered", request_packet[id]));
        request_state[id] = REQUEST_LOST;
      end
    end
  endtask

  // Retries busy answers. A lost request gives status -1.
  task automatic ring_access(input bit write, input int address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data);
    int id;
    int tries;
    tries = 0;
    status = 1;
    while (status == 1 && tries < 50) begin
      id = ring_issue(request(write, address, data));
      ring_wait(id);
      status = request_state[id] == REQUEST_LOST ? -1 : request_status[id];
      read_data = request_data[id];
      tries = tries + 1;
      if (status == 1)
        cycles(below(20));
    end
  endtask

  task automatic ring_read(input int address, output logic [31:0] data);
    int status;
    ring_access(1'b0, address, 32'd0, status, data);
    if (status != 0)
      fail($sformatf("read of register %0d answered status %0d", address, status));
  endtask

  task automatic ring_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, data, expected));
  endtask

  // BIST reference

  logic [31:0] good_signature;
  logic [31:0] fault_signature;

  function automatic logic [31:0] march_signature(input int stuck_row);
    logic [31:0]  signature;
    logic [127:0] background;
    logic [127:0] word;
    logic [3:0]   nibble [4];
    bit           descending [5];
    bit           inverted [5];
    int           row;

    nibble = '{4'h0, 4'h1, 4'h3, 4'h7};
    descending = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    inverted = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    signature = 32'hffff_ffff;
    for (int k = 0; k < 4; k++) begin
      background = {32{nibble[k]}};
      // reading elements of March C-, the first element only writes
      for (int element = 0; element < 5; element++)
        for (int i = 0; i < ROWS; i++) begin
          row = descending[element] ? ROWS - 1 - i : i;
          word = inverted[element] ? ~background : background;
          if (row == stuck_row)
            word[5] = 1'b1;
          signature = {signature[30:0], 1'b0} ^ (signature[31] ? SIGN_POLY : 32'd0)
                      ^ word[31:0] ^ word[63:32] ^ word[95:64] ^ word[127:96];
        end
    end
    return signature;
  endfunction

  // test helpers

  task automatic wait_grants();
    int waited;
    bit done;
    // the release is seen on the next falling edge
    cycles(2);
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge core_clk);
      done = core_checking && core_rst_n === 1'b1;
      for (int link = 0; link < LINKS; link++)
        if (granting[link] || grants[link] < BUFFER_DEPTH)
          done = 1'b0;
      waited = waited + 1;
      if (waited > 5000) begin
        fail("command credits not granted after core reset");
        done = 1'b1;
      end
    end
  endtask

  function automatic bit links_quiet();
    if (outstanding != 0)
      return 1'b0;
    for (int link = 0; link < LINKS; link++)
      if (directed[link].size() > 0 || scripted[link].size() > 0 || uncredited[link].size() > 0
          || credits[link] != BUFFER_DEPTH)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (!links_quiet() && waited <= limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!links_quiet())
      fail($sformatf("links not quiet after %0d cycles: %0d commands outstanding", limit, outstanding));
  endtask

  function automatic void set_returns(input int link, input int minimum, input int maximum, input int gap);
    return_min[link] = minimum;
    return_max[link] = maximum;
    return_gap[link] = gap;
  endfunction

  function automatic void prompt_returns();
    for (int link = 0; link < LINKS; link++) begin
      withhold[link] = 1'b0;
      set_returns(link, 1, 1, 0);
    end
  endfunction

  function automatic void traffic(input int chance);
    for (int link = 0; link < LINKS; link++) begin
      generate_on[link] = chance > 0;
      send_percent[link] = chance;
    end
  endfunction

  task automatic core_reset_pulse(input int length);
    core_random_point();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    core_resets = core_resets + 1;
    #(length * core_period * 1ns);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic ring_reset_pulse(input int length);
    ring_random_point();
    ring_rst_n = 1'b0;
    #(length * ring_period * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_bench();
    cycles(60 + below(8));
    branch_done = 1'b0;
    fork
      begin
        ring_random_point();
        ring_rst_n = 1'b1;
        branch_done = 1'b1;
      end
    join_none
    core_random_point();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    wait (branch_done);
    wait_grants();
  endtask

  task automatic finish_run();
    traffic(0);
    prompt_returns();
    wait_quiet(5000);
    while (ring_queue.size() > 0 || node_request >= 0)
      @(posedge core_clk);
    for (int link = 0; link < LINKS; link++)
      while (owed_due[link].size() > 0)
        @(posedge core_clk);
    cycles(2);
    for (int link = 0; link < LINKS; link++)
      if (engine_credits[link] != VERDICT_CREDITS && core_rst_n === 1'b1)
        fail($sformatf("link %0d: engine left with %0d verdict credits", link, engine_credits[link]));
    figure("commands", sent_total);
    figure("verdicts", verdict_total);
    figure("dropped", dropped_total);
    figure("accepted", code_count[ACCEPTED]);
    figure("overlap", code_count[OVERLAP]);
    figure("out_of_ranges", code_count[OUT_OF_RANGES]);
    figure("complete", code_count[COMPLETE]);
    figure("latency_max_cycles", latency_max);
    figure("ring_latency_max_cycles", ring_latency_max);
    figure("core_cycles", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    clocks_on = 1'b0;
  endtask

  // tests

  task automatic test_workload();
    int start_count;
    int start_cycle;
    int measured;

    prompt_returns();
    context_mode = MODE_UNIFORM;
    traffic(100);
    cycles(1000);
    start_count = verdict_total;
    start_cycle = cycle;
    cycles(4000);
    measured = int'((verdict_total - start_count) * 1000 / (cycle - start_cycle));
    figure("throughput_milli", measured);
    if (measured < 3000)
      fail($sformatf("throughput %0d commands per 1000 cycles, below 3000", measured));
    for (int code = 0; code < 4; code++)
      if (code_count[code] == 0)
        fail($sformatf("workload gave no verdict with code %0d", code));
  endtask

  task automatic test_latency();
    int lowest [BANKS];
    int highest [BANKS];
    int spread;
    int worst;
    int previous;

    prompt_returns();
    for (int bank = 0; bank < BANKS; bank++) begin
      lowest[bank] = 1 << 30;
      highest[bank] = 0;
      for (int link = 0; link < LINKS; link++)
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
          wait_quiet(200);
          cycles(20);
          previous = verdict_total;
          directed[link].push_back(next_fragment(bank_context(bank)));
          while (verdict_total == previous && cycle < CYCLE_LIMIT)
            @(posedge core_clk);
          if (latency_last != IDLE_LATENCY)
            fail($sformatf("bank %0d link %0d: idle latency %0d cycles", bank, link, latency_last));
          if (latency_last < lowest[bank])
            lowest[bank] = latency_last;
          if (latency_last > highest[bank])
            highest[bank] = latency_last;
        end
    end
    worst = 0;
    spread = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (highest[bank] > worst)
        worst = highest[bank];
      for (int other = 0; other < BANKS; other++)
        if (highest[bank] - lowest[other] > spread)
          spread = highest[bank] - lowest[other];
    end
    figure("latency_cycles", worst);
    figure("latency_spread_cycles", spread);
    if (spread != 0)
      fail($sformatf("latency differs by %0d cycles between banks", spread));

    // A link alone, with its commands spread over the banks, sends one a
    // cycle on its four credits.
    for (int link = 0; link < LINKS; link++) begin
      wait_quiet(500);
      cycles(20);
      for (int i = 0; i < 64; i++)
        directed[link].push_back(next_fragment(bank_context(i % BANKS)));
      while (directed[link].size() > 0)
        @(posedge core_clk);
      cycles(1);
      if (send_run[link] < 64)
        fail($sformatf("link %0d alone sent only %0d commands in consecutive cycles", link, send_run[link]));
    end
  endtask

  // four links, one context, one cycle
  task automatic same_context_all_links(input int context_id);
    fragment_t fragment;
    int base;
    base = below(200);
    for (int link = 0; link < LINKS; link++) begin
      fragment.context_id = 11'(context_id);
      fragment.first = 16'(base + 50 * below(4));
      fragment.end_offset = fragment.first + 16'(50 + 50 * below(2));
      fragment.last = percent(25);
      if (percent(30))
        fragment = next_fragment(context_id);
      directed[link].push_back(fragment);
    end
  endtask

  // Stall a bank with link 0 verdicts, queue X0 X1 D X2 X3 X4 behind the
  // stall, then release it while the links go on sending X.
  task automatic starvation_case(input int fillers, output int passes, output int wait_cycles);
    int bank;
    int x_context;
    int d_context;
    int filler;
    int d_entry;
    int release_cycle;
    fragment_t fragment;

    bank = below(BANKS);
    x_context = bank_context(bank);
    do
      d_context = bank_context(bank);
    while (d_context == x_context);
    wait_quiet(2000);
    log_link.delete();
    log_context.delete();
    log_serial.delete();
    log_early.delete();
    log_late.delete();
    log_sent.delete();
    log_verdict.delete();
    watch[x_context] = 1'b1;
    watch[d_context] = 1'b1;

    withhold[0] = 1'b1;
    for (int i = 0; i < fillers; i++) begin
      do
        filler = bank_context(bank);
      while (filler == x_context || filler == d_context);
      directed[0].push_back(next_fragment(filler));
    end
    cycles(40);

    stream_offset = 0;
    for (int i = 0; i < 6; i++) begin
      if (i == 2) begin
        fragment = next_fragment(d_context);
      end else begin
        fragment.context_id = 11'(x_context);
        fragment.first = 16'(stream_offset);
        fragment.end_offset = 16'(stream_offset + 8);
        fragment.last = 1'b0;
        stream_offset = stream_offset + 8;
      end
      directed[1].push_back(fragment);
    end
    cycles(30);

    release_cycle = cycle;
    withhold[0] = 1'b0;
    fixed_context = x_context;
    context_mode = MODE_STREAM;
    for (int link = 1; link < LINKS; link++) begin
      generate_on[link] = 1'b1;
      send_percent[link] = 100;
    end
    cycles(60);
    traffic(0);
    wait_quiet(2000);
    watch[x_context] = 1'b0;
    watch[d_context] = 1'b0;

    d_entry = -1;
    foreach (log_context[i])
      if (log_context[i] == d_context)
        d_entry = i;
    passes = 0;
    wait_cycles = 0;
    if (d_entry < 0) begin
      fail("starvation case: no verdict for D");
      return;
    end
    wait_cycles = int'(log_verdict[d_entry] - release_cycle);

    // younger than D: later on its link, or out of a buffer clearly after it
    foreach (log_context[i])
      if (log_context[i] == x_context && log_verdict[i] < log_verdict[d_entry]
          && ((log_link[i] == log_link[d_entry] && log_serial[i] > log_serial[d_entry])
              || log_early[i] > log_late[d_entry] + 2))
        passes = passes + 1;
    if (passes > FORWARD_LIMIT)
      fail($sformatf("starvation case with %0d fillers: D passed by %0d younger commands of its bank",
                     fillers, passes));
  endtask

  task automatic test_collide();
    int context_id;
    int link;
    int other;
    int passes;
    int wait_cycles;
    int most_passes;
    int longest_wait;
    int gap;
    int widest_gap;
    int saturating [BANKS];
    fragment_t fragment;

    bank_cases();
    prompt_returns();

    // one context from every link in one cycle
    for (int i = 0; i < 24; i++) begin
      wait_quiet(500);
      same_context_all_links(below(CONTEXTS));
      cycles(1 + below(3));
    end

    // the same while the bank is blocked
    for (int i = 0; i < 8; i++) begin
      wait_quiet(2000);
      context_id = below(CONTEXTS);
      withhold[0] = 1'b1;
      for (int j = 0; j < 12; j++)
        directed[0].push_back(next_fragment(bank_context(context_id % BANKS)));
      cycles(40);
      same_context_all_links(context_id);
      cycles(30);
      withhold[0] = 1'b0;
    end

    // two and three commands a few cycles apart
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int i = 0; i < 12; i++) begin
        wait_quiet(500);
        cycles(5);
        context_id = below(CONTEXTS);
        link = below(LINKS);
        other = (i % 2 == 0) ? link : (link + 1 + below(3)) % LINKS;
        if (i % 4 == 3) begin
          // a packet completed in one piece, then the same context again
          fragment.context_id = 11'(context_id);
          fragment.first = 16'd0;
          fragment.end_offset = 16'(1 + below(1500));
          fragment.last = 1'b1;
          directed[link].push_back(fragment);
        end else begin
          directed[link].push_back(next_fragment(context_id));
        end
        cycles(spacing);
        directed[other].push_back(next_fragment(context_id));
        if (i % 3 == 0) begin
          cycles(spacing);
          directed[link].push_back(next_fragment(context_id));
        end
      end

    // a stream of one context from all links, one command a cycle
    wait_quiet(500);
    context_id = below(CONTEXTS);
    log_verdict.delete();
    log_context.delete();
    log_link.delete();
    log_serial.delete();
    log_early.delete();
    log_late.delete();
    log_sent.delete();
    watch[context_id] = 1'b1;
    for (int i = 0; i < 600; i++) begin
      fragment.context_id = 11'(context_id);
      fragment.first = 16'(i);
      fragment.end_offset = 16'(i + 1);
      fragment.last = 1'b0;
      directed[i % LINKS].push_back(fragment);
      @(posedge core_clk);
    end
    wait_quiet(2000);
    watch[context_id] = 1'b0;
    widest_gap = 0;
    for (int i = 16; i < log_verdict.size(); i++) begin
      gap = int'(log_verdict[i] - log_verdict[i-1]);
      if (gap > widest_gap)
        widest_gap = gap;
    end
    figure("stream_gap_cycles", widest_gap);
    if (widest_gap != 1)
      fail($sformatf("a one-context stream gave verdicts up to %0d cycles apart", widest_gap));

    // One link keeps its order, so on an empty record every fragment is
    // accepted and the count passes its limit. Each bank gets such a context,
    // and each link carries two of them.
    for (int bank = 0; bank < BANKS; bank++) begin
      do
        saturating[bank] = bank_context(bank);
      while (model[saturating[bank]] != '0);
    end
    for (int i = 0; i < 4100; i++)
      for (int bank = 0; bank < BANKS; bank++) begin
        fragment.context_id = 11'(saturating[bank]);
        fragment.first = 16'(i);
        fragment.end_offset = 16'(i + 1);
        fragment.last = 1'b0;
        directed[bank / 2].push_back(fragment);
      end
    wait_quiet(20000);
    if (saturated_banks != '1)
      fail($sformatf("the fragment count reached 4095 only in banks %b", saturated_banks));

    // starvation
    most_passes = 0;
    longest_wait = 0;
    for (int fillers = 4; fillers <= 18; fillers++) begin
      starvation_case(fillers, passes, wait_cycles);
      if (passes > most_passes)
        most_passes = passes;
      if (wait_cycles > longest_wait)
        longest_wait = wait_cycles;
    end
    figure("starvation_passes", most_passes);
    figure("starvation_wait_cycles", longest_wait);
    context_mode = MODE_UNIFORM;
  endtask

  // a context of the bank that no command of the case has used yet
  function automatic int fresh_context(input int bank, ref int used [$]);
    int context_id;
    do
      context_id = bank_context(bank);
    while (context_id inside {used});
    used.push_back(context_id);
    return context_id;
  endfunction

  // every verdict credit back with its link
  task automatic await_verdict_credits();
    int waited;
    bit short;
    waited = 0;
    do begin
      short = 1'b0;
      for (int link = 0; link < LINKS; link++)
        if (engine_credits[link] != VERDICT_CREDITS)
          short = 1'b1;
      if (short)
        @(posedge core_clk);
      waited = waited + 1;
    end while (short && waited < 200);
    if (short)
      fail("verdict credits not all returned before a verdict hold case");
  endtask

  // A core that returns no verdict credit, with a verdict of some bank
  // waiting for one, holds back nothing of another link: that link's
  // commands for other contexts of the bank, and of another bank, get their
  // verdicts in the uncontended latency while the credits stay withheld.
  // Its command for the waiting context, though, waits behind that verdict.
  task automatic verdict_hold_case(input int held, input int other, input int held_context,
                                   input int other_context, input int side_context);
    int waited;
    int found;
    int latency;
    int watched [3];
    int used [$];

    wait_quiet(2000);
    prompt_returns();
    await_verdict_credits();
    used = '{held_context, other_context, side_context};

    // the held link spends its verdict credits on the other banks
    withhold[held] = 1'b1;
    for (int i = 1; i <= VERDICT_CREDITS; i++)
      directed[held].push_back(next_fragment(fresh_context((held_context + i) % BANKS, used)));
    waited = 0;
    while (engine_credits[held] != 0 && waited < 200) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (engine_credits[held] != 0)
      fail($sformatf("verdict hold: link %0d still holds %0d verdict credits", held, engine_credits[held]));

    // The log starts here, so that a drain command's context is not taken
    // for a watched one.
    log_link.delete();
    log_context.delete();
    log_serial.delete();
    log_early.delete();
    log_late.delete();
    log_sent.delete();
    log_verdict.delete();
    watched = '{held_context, other_context, side_context};
    foreach (watched[i])
      watch[watched[i]] = 1'b1;

    // its next command is merged and its verdict waits for a credit
    directed[held].push_back(next_fragment(held_context));
    cycles(30);
    directed[other].push_back(next_fragment(other_context));
    directed[other].push_back(next_fragment(side_context));
    cycles(IDLE_LATENCY + 40);

    foreach (watched[w]) begin
      found = 0;
      foreach (log_context[i])
        if (log_context[i] == watched[w]) begin
          found = 1;
          latency = int'(log_verdict[i] - log_sent[i]);
          if (w == 0)
            fail($sformatf("verdict hold: context %0d answered on link %0d, whose core returned no credit",
                           watched[w], log_link[i]));
          else if (latency != IDLE_LATENCY)
            fail($sformatf("verdict hold: context %0d on link %0d took %0d cycles while link %0d withheld its verdict credits, uncontended %0d",
                           watched[w], log_link[i], latency, held, IDLE_LATENCY));
        end
      if (w > 0 && found == 0)
        fail($sformatf("verdict hold: no verdict for context %0d on link %0d while link %0d withheld its verdict credits with context %0d waiting",
                       watched[w], other, held, held_context));
    end

    // the other link's command for the waiting context waits behind it
    directed[other].push_back(next_fragment(held_context));
    cycles(IDLE_LATENCY + 40);
    foreach (log_context[i])
      if (log_context[i] == held_context)
        fail($sformatf("verdict hold: context %0d answered on link %0d ahead of its verdict waiting on link %0d",
                       held_context, log_link[i], held));

    withhold[held] = 1'b0;
    wait_quiet(2000);
    found = 0;
    foreach (log_context[i])
      if (log_context[i] == held_context) begin
        if (found == 0 && log_link[i] != held)
          fail($sformatf("verdict hold: context %0d answered first on link %0d, merged first from link %0d",
                         held_context, log_link[i], held));
        found = found + 1;
      end
    if (found != 2)
      fail($sformatf("verdict hold: %0d verdicts for context %0d once link %0d returned its credits, 2 sent",
                     found, held_context, held));
    foreach (watched[i])
      watch[watched[i]] = 1'b0;
  endtask

  // Verdicts of one context keep their merge order whatever else waits in
  // the bank: up to five verdicts wait there, from a link that keeps its
  // credits withheld and from one that returns them, with one of them, at
  // any place in that order, for the context under test. Another link's
  // command for another context of the bank, and for another bank, gets its
  // verdict in the uncontended latency, and its command for the waiting
  // context waits behind it. Every place and every mix of waiting links is
  // taken in every bank.
  task automatic verdict_order_case(input int bank, input int count, input int place, input int mix,
                                    input int base);
    int held;
    int keep;
    int free_link;
    int other;
    int waited;
    int found;
    int latency;
    int held_context;
    int other_context;
    int side_context;
    int filler;
    int used [$];
    int watched [3];

    held = base;
    keep = (base + 1) % LINKS;
    free_link = (base + 2) % LINKS;
    other = (base + 3) % LINKS;
    wait_quiet(2000);
    prompt_returns();
    await_verdict_credits();
    used.delete();
    held_context = fresh_context(bank, used);
    other_context = fresh_context(bank, used);
    side_context = fresh_context((bank + 1 + below(BANKS - 1)) % BANKS, used);
    watched = '{held_context, other_context, side_context};

    // three links spend their verdict credits on the other banks
    withhold[held] = 1'b1;
    withhold[keep] = 1'b1;
    withhold[free_link] = 1'b1;
    for (int i = 1; i <= VERDICT_CREDITS; i++) begin
      directed[held].push_back(next_fragment(fresh_context((bank + i) % BANKS, used)));
      directed[keep].push_back(next_fragment(fresh_context((bank + i) % BANKS, used)));
      directed[free_link].push_back(next_fragment(fresh_context((bank + i) % BANKS, used)));
    end
    waited = 0;
    while ((engine_credits[held] != 0 || engine_credits[keep] != 0 || engine_credits[free_link] != 0)
           && waited < 300) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (engine_credits[held] != 0 || engine_credits[keep] != 0 || engine_credits[free_link] != 0)
      fail("verdict order: the waiting links still hold verdict credits");

    // The log starts here, so that a drain command's context is not taken
    // for a watched one.
    log_link.delete();
    log_context.delete();
    log_serial.delete();
    log_early.delete();
    log_late.delete();
    log_sent.delete();
    log_verdict.delete();
    foreach (watched[i])
      watch[watched[i]] = 1'b1;

    // the waiting verdicts, merged in this order
    for (int i = 0; i < count; i++) begin
      if (i == place) begin
        directed[held].push_back(next_fragment(held_context));
      end else begin
        filler = fresh_context(bank, used);
        directed[((mix >> i) & 1) ? free_link : keep].push_back(next_fragment(filler));
      end
      cycles(3);
    end
    cycles(20);
    withhold[free_link] = 1'b0;
    cycles(20);

    directed[other].push_back(next_fragment(other_context));
    directed[other].push_back(next_fragment(side_context));
    cycles(IDLE_LATENCY + 10);
    for (int w = 1; w < 3; w++) begin
      found = 0;
      foreach (log_context[i])
        if (log_context[i] == watched[w]) begin
          found = 1;
          latency = int'(log_verdict[i] - log_sent[i]);
          if (latency != IDLE_LATENCY)
            fail($sformatf("verdict order: context %0d on link %0d took %0d cycles with %0d verdicts waiting in bank %0d, uncontended %0d",
                           watched[w], log_link[i], latency, count, bank, IDLE_LATENCY));
        end
      if (found == 0)
        fail($sformatf("verdict order: no verdict for context %0d on link %0d with %0d verdicts waiting in bank %0d",
                       watched[w], other, count, bank));
    end

    directed[other].push_back(next_fragment(held_context));
    cycles(IDLE_LATENCY + 20);
    foreach (log_context[i])
      if (log_context[i] == held_context)
        fail($sformatf("verdict order: context %0d answered on link %0d ahead of its verdict waiting on link %0d (%0d waiting in bank %0d, place %0d, mix %0d)",
                       held_context, log_link[i], held, count, bank, place, mix));

    withhold[held] = 1'b0;
    withhold[keep] = 1'b0;
    wait_quiet(2000);
    found = 0;
    foreach (log_context[i])
      if (log_context[i] == held_context) begin
        if (found == 0 && log_link[i] != held)
          fail($sformatf("verdict order: context %0d answered first on link %0d, merged first from link %0d",
                         held_context, log_link[i], held));
        found = found + 1;
      end
    if (found != 2)
      fail($sformatf("verdict order: %0d verdicts for context %0d, 2 sent", found, held_context));
    foreach (watched[i])
      watch[watched[i]] = 1'b0;
  endtask

  task automatic test_verdict_hold();
    int bank;
    int held;
    int other;
    int held_context;
    int other_context;
    int side_context;

    traffic(0);
    // the case of the defect report: link 3 waits in bank 4, link 0 sends to
    // bank 4 and bank 5; then a case in every bank
    verdict_hold_case(3, 0, 1980, 1308, 1477);
    for (int round = 0; round < BANKS; round++) begin
      bank = round;
      held = below(LINKS);
      other = (held + 1 + below(LINKS - 1)) % LINKS;
      held_context = bank_context(bank);
      do
        other_context = bank_context(bank);
      while (other_context == held_context);
      side_context = bank_context((bank + 1 + below(BANKS - 1)) % BANKS);
      verdict_hold_case(held, other, held_context, other_context, side_context);
    end
    for (int bank = 0; bank < BANKS; bank++)
      for (int count = 1; count <= EAST_WAIT; count++)
        for (int place = 0; place < count; place++)
          for (int mix = 0; mix < (1 << count); mix++)
            if (((mix >> place) & 1) == 0)
              verdict_order_case(bank, count, place, mix, (bank + count + place + mix) % LINKS);
  endtask

  task automatic test_backpressure();
    // twelve runs at most, so this run holds the verdict hold cases
    test_verdict_hold();

    prompt_returns();
    context_mode = MODE_UNIFORM;
    traffic(100);
    cycles(300);

    // no verdict credits, each link on its own banks
    context_mode = MODE_OWN_BANKS;
    cycles(50);
    for (int link = 0; link < LINKS; link++)
      withhold[link] = 1'b1;
    cycles(300);
    for (int link = 0; link < LINKS; link++) begin
      if (engine_credits[link] != 0)
        fail($sformatf("link %0d: verdict credits did not run out", link));
      if (credits[link] != 0)
        fail($sformatf("link %0d: command credits did not run out", link));
    end

    // slow returns
    context_mode = MODE_UNIFORM;
    for (int link = 0; link < LINKS; link++) begin
      withhold[link] = 1'b0;
      set_returns(link, 1, 30, 3 + below(12));
    end
    cycles(1000);

    // one link stalled, the others prompt
    prompt_returns();
    withhold[0] = 1'b1;
    cycles(300);
    withhold[0] = 1'b0;

    // Every link on one bank, each bank in turn. A link that never wins the
    // bank runs into the verdict bound.
    context_mode = MODE_BANK;
    for (int bank = 0; bank < BANKS; bank++) begin
      focus_bank = bank;
      cycles(VERDICT_BOUND + 300);
    end
    context_mode = MODE_UNIFORM;

    // mixed delays and rates
    for (int phase = 0; phase < 6; phase++) begin
      for (int link = 0; link < LINKS; link++) begin
        set_returns(link, 1, 1 + below(10), below(4));
        send_percent[link] = 20 + below(81);
      end
      cycles(200);
    end
  endtask

  // Reset in mid-traffic, then check grants, the first command and the
  // verdict credit count.
  task automatic core_reset_in_traffic();
    int previous [LINKS];
    context_mode = MODE_HOT;
    traffic(100);
    cycles(150 + below(200));
    ghost_traffic = 1'b1;
    core_reset_pulse(CORE_RESET_CYCLES);
    ghost_traffic = 1'b0;

    // Exactly four verdicts per link until credits come back. Each link uses
    // its own banks, so no link waits behind another's verdicts.
    traffic(0);
    for (int link = 0; link < LINKS; link++) begin
      withhold[link] = 1'b1;
      previous[link] = int'(link_verdicts[link]);
      for (int i = 0; i < 7; i++)
        directed[link].push_back(next_fragment(bank_context(2 * link + below(2))));
    end
    wait_grants();
    cycles(120);
    for (int link = 0; link < LINKS; link++)
      if (link_verdicts[link] - previous[link] != VERDICT_CREDITS)
        fail($sformatf("link %0d: %0d verdicts after core reset without credit returns", link,
                       link_verdicts[link] - previous[link]));
    prompt_returns();
    traffic(100);
    cycles(200);
  endtask

  // Ring requests every other ring cycle from the first cycle after a ring
  // reset until one is served.
  task automatic ring_after_reset(output int tries);
    int id;
    int status;
    tries = 0;
    status = -1;
    while (status != 0 && tries < 30) begin
      id = ring_issue(request(1'b0, REG_ID, 32'd0));
      ring_wait(id);
      status = request_state[id] == REQUEST_LOST ? -1 : request_status[id];
      tries = tries + 1;
    end
    if (status != 0)
      fail("ring node serves nothing after ring reset");
  endtask

  task automatic test_reset();
    int id;
    int status;
    int answered_done;
    int answered_reset;
    int tries;
    int most_tries;
    int verdicts_before;
    logic [31:0] data;
    realtime target;
    realtime phase;

    prompt_returns();
    choose_hot(128);
    context_mode = MODE_HOT;

    // core reset in mid-traffic
    for (int i = 0; i < 4; i++)
      core_reset_in_traffic();

    // ring access and a BIST start while the core is in reset or clearing
    traffic(0);
    wait_quiet(2000);
    branch_done = 1'b0;
    fork
      begin
        core_reset_pulse(300);
        branch_done = 1'b1;
      end
    join_none
    cycles(100);
    ring_access(1'b0, REG_ID, 32'd0, status, data);
    if (status != 2)
      fail($sformatf("ID read during core reset answered status %0d", status));
    wait (branch_done);
    cycles(20);
    ring_access(1'b1, REG_CONTROL, 32'd1, status, data);
    if (status != 0)
      fail($sformatf("CONTROL write during clearing answered status %0d", status));
    wait_grants();
    ring_expect(REG_STATUS, 32'd0, "STATUS after a CONTROL write during clearing");

    // core reset at every point of a ring crossing
    answered_done = 0;
    answered_reset = 0;
    for (int step = 0; step < 90; step++) begin
      id = ring_issue(request(1'b0, REG_ID, 32'd0));
      while (request_state[id] == REQUEST_QUEUED)
        #(0.1 * core_period * 1ns);
      target = request_time[id] + (step * 1.3 - 5.0 + fraction()) * 1ns;
      if (target > $realtime)
        #(target - $realtime);
      // clear of the rising edge at half a period and the falling edge at zero
      phase = $realtime - core_period * 1ns * $floor($realtime / (core_period * 1ns));
      if (phase > 0.4 * core_period * 1ns && phase < 0.6 * core_period * 1ns)
        #(0.25 * core_period * 1ns);
      else if (phase < 0.05 * core_period * 1ns || phase > 0.95 * core_period * 1ns)
        #(0.1 * core_period * 1ns);
      core_rst_n = 1'b0;
      core_fall_time = $realtime;
      core_resets = core_resets + 1;
      #(CORE_RESET_CYCLES * core_period * 1ns);
      core_rst_n = 1'b1;
      core_rise_time = $realtime;
      ring_wait(id);
      if (request_state[id] == REQUEST_LOST)
        fail("ring access lost across a core reset");
      else if (request_status[id] == 0)
        answered_done = answered_done + 1;
      else if (request_status[id] == 2)
        answered_reset = answered_reset + 1;
      else
        fail($sformatf("ring access across a core reset answered status %0d", request_status[id]));
      cycles(10 + below(20));
    end
    figure("crossing_answered_done", answered_done);
    figure("crossing_answered_reset", answered_reset);
    if (answered_done == 0 || answered_reset == 0)
      fail("core reset sweep missed the ring crossing");
    wait_grants();
    prompt_returns();

    // ring reset at every point of an access, commands running
    traffic(60);
    most_tries = 0;
    for (int step = 0; step < 24; step++) begin
      verdicts_before = verdict_total;
      id = ring_issue(request(1'b0, percent(50) ? REG_ID : REG_STATUS, 32'd0));
      while (request_state[id] == REQUEST_QUEUED)
        #(0.1 * core_period * 1ns);
      target = request_time[id] + (step * 0.5 * ring_period + fraction()) * 1ns;
      if (target > $realtime)
        #(target - $realtime);
      phase = $realtime - ring_phase * 1ns;
      phase = phase - ring_period * 1ns * $floor(phase / (ring_period * 1ns));
      if (phase > 0.4 * ring_period * 1ns && phase < 0.6 * ring_period * 1ns)
        #(0.25 * ring_period * 1ns);
      else if (phase < 0.05 * ring_period * 1ns || phase > 0.95 * ring_period * 1ns)
        #(0.1 * ring_period * 1ns);
      background_in_reset = step % 2 == 1;
      background_percent = step % 2 == 1 ? 50 : 0;
      ring_rst_n = 1'b0;
      #(RING_RESET_CYCLES * ring_period * 1ns);
      background_percent = 0;
      background_in_reset = 1'b0;
      ring_rst_n = 1'b1;
      ring_after_reset(tries);
      if (tries > most_tries)
        most_tries = tries;
      if (verdict_total == verdicts_before)
        fail("no verdicts during a ring reset");
      cycles(20 + below(40));
    end
    figure("ring_reset_tries", most_tries);

    test_mode_still();
    test_mode_pause();

    // both resets together
    for (int step = 0; step < 6; step++) begin
      cycles(100 + below(100));
      id = ring_issue(request(1'b0, REG_ID, 32'd0));
      cycles(below(60));
      branch_done = 1'b0;
      fork
        begin
          core_reset_pulse(CORE_RESET_CYCLES);
          branch_done = 1'b1;
        end
      join_none
      #(below(20) * 1ns);
      ring_reset_pulse(RING_RESET_CYCLES);
      wait (branch_done);
      ring_after_reset(tries);
      wait_grants();
      cycles(100);
    end
    if (sends_on_first_credit == 0)
      fail("no command was sent in the first cycle after a credit grant");
    if (ghost_commands == 0)
      fail("no command was driven during a core reset");
    figure("clear_cycles", clear_cycles);
  endtask

  // With test_mode set every register is clocked from scan_clk, so while
  // scan_clk stays low the core and ring clocks and all inputs must leave the
  // outputs as they were.
  task automatic test_mode_still();
    logic [LINKS-1:0] credit_before;
    logic [LINKS-1:0] valid_before;
    logic [39:0]      data_before [LINKS];
    logic             ring_valid_before;
    logic [47:0]      ring_data_before;
    logic [15:0]      scan_before;
    bit               moved;

    traffic(0);
    wait_quiet(2000);
    while (!ring_idle())
      @(posedge core_clk);
    core_clock_hold = 1'b1;
    ring_clock_hold = 1'b1;
    #(2.0 * ring_period * 1ns);
    bench_paused = 1'b1;
    test_mode = 1'b1;
    scan_en = percent(50);
    #(1ns);
    credit_before = cmd_credit;
    valid_before = vrd_valid;
    data_before = vrd_data;
    ring_valid_before = ring_out_valid;
    ring_data_before = ring_out_data;
    scan_before = scan_out;

    core_clock_hold = 1'b0;
    ring_clock_hold = 1'b0;
    moved = 1'b0;
    repeat (300) begin
      @(negedge core_clk);
      for (int link = 0; link < LINKS; link++) begin
        cmd_valid[link] = percent(70);
        cmd_data[link] = 56'({random32(), random32()});
        vrd_credit[link] = percent(30);
      end
      ring_in_valid = percent(70);
      ring_in_data = 48'({random32(), random32()});
      if (!moved && (cmd_credit !== credit_before || vrd_valid !== valid_before || vrd_data != data_before
                     || ring_out_valid !== ring_valid_before || ring_out_data !== ring_data_before
                     || scan_out !== scan_before)) begin
        fail("outputs changed in test mode while scan_clk was stopped");
        moved = 1'b1;
      end
    end
    cmd_valid = '0;
    vrd_credit = '0;
    ring_in_valid = 1'b0;

    core_clock_hold = 1'b1;
    ring_clock_hold = 1'b1;
    #(2.0 * ring_period * 1ns);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(1ns);
    core_clock_hold = 1'b0;
    ring_clock_hold = 1'b0;
    bench_paused = 1'b0;
  endtask

  // The same holds in mid-traffic. Both clocks stop low while commands and
  // verdicts are in flight, test mode is entered and left with scan_clk
  // still low, and the traffic must then go on as after a plain clock stop.
  // Every other pause uses the shift setting, where the group clocks come
  // from the delay line taps.
  task automatic test_mode_pause();
    logic [LINKS-1:0] credit_before;
    logic [LINKS-1:0] valid_before;
    logic [39:0]      data_before [LINKS];
    logic             ring_valid_before;
    logic [47:0]      ring_data_before;
    int               busy_pauses;

    prompt_returns();
    context_mode = MODE_UNIFORM;
    traffic(100);
    cycles(100);
    busy_pauses = 0;
    for (int step = 0; step < 6; step++) begin
      cycles(20 + below(40));
      #(fraction() * core_period * 1ns);
      core_clock_hold = 1'b1;
      ring_clock_hold = 1'b1;
      #(2.0 * ring_period * 1ns);
      credit_before = cmd_credit;
      valid_before = vrd_valid;
      data_before = vrd_data;
      ring_valid_before = ring_out_valid;
      ring_data_before = ring_out_data;
      if (vrd_valid != '0 || cmd_credit != '0)
        busy_pauses = busy_pauses + 1;

      test_mode = 1'b1;
      scan_en = step % 2 == 0;
      #((2.0 + 6.0 * fraction()) * 1ns);
      test_mode = 1'b0;
      scan_en = 1'b0;
      #(1ns);
      if (cmd_credit !== credit_before || vrd_valid !== valid_before || vrd_data != data_before
          || ring_out_valid !== ring_valid_before || ring_out_data !== ring_data_before)
        fail($sformatf("outputs changed in a test-mode pause with scan_en %0d and scan_clk stopped",
                       step % 2 == 0));

      core_clock_hold = 1'b0;
      ring_clock_hold = 1'b0;
    end
    if (busy_pauses == 0)
      fail("no test-mode pause caught a credit or verdict on the links");
    traffic(0);
    wait_quiet(3000);
  endtask

  task automatic test_ring();
    int id;
    int first;
    int second;
    int third;
    int status;
    logic [31:0] data;

    prompt_returns();
    context_mode = MODE_UNIFORM;
    traffic(40);

    // registers after reset
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, 32'd0, "CONTROL");
    ring_expect(REG_STATUS, 32'd0, "STATUS after reset");
    ring_expect(REG_FAIL, 32'd0, "FAIL after reset");
    for (int n = 0; n < BANKS; n++)
      ring_expect(REG_SIGN + n, 32'd0, "signature after reset");

    // bad addresses and read-only registers
    for (int address = 0; address < 16; address++) begin
      ring_access(1'b1, address, random32() & 32'hffff_fffe, status, data);
      if (address == REG_CONTROL && status != 0)
        fail($sformatf("CONTROL write answered status %0d", status));
      if (address != REG_CONTROL && status != 3)
        fail($sformatf("write to register %0d answered status %0d", address, status));
      ring_access(1'b0, address, random32(), status, data);
      if ((address >= 4 && address <= 7) != (status == 3))
        fail($sformatf("read of register %0d answered status %0d", address, status));
    end
    ring_expect(REG_ID, ID_VALUE, "ID after writes");
    ring_expect(REG_STATUS, 32'd0, "STATUS after writes");
    ring_expect(REG_FAIL, 32'd0, "FAIL after writes");

    // back-to-back requests
    for (int i = 0; i < 20; i++) begin
      first = ring_issue(request(1'b0, REG_ID, 32'd0));
      second = ring_issue(request(percent(50), below(16), random32()));
      third = (i % 2 == 1) ? ring_issue(request(1'b0, REG_STATUS, 32'd0)) : -1;
      ring_wait(first);
      ring_wait(second);
      if (request_status[first] != 0 || request_status[second] != 1)
        fail($sformatf("back-to-back requests answered %0d then %0d, expected done then busy",
                       request_status[first], request_status[second]));
      if (third >= 0) begin
        ring_wait(third);
        if (request_status[third] != 1)
          fail("third back-to-back request not answered busy");
      end
      cycles(below(40));
    end

    // passing packets, alone and around own accesses
    background_percent = 100;
    cycles(int'(500.0 * ring_period / core_period));
    for (int i = 0; i < 60; i++) begin
      // a full ring would hold the response back for ever
      background_percent = 30 + below(61);
      ring_access(1'b0, percent(50) ? REG_ID : REG_SIGN + below(8), 32'd0, status, data);
      if (status != 0)
        fail($sformatf("read under passing traffic answered status %0d", status));
      cycles(below(30));
    end
    background_percent = 0;

    // hop not zero from the test program
    for (int i = 0; i < 20; i++) begin
      id = ring_issue(request(percent(50), below(16), random32()) | 48'(1 + below(15)));
      ring_wait(id);
      if (request_state[id] != REQUEST_ANSWERED)
        fail("request with hop not zero lost");
    end
    if (passed_packets < 500 || busy_answers < 25)
      fail("ring test saw too few passing packets or busy answers");
  endtask

  // BIST runs

  bit  bist_seen_running;
  bit  bist_seen_clearing;
  bit  probe_credits_back;
  int  probe_before;

  // Polls STATUS until the run has finished. With probe set, link 0 returns
  // its withheld verdict credits during the run and queues four commands.
  task automatic bist_wait(input int start_cycle, input bit probe);
    int status;
    int polls;
    bit returned;
    bit march_checked;
    logic [31:0] data;

    bist_seen_running = 1'b0;
    bist_seen_clearing = 1'b0;
    probe_credits_back = 1'b0;
    returned = 1'b0;
    march_checked = 1'b0;
    polls = 0;
    data = 32'd2;
    while ((data & 32'h7) != 32'h4 && polls < 3000) begin
      ring_read(REG_STATUS, data);
      polls = polls + 1;
      if (data[1] && !bist_seen_running) begin
        bist_seen_running = 1'b1;
        dispatch_stopped = 1'b1;
        march_cycle = cycle + 300;
        if (probe) begin
          probe_before = link_verdicts[0];
          for (int i = 0; i < BUFFER_DEPTH; i++)
            directed[0].push_back(next_fragment(pick_context(0)));
          ring_access(1'b1, REG_CONTROL, 32'd1, status, data);
          if (status != 0)
            fail($sformatf("CONTROL write during BIST answered status %0d", status));
          data = 32'd2;
        end
      end
      if (data[0])
        bist_seen_clearing = 1'b1;
      if (data[1] && data[2] != bist_finished)
        fail($sformatf("STATUS %h during a run: finished bit wrong, %0s run since core reset", data,
                       bist_finished ? "not the first" : "the first"));
      if (probe && bist_seen_running && !returned) begin
        withhold[0] = 1'b0;
        returned = 1'b1;
      end
      if (returned && owed_due[0].size() == 0) begin
        withhold[0] = 1'b1;
        probe_credits_back = 1'b1;
      end

      // Nothing is dispatched or answered in the middle of the march. The
      // window ends well before the 10,240 cycles of the four backgrounds.
      if (march_cycle >= 0 && cycle > march_cycle && cycle >= start_cycle + 9000 && !march_checked) begin
        if (verdict_total + credit_pulses != march_activity)
          fail($sformatf("%0d verdicts and credit pulses during the BIST march",
                         verdict_total + credit_pulses - march_activity));
        march_checked = 1'b1;
      end
      cycles(5 + below(10));
    end
    if (!bist_seen_running)
      fail("STATUS never showed BIST running");
    if (!bist_seen_clearing)
      fail("STATUS never showed the clearing after BIST");
    if (bist_seen_running && !march_checked)
      fail("BIST ended before the quiet window of the march was checked");
    march_cycle = -1;
    dispatch_stopped = 1'b0;
    bist_finished = 1'b1;
  endtask

  task automatic check_bist_results(input string when);
    logic [31:0] expected_status;
    logic [31:0] expected_fail;
    if (fault_bank >= 0) begin
      expected_status = 32'h4 | (32'h100 << fault_bank);
      expected_fail = 32'h8000_0000 | 32'(fault_bank << 8) | 32'(fault_row);
    end else begin
      expected_status = 32'hc;
      expected_fail = 32'h0;
    end
    ring_expect(REG_STATUS, expected_status, {"STATUS after ", when});
    ring_expect(REG_FAIL, expected_fail, {"FAIL after ", when});
    for (int n = 0; n < BANKS; n++)
      ring_expect(REG_SIGN + n, n == fault_bank ? fault_signature : good_signature, {"signature after ", when});
  endtask

  task automatic test_bist();
    int status;
    int start_cycle;
    logic [31:0] data;

    prompt_returns();
    choose_hot(96);
    context_mode = MODE_HOT;
    traffic(100);
    cycles(600);

    // link 0 spends its verdict credits and stops
    generate_on[0] = 1'b0;
    while (outstanding_on(0) != 0 || owed_due[0].size() != 0)
      @(posedge core_clk);
    withhold[0] = 1'b1;
    for (int i = 0; i < VERDICT_CREDITS; i++)
      directed[0].push_back(next_fragment(pick_context(0)));
    cycles(60);
    if (engine_credits[0] != 0 || outstanding_on(0) != 0)
      fail("link 0 not drained before BIST");

    // start in mid-traffic
    ring_access(1'b1, REG_CONTROL, 32'd1, status, data);
    if (status != 0)
      fail($sformatf("CONTROL write answered status %0d", status));
    bist_active = 1'b1;
    start_cycle = cycle;
    bist_wait(start_cycle, 1'b1);
    bist_active = 1'b0;
    figure("bist_cycles", cycle - start_cycle);
    if (!probe_credits_back)
      fail("link 0 verdict credits were not returned during BIST");

    // credits returned during the run are kept
    cycles(200);
    if (link_verdicts[0] - probe_before != VERDICT_CREDITS)
      fail($sformatf("link 0 gave %0d verdicts after BIST on the credits returned during it",
                     link_verdicts[0] - probe_before));
    withhold[0] = 1'b0;
    generate_on[0] = 1'b1;

    check_bist_results("BIST");
    cycles(1000);
    if (epoch_clears == 0)
      fail("no command met a record cleared by BIST");

    // core reset clears the results
    traffic(0);
    wait_quiet(3000);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_grants();
    ring_expect(REG_STATUS, 32'd0, "STATUS after core reset");
    ring_expect(REG_FAIL, 32'd0, "FAIL after core reset");
    for (int n = 0; n < BANKS; n++)
      ring_expect(REG_SIGN + n, 32'd0, "signature after core reset");
    traffic(100);
    cycles(300);
    traffic(0);

    bist_cases();
  endtask

  // The directed cases of tests/cases, copied without their comments. Cycle 0
  // may be any cycle after the grants that follow a core reset, so a case
  // with a BIST start takes its cycle 0 from the ring edge that carries the
  // CONTROL write.

  function automatic void case_text(input string name, ref string lines[$]);
    case (name)
      "bank_forward_from_write": lines = '{
        "send 4 0 0x015 0 10 0 0",
        "send 5 0 0x01d 1000 1010 0 1",
        "send 6 0 0x015 10 20 0 2",
        "send 7 0 0x015 20 30 0 3",
        "send 8 0 0x015 30 40 0 4",
        "expect 0 accepted 1 1 0",
        "expect 1 accepted 1 1 0",
        "expect 2 accepted 1 2 0",
        "expect 3 accepted 1 3 0",
        "expect 4 accepted 1 4 0"};
      "bank_forward_limit": lines = '{
        "send 4 0 0x015 0 10 0 0",
        "send 6 0 0x015 10 20 0 1",
        "send 7 0 0x015 20 30 0 2",
        "send 8 0 0x01d 1000 1010 0 3",
        "send 9 0 0x015 30 40 0 4",
        "send 10 0 0x015 40 50 0 5",
        "send 11 0 0x015 50 60 0 6",
        "send 12 0 0x015 60 70 0 7",
        "send 13 0 0x015 70 80 0 8",
        "send 14 0 0x015 80 90 0 9",
        "send 15 0 0x015 90 100 0 10",
        "send 16 0 0x015 100 110 0 11",
        "send 17 0 0x015 110 120 0 12",
        "send 18 0 0x015 120 130 0 13",
        "send 19 0 0x015 130 140 0 14",
        "send 20 0 0x015 140 150 0 15",
        "expect 0 accepted 1 1 0",
        "expect 1 accepted 1 2 0",
        "expect 2 accepted 1 3 0",
        "expect 3 accepted 1 1 0",
        "expect 4 accepted 1 4 0",
        "expect 5 accepted 1 5 0",
        "expect 6 accepted 1 6 0",
        "expect 7 accepted 1 7 0",
        "expect 8 accepted 1 8 0",
        "expect 9 accepted 1 9 0",
        "expect 10 accepted 1 10 0",
        "expect 11 accepted 1 11 0",
        "expect 12 accepted 1 12 0",
        "expect 13 accepted 1 13 0",
        "expect 14 accepted 1 14 0",
        "expect 15 accepted 1 15 0",
        "passes 3 2"};
      "bist_idle_link": lines = '{
        "bist 10",
        "send 10500 0 0x100 0 10 0 0",
        "send 10501 0 0x109 0 10 0 1",
        "send 10502 0 0x112 0 10 0 2",
        "send 10503 0 0x11b 0 10 0 3",
        "send 10504 0 0x124 0 10 0 4",
        "send 10505 0 0x12d 0 10 0 5",
        "send 10506 0 0x136 0 10 0 6",
        "send 10507 0 0x13f 0 10 0 7",
        "expect 0 accepted 1 1 0",
        "expect 1 accepted 1 1 0",
        "expect 2 accepted 1 1 0",
        "expect 3 accepted 1 1 0",
        "expect 4 accepted 1 1 0",
        "expect 5 accepted 1 1 0",
        "expect 6 accepted 1 1 0",
        "expect 7 accepted 1 1 0"};
      "bist_lane": lines = '{
        "bist 13",
        "send 10 0 0x0a3 0 10 0 0",
        "send 10500 0 0x0ab 0 10 0 1",
        "send 10501 0 0x0b3 0 10 0 2",
        "send 10502 0 0x0bb 0 10 0 3",
        "send 10503 0 0x0c3 0 10 0 4",
        "expect 0 accepted 1 1 0",
        "expect 1 accepted 1 1 0",
        "expect 2 accepted 1 1 0",
        "expect 3 accepted 1 1 0",
        "expect 4 accepted 1 1 0"};
      "bist_verdict_credits": lines = '{
        "verdict_credit_delay 40",
        "bist 12",
        "send 4 0 0x040 0 10 0 0",
        "send 5 0 0x041 0 10 0 1",
        "send 6 0 0x042 0 10 0 2",
        "send 7 0 0x043 0 10 0 3",
        "send 10500 0 0x140 0 10 0 4",
        "send 10501 0 0x141 0 10 0 5",
        "send 10502 0 0x142 0 10 0 6",
        "send 10503 0 0x143 0 10 0 7",
        "expect 0 accepted 1 1 0",
        "expect 1 accepted 1 1 0",
        "expect 2 accepted 1 1 0",
        "expect 3 accepted 1 1 0",
        "expect 4 accepted 1 1 0",
        "expect 5 accepted 1 1 0",
        "expect 6 accepted 1 1 0",
        "expect 7 accepted 1 1 0"};
      default: begin
        lines.delete();
        fail($sformatf("no case %s", name));
      end
    endcase
  endfunction

  function automatic void split_words(input string line, ref string words[$]);
    int from;
    words.delete();
    from = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) == " " || line.getc(i) == "\t") begin
        if (from >= 0)
          words.push_back(line.substr(from, i - 1));
        from = -1;
      end else if (from < 0) begin
        from = i;
      end
    end
  endfunction

  function automatic int number(input string word);
    if (word.len() > 2 && word.substr(0, 1) == "0x")
      return word.substr(2, word.len() - 1).atohex();
    return word.atoi();
  endfunction

  function automatic int code_value(input string word);
    case (word)
      "accepted":      return ACCEPTED;
      "overlap":       return OVERLAP;
      "out_of_ranges": return OUT_OF_RANGES;
      "complete":      return COMPLETE;
      default:         fail($sformatf("unknown verdict code %s", word));
    endcase
    return -1;
  endfunction

  // verdicts seen while a case runs
  bit          case_logging;
  int          case_link [$];
  int          case_tag [$];
  int          case_cycle [$];
  logic [39:0] case_word [$];
  int          case_serial [$];

  // Cycles from the ring falling edge that drives a CONTROL write to the
  // first cycle in which no buffer dispatches, and the cycle 0 of the last
  // case run.
  real         bist_delay;
  bit          bist_calibrated;
  int          case_origin;

  // Link 0 streams commands over all banks at one a cycle while a BIST run
  // starts, and its last credit pulse gives the cycle in which dispatch
  // stopped.
  task automatic calibrate_bist();
    int id;
    int start_cycle;

    wait_quiet(3000);
    prompt_returns();
    for (int i = 0; i < 300; i++)
      directed[0].push_back(next_fragment(bank_context(i % BANKS)));
    cycles(40);
    id = ring_issue(request(1'b1, REG_CONTROL, 32'd1));
    ring_wait(id);
    if (request_state[id] != REQUEST_ANSWERED || request_status[id] != 0)
      fail("CONTROL write for the BIST calibration not answered done");
    bist_active = 1'b1;
    start_cycle = cycle;
    bist_wait(start_cycle, 1'b0);
    bist_active = 1'b0;
    if (march_pulse_run[0] < BUFFER_DEPTH)
      fail("link 0 was not dispatching one command a cycle when BIST stopped it");
    bist_delay = real'(march_last_pulse[0]) - request_time[id] / (core_period * 1ns);
    bist_calibrated = 1'b1;
    $display("BIST start takes effect %0.1f core cycles after the ring edge of its write", bist_delay);
    check_bist_results("the calibration run");
    wait_quiet(3000);
  endtask

  task automatic replay_case(input string name, input int bist_shift);
    string       lines [$];
    string       words [$];
    int          send_cycle [$];
    int          send_link [$];
    int          send_tag [$];
    fragment_t   send_fragment [$];
    bit          send_done [$];
    int          expect_tag [$];
    int          expect_code [$];
    int          expect_ranges [$];
    int          expect_fragments [$];
    int          expect_last [$];
    int          passes_tag [$];
    int          passes_limit [$];
    int          entry [$];
    int          bist_at;
    int          delay;
    int          first_send;
    int          left;
    int          id;
    int          start_cycle;
    int          shown;
    int          count;
    bit          issued;
    bit          polling;
    realtime     drive_time;
    real         earliest;
    fragment_t   fragment;
    logic [39:0] word;

    case_text(name, lines);
    bist_at = -1;
    delay = 1;
    foreach (lines[i]) begin
      split_words(lines[i], words);
      if (words.size() == 0 || words[0].substr(0, 0) == "#")
        continue;
      case (words[0])
        "send": begin
          fragment.context_id = 11'(number(words[3]));
          fragment.first = 16'(number(words[4]));
          fragment.end_offset = 16'(number(words[5]));
          fragment.last = number(words[6]) != 0;
          send_cycle.push_back(number(words[1]));
          send_link.push_back(number(words[2]));
          send_tag.push_back(number(words[7]));
          send_fragment.push_back(fragment);
          send_done.push_back(1'b0);
        end
        "bist": bist_at = number(words[1]) + bist_shift;
        "verdict_credit_delay": delay = number(words[1]);
        "expect": begin
          expect_tag.push_back(number(words[1]));
          expect_code.push_back(code_value(words[2]));
          expect_ranges.push_back(number(words[3]));
          expect_fragments.push_back(number(words[4]));
          expect_last.push_back(number(words[5]));
        end
        "passes": begin
          passes_tag.push_back(number(words[1]));
          passes_limit.push_back(number(words[2]));
        end
        default: fail($sformatf("case %s: unknown line %s", name, lines[i]));
      endcase
    end
    if (bist_at >= 0 && !bist_calibrated)
      calibrate_bist();

    // fresh records, every credit held
    traffic(0);
    wait_quiet(3000);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_grants();
    for (int link = 0; link < LINKS; link++) begin
      withhold[link] = 1'b0;
      set_returns(link, delay, delay, 0);
    end
    case_link.delete();
    case_tag.delete();
    case_cycle.delete();
    case_word.delete();
    case_serial.delete();
    case_logging = 1'b1;

    // Cycle 0 follows from the ring edge that drives the CONTROL write, which
    // must come late enough for the first send.
    while (!ring_idle())
      @(posedge core_clk);
    first_send = 1 << 30;
    foreach (send_cycle[i])
      if (send_cycle[i] < first_send)
        first_send = send_cycle[i];
    if (bist_at >= 0) begin
      earliest = real'(cycle + 4 + bist_at - first_send) - bist_delay;
      if (earliest < real'(cycle + 2))
        earliest = real'(cycle + 2);
      drive_time = ring_phase * 1ns
                   + ring_period * 1ns * $ceil((earliest * core_period - ring_phase) / ring_period);
      case_origin = int'($floor(drive_time / (core_period * 1ns) + bist_delay + 0.5)) - bist_at;
    end else begin
      case_origin = cycle + 2;
    end

    // sends on their cycles, the write on its ring edge
    left = send_cycle.size();
    issued = bist_at < 0;
    polling = 1'b0;
    branch_done = 1'b0;
    while (left > 0 || !issued || (bist_at >= 0 && !polling)) begin
      @(posedge core_clk);
      foreach (send_cycle[i])
        if (!send_done[i] && case_origin + send_cycle[i] <= cycle + 1) begin
          if (case_origin + send_cycle[i] < cycle + 1)
            fail($sformatf("case %s: send of tag %0d late", name, send_tag[i]));
          scripted[send_link[i]].push_back(send_fragment[i]);
          scripted_tag[send_link[i]].push_back(send_tag[i]);
          send_done[i] = 1'b1;
          left = left - 1;
        end
      if (!issued && $realtime > drive_time - ring_period * 1ns + 0.3ns) begin
        if (!ring_idle())
          fail($sformatf("case %s: ring busy when the CONTROL write is due", name));
        id = ring_issue(request(1'b1, REG_CONTROL, 32'd1));
        issued = 1'b1;
      end
      if (issued && !polling && bist_at >= 0 && request_state[id] == REQUEST_ANSWERED) begin
        if (request_status[id] != 0)
          fail($sformatf("case %s: CONTROL write answered status %0d", name, request_status[id]));
        if (request_time[id] - drive_time > 0.01ns || drive_time - request_time[id] > 0.01ns)
          fail($sformatf("case %s: CONTROL write driven at %0t, planned for %0t", name,
                         request_time[id], drive_time));
        polling = 1'b1;
        bist_active = 1'b1;
        start_cycle = cycle;
        fork
          begin
            bist_wait(start_cycle, 1'b0);
            branch_done = 1'b1;
          end
        join_none
      end
    end
    if (bist_at >= 0) begin
      wait (branch_done);
      bist_active = 1'b0;
      check_bist_results({"the run of case ", name});
    end
    wait_quiet(5000);
    case_logging = 1'b0;
    prompt_returns();

    // expected verdicts, in order for each context
    foreach (expect_tag[e]) begin
      entry.push_back(-1);
      foreach (send_tag[i])
        if (send_tag[i] == expect_tag[e])
          foreach (case_tag[v])
            if (case_tag[v] == send_tag[i] && case_link[v] == send_link[i])
              entry[e] = v;
      if (entry[e] < 0) begin
        fail($sformatf("case %s: no verdict for tag %0d", name, expect_tag[e]));
        continue;
      end
      word = case_word[entry[e]];
      if (word[24:23] != 2'(expect_code[e]) || word[26:25] != 2'(expect_ranges[e])
          || word[38:27] != 12'(expect_fragments[e]) || word[39] != 1'(expect_last[e]))
        fail($sformatf("case %s: tag %0d gave code %0d ranges %0d fragments %0d last %0d, expected %0d %0d %0d %0d",
                       name, expect_tag[e], word[24:23], word[26:25], word[38:27], word[39],
                       expect_code[e], expect_ranges[e], expect_fragments[e], expect_last[e]));
    end
    foreach (expect_tag[e])
      for (int f = e + 1; f < expect_tag.size(); f++)
        if (entry[e] >= 0 && entry[f] >= 0 && case_word[entry[e]][22:12] == case_word[entry[f]][22:12]
            && case_cycle[entry[f]] <= case_cycle[entry[e]])
          fail($sformatf("case %s: verdict of tag %0d not after that of tag %0d", name,
                         expect_tag[f], expect_tag[e]));

    // younger commands of the same bank ahead of a waiting one
    foreach (passes_tag[p]) begin
      shown = -1;
      foreach (send_tag[i])
        if (send_tag[i] == passes_tag[p])
          foreach (case_tag[v])
            if (case_tag[v] == send_tag[i] && case_link[v] == send_link[i])
              shown = v;
      if (shown < 0)
        continue;
      count = 0;
      foreach (case_tag[v])
        if (case_serial[v] > case_serial[shown] && case_cycle[v] < case_cycle[shown]
            && case_word[v][14:12] == case_word[shown][14:12])
          count = count + 1;
      figure({name, "_passes"}, count);
      if (count > passes_limit[p])
        fail($sformatf("case %s: tag %0d passed by %0d younger commands of its bank, limit %0d", name,
                       passes_tag[p], count, passes_limit[p]));
    end
  endtask

  // BIST starts while one bank works off a backlog and the others are idle.
  // Every link sends to that bank only, so each credit pulse names its command.
  task automatic bist_backlog(input int bank);
    int status;
    int start_cycle;
    logic [31:0] data;

    wait_quiet(3000);
    prompt_returns();
    focus_bank = bank;
    context_mode = MODE_BANK;
    traffic(100);
    cycles(60 + below(40));
    ring_access(1'b1, REG_CONTROL, 32'd1, status, data);
    if (status != 0)
      fail($sformatf("CONTROL write answered status %0d", status));
    bist_active = 1'b1;
    start_cycle = cycle;
    bist_wait(start_cycle, 1'b0);
    bist_active = 1'b0;
    traffic(0);
    check_bist_results($sformatf("a run started on a backlog in bank %0d", bank));
    context_mode = MODE_UNIFORM;
  endtask

  task automatic bank_cases();
    replay_case("bank_forward_from_write", 0);
    replay_case("bank_forward_limit", 0);
  endtask

  // The lane case needs its start in one exact cycle, which the ring cannot
  // promise, so its start is swept from three cycles early to three late. At
  // least one step must see its command merged before the run and one after.
  task automatic bist_cases();
    int early_merges;
    int late_merges;
    for (int bank = 0; bank < BANKS; bank++)
      bist_backlog(bank);
    replay_case("bist_idle_link", 0);
    replay_case("bist_verdict_credits", 0);
    early_merges = 0;
    late_merges = 0;
    for (int shift = -3; shift <= 3; shift++) begin
      replay_case("bist_lane", shift);
      foreach (case_tag[v])
        if (case_tag[v] == 0 && case_link[v] == 0) begin
          if (case_cycle[v] < case_origin + 5000)
            early_merges = early_merges + 1;
          else
            late_merges = late_merges + 1;
        end
    end
    figure("bist_lane_merged_before", early_merges);
    figure("bist_lane_merged_after", late_merges);
    if (early_merges == 0 || late_merges == 0)
      fail("BIST start sweep did not cross the dispatch of the lane case's command");
  endtask

  function automatic int outstanding_on(input int link);
    int count;
    count = 0;
    for (int tag = 0; tag < TAGS; tag++)
      if (pending[link * TAGS + tag])
        count = count + 1;
    return count;
  endfunction

  bit ring_activity_stop;
  bit ring_activity_done;

  task automatic random_ring_activity();
    int status;
    logic [31:0] data;
    while (!ring_activity_stop) begin
      background_percent = percent(30) ? below(80) : 0;
      case (below(6))
        0: ring_access(1'b0, REG_ID, 32'd0, status, data);
        1: ring_access(1'b0, REG_STATUS, 32'd0, status, data);
        2: ring_access(1'b0, REG_FAIL, 32'd0, status, data);
        3: ring_access(1'b0, REG_SIGN + below(8), 32'd0, status, data);
        4: ring_access(1'b0, 4 + below(4), 32'd0, status, data);
        // bit 0 clear, so a CONTROL write starts nothing
        default: ring_access(1'b1, below(16), random32() & 32'hffff_fffe, status, data);
      endcase
      cycles(below(300));
    end
    background_percent = 0;
    ring_activity_done = 1'b1;
  endtask

  task automatic test_random();
    fork
      random_ring_activity();
    join_none
    for (int phase = 0; phase < 40; phase++) begin
      case (below(4))
        0: context_mode = MODE_UNIFORM;
        1: begin
          choose_hot(1 + below(64));
          context_mode = MODE_HOT;
        end
        2: begin
          focus_bank = below(BANKS);
          context_mode = MODE_BANK;
        end
        default: begin
          choose_hot(200 + below(300));
          context_mode = MODE_HOT;
        end
      endcase
      for (int link = 0; link < LINKS; link++) begin
        generate_on[link] = percent(85);
        send_percent[link] = percent(30) ? 100 : 5 + below(95);
        withhold[link] = percent(8);
        case (below(4))
          0: set_returns(link, 1, 1, 0);
          1: set_returns(link, 1, 2 + below(12), 0);
          2: set_returns(link, 1 + below(5), 20 + below(40), below(8));
          default: set_returns(link, 1, 4, below(3));
        endcase
      end
      cycles(200 + below(400));
    end
    ring_activity_stop = 1'b1;
    wait (ring_activity_done);
    for (int code = 0; code < 4; code++)
      if (code_count[code] == 0)
        fail($sformatf("random traffic gave no verdict with code %0d", code));
  endtask

  // main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period))
      ring_period = 10.0;
    if ($value$plusargs("sram_fault_bank=%d", fault_bank)) begin
      if (!$value$plusargs("sram_fault_row=%d", fault_row))
        fail("+sram_fault_bank needs +sram_fault_row");
      excluded_context = fault_row * BANKS + fault_bank;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'hd1b5_4a32_d192_ed03);
    for (int i = 0; i < 8; i++)
      void'(random32());
    ring_phase = fraction() * ring_period;

    for (int link = 0; link < LINKS; link++) begin
      cmd_data[link] = '0;
      first_grant[link] = -10;
      last_return[link] = -10;
      set_returns(link, 1, 1, 0);
    end
    good_signature = march_signature(-1);
    fault_signature = march_signature(fault_row);
    $display("test %s seed %0d core period %0.3f ns ring period %0.3f ns phase %0.3f ns",
             test_name, seed, core_period, ring_period, ring_phase);

    fork
      run_core_clock();
      run_ring_clock();
      run_watchdog();
    join_none

    start_bench();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "collide":      test_collide();
      "backpressure": test_backpressure();
      "verdict_hold": test_verdict_hold();
      "reset":        test_reset();
      "ring":         test_ring();
      "bist":         test_bist();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
