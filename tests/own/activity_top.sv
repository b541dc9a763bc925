`timescale 1ns/1ps
module activity_top;
  apricot_tb bench ();

  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
