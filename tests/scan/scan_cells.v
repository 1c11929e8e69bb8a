// Hand cell models for the scan simulation of fre
`timescale 1ps/1ps

// The Liberty file has no function for the clock gate, only its timing.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

// Every other cell is zero delay, so only the shift delay line moves the
// group clocks. Ten buffers and two inverters make one tap of about 1 ns.
module scan_delay_buffer (
  input  A,
  output Y
);

  assign #97 Y = A;

endmodule

module scan_delay_inverter (
  input  A,
  output Y
);

  assign #15 Y = ~A;

endmodule

module TAPCELL_ASAP7_75t_R;
endmodule

// The macro reads as zero and drops writes, so the captured state depends on
// the load alone and captures of the same load can be compared.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output     [127:0] rd_out
);

  assign rd_out = 128'd0;

endmodule
