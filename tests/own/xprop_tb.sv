`timescale 1ns/1ps
module xprop_tb;
  localparam real CLK_NS = 1.176;
  localparam real RING_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire  iss_ready, vwb_ready, mdr_ready, vop_valid, mop_valid, ring_out_valid;
  wire  mop_first, mop_last;
  int   reset_cycles;
  int   ring_reset_cycles;
  int   cycles;

  apricot dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .scan_in(12'b0), .scan_out(),
    .iss_valid(1'b0), .iss_ready(iss_ready), .iss_vop_en(1'b0), .iss_vop_nsrc(2'b0),
    .iss_vop_src0(10'b0), .iss_vop_src1(10'b0), .iss_vop_src2(10'b0), .iss_vop_ctl(16'b0),
    .iss_mop_en(1'b0), .iss_mop_a_base(10'b0), .iss_mop_b_base(10'b0), .iss_mop_rows(4'b0),
    .iss_mop_fmt(1'b0), .iss_mop_ctl(8'b0),
    .vop_valid(vop_valid), .vop_ready(1'b0), .vop_src0(), .vop_src1(), .vop_src2(), .vop_ctl(),
    .vwb_valid(1'b0), .vwb_ready(vwb_ready), .vwb_reg(10'b0), .vwb_data(256'b0),
    .mop_valid(mop_valid), .mop_ready(1'b0), .mop_a(), .mop_b(), .mop_fmt(),
    .mop_first(mop_first), .mop_last(mop_last), .mop_ctl(),
    .mdr_valid(1'b0), .mdr_ready(mdr_ready), .mdr_reg(10'b0), .mdr_data(256'b0),
    .ring_in_valid(1'b0), .ring_in_data(16'b0), .ring_out_valid(ring_out_valid),
    .ring_out_data()
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.37;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Each reset is held for its count of its own clock's cycles and released
  // at a falling edge. From the last cycle of rst_n on, the outputs are
  // printed at every falling edge of clk, which no edge of ring_clk meets.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      $fatal(1, "xprop_tb: +reset_cycles=N is missing");
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles))
      $fatal(1, "xprop_tb: +ring_reset_cycles=N is missing");
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "xprop_tb: +cycles=N is missing");
    fork
      begin
        repeat (ring_reset_cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("XPROP ring_rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        $display("XPROP rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (reset_cycles - 1) @(negedge clk);
        repeat (cycles) begin
          $display("XPROP %0.3f rst_n=%b ring_rst_n=%b iss_ready=%b vwb_ready=%b mdr_ready=%b vop_valid=%b mop_valid=%b ring_out_valid=%b mop_first=%b mop_last=%b",
                   $realtime, rst_n, ring_rst_n, iss_ready, vwb_ready, mdr_ready, vop_valid, mop_valid,
                   ring_out_valid, mop_first, mop_last);
          @(negedge clk);
        end
      end
    join
    $display("XPROP DONE");
    $finish;
  end
endmodule
