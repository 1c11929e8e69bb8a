// Activity dump of the bench over a window of core cycles
module activity_window;

  int    first;
  int    length;
  string file;

  initial begin
    if ($value$plusargs("activity_file=%s", file)) begin
      if (!$value$plusargs("activity_from=%d", first))
        first = 2000;
      if (!$value$plusargs("activity_cycles=%d", length))
        length = 2000;
      wait (fre_tb.cycle >= first);
      @(posedge fre_tb.core_clk);
      $dumpfile(file);
      $dumpvars(1, fre_tb.dut);
      $display("ACTIVITY window from core cycle %0d", fre_tb.cycle);
      repeat (length) @(posedge fre_tb.core_clk);
      $display("ACTIVITY window of %0d core cycles ends", length);
      $finish;
    end
  end

endmodule

bind fre_tb activity_window window ();
