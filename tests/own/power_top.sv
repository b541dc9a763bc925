`timescale 1ns/1ps
module power_top;
  apricot_tb bench ();

  // The bench writes no files, so the activity is dumped from here, for the
  // whole run; the windows are cut from it once the bench has printed them.
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
