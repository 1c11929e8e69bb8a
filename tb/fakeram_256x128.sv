// Behavioural model of the 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];

  // Stuck-at-1 fault on bit 5 of one row, selected by +sram_fault_bank and
  // +sram_fault_row. The bank number comes from the g_bank[N] scope above us.
  integer     fault_row;
  reg [127:0] fault_mask;

  function automatic reg [127:0] random_word();
    random_word = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic integer scope_bank(input string scope);
    integer position;
    integer bank;
    bank = -1;
    for (position = 0; position + 6 <= scope.len(); position = position + 1) begin
      if (bank < 0 && scope.substr(position, position + 5) == "g_bank") begin
        position = position + 6;
        while (position < scope.len() && (scope[position] < "0" || scope[position] > "9"))
          position = position + 1;
        bank = 0;
        while (position < scope.len() && scope[position] >= "0" && scope[position] <= "9") begin
          bank = bank * 10 + int'(scope[position]) - 48;
          position = position + 1;
        end
      end
    end
    scope_bank = bank;
  endfunction

  initial begin : setup
    integer row;
    integer wanted_bank;
    integer own_bank;
    string  scope;

    for (row = 0; row < 256; row = row + 1)
      mem[row] = random_word();
    rd_out = random_word();

    fault_row = -1;
    fault_mask = 128'd0;
    scope = $sformatf("%m");
    own_bank = scope_bank(scope);
    if ($value$plusargs("sram_fault_bank=%d", wanted_bank)) begin
      if (own_bank < 0)
        $error("fakeram_256x128: no bank number in scope %s", scope);
      else if (!$value$plusargs("sram_fault_row=%d", fault_row))
        $error("fakeram_256x128: +sram_fault_bank given without +sram_fault_row");
      else if (own_bank != wanted_bank)
        fault_row = -1;
      else
        fault_mask = 128'd1 << 5;
    end
  end

  // read before write, output undefined without a read
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | ((addr_in == fault_row[7:0] && fault_row >= 0) ? fault_mask : 128'd0);
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= random_word();
    end
  end

endmodule
