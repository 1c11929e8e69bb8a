// One kit ICG with a launch flop on the free clock and a scan flop behind the gate
module icg_arc (clk, ena, scan_en, din, q);
  input  clk;
  input  ena;
  input  scan_en;
  input  din;
  output q;

  wire gclk;
  wire launch_qn;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(din), .QN(launch_qn));

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(ena), .SE(scan_en), .GCLK(gclk));

  // D and SI share the launch flop, so one path is timed whichever input SE selects.
  SDFHx1_ASAP7_75t_R u_capture (.CLK(gclk), .D(launch_qn), .SE(scan_en), .SI(launch_qn), .QN(q));
endmodule
