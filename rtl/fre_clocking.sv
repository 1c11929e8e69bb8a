// Group clocks, ring clock and the synchronized resets. In functional mode
// the groups run on core_clk and the ring on ring_clk. In test mode every
// group runs on scan_clk, delayed by g ns for group g during shift, and the
// ring flops follow group 1 through a short delay line of their own.
module fre_clocking #(
  parameter int SCAN_DELAY_CELLS = 10,
  parameter int RING_DELAY_CELLS = 1
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       ring_group_clk,
  output logic [3:0] core_reset,
  output logic       ring_reset,
  output logic       core_reset_in_ring,
  output logic       ring_reset_in_core
);

  // shift clock taps
  logic [3:0] scan_tap;

  fre_delay_line #(
    .TAPS  (4),
    .CELLS (SCAN_DELAY_CELLS)
  ) u_scan_delay (
    .clk_in (scan_clk),
    .tap    (scan_tap)
  );

  // test clock per group
  logic [3:0] test_clk;

  assign test_clk[0] = scan_tap[0];

  for (genvar g = 1; g < 4; g++) begin : g_shift
    fre_clock_mux u_shift_mux (
      .select  (scan_en),
      .clk0    (scan_clk),
      .clk1    (scan_tap[g]),
      .clk_out (test_clk[g])
    );
  end

  // group clocks
  for (genvar g = 0; g < 4; g++) begin : g_group
    fre_clock_mux u_group_mux (
      .select  (test_mode),
      .clk0    (core_clk),
      .clk1    (test_clk[g]),
      .clk_out (group_clk[g])
    );
  end

  // ring clock
  logic [1:0] ring_tap;

  fre_delay_line #(
    .TAPS  (2),
    .CELLS (RING_DELAY_CELLS)
  ) u_ring_delay (
    .clk_in (test_clk[1]),
    .tap    (ring_tap)
  );

  fre_clock_mux u_ring_mux (
    .select  (test_mode),
    .clk0    (ring_clk),
    .clk1    (ring_tap[1]),
    .clk_out (ring_group_clk)
  );

  // core reset, one synchronizer and a copy per group
  logic core_reset_seen;

  fre_reset_sync u_core_reset_sync (
    .clk       (group_clk[1]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_seen)
  );

  // The copies are scan flops, so they are masked again in test mode.
  for (genvar g = 0; g < 4; g++) begin : g_core_reset
    logic copy;

    always_ff @(posedge group_clk[g]) begin
      copy <= core_reset_seen;
    end

    assign core_reset[g] = copy & ~test_mode;
  end

  // ring reset and the cross-domain views
  fre_reset_sync u_ring_reset_sync (
    .clk       (ring_group_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_reset)
  );

  fre_reset_sync u_core_reset_ring_sync (
    .clk       (ring_group_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_in_ring)
  );

  fre_reset_sync u_ring_reset_core_sync (
    .clk       (group_clk[1]),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_reset_in_core)
  );

endmodule
