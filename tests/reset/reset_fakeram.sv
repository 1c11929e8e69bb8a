// Four-state model of fakeram_256x128 that keeps unknown words visible
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  // Rows start unknown, as after power-up, and read back X until written.
  reg [127:0] mem [0:255];
  integer     row;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= {128{1'bx}};
    end else begin
      // An unknown enable or address may hit any row, so a possible write
      // makes every row unknown.
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0)
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {128{1'bx}};
    end
  end

endmodule
