// Clock delay line of kit cells with a tap every CELLS delay cells
module fre_delay_line #(
  parameter int TAPS = 4,
  parameter int CELLS = 10
) (
  input  logic            clk_in,
  output logic [TAPS-1:0] tap
);

  localparam int EARLY = CELLS / 2;
  localparam int LATE = CELLS - EARLY;

  assign tap[0] = clk_in;

  // Each tap inverts halfway and again at its end, so rising and falling
  // edges see the same delay. A plain HB4 chain stretches the high phase by
  // about 0.25 ns a tap at SS, and tap 3 could then still be high when
  // scan_en changes 5.5 ns after the scan_clk edge.
  for (genvar t = 1; t < TAPS; t++) begin : g_tap
    logic [EARLY:0] early;
    logic [LATE:0]  late;

    assign early[0] = tap[t-1];

    for (genvar i = 0; i < EARLY; i++) begin : g_early
      HB4xp67_ASAP7_75t_R u_delay (
        .A (early[i]),
        .Y (early[i+1])
      );
    end

    INVx2_ASAP7_75t_R u_middle_inv (
      .A (early[EARLY]),
      .Y (late[0])
    );

    for (genvar i = 0; i < LATE; i++) begin : g_late
      HB4xp67_ASAP7_75t_R u_delay (
        .A (late[i]),
        .Y (late[i+1])
      );
    end

    INVx2_ASAP7_75t_R u_end_inv (
      .A (late[LATE]),
      .Y (tap[t])
    );
  end

endmodule
