`timescale 1ns/1ps
module shift_tb;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;
  logic [31:0] state [12];
  int          cycles;

  apricot dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .iss_valid(1'b0), .iss_ready(), .iss_vop_en(1'b0), .iss_vop_nsrc(2'b0),
    .iss_vop_src0(10'b0), .iss_vop_src1(10'b0), .iss_vop_src2(10'b0), .iss_vop_ctl(16'b0),
    .iss_mop_en(1'b0), .iss_mop_a_base(10'b0), .iss_mop_b_base(10'b0), .iss_mop_rows(4'b0),
    .iss_mop_fmt(1'b0), .iss_mop_ctl(8'b0),
    .vop_valid(), .vop_ready(1'b0), .vop_src0(), .vop_src1(), .vop_src2(), .vop_ctl(),
    .vwb_valid(1'b0), .vwb_ready(), .vwb_reg(10'b0), .vwb_data(256'b0),
    .mop_valid(), .mop_ready(1'b0), .mop_a(), .mop_b(), .mop_fmt(), .mop_first(),
    .mop_last(), .mop_ctl(),
    .mdr_valid(1'b0), .mdr_ready(), .mdr_reg(10'b0), .mdr_data(256'b0),
    .ring_in_valid(1'b0), .ring_in_data(16'b0), .ring_out_valid(), .ring_out_data()
  );

  // both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // each chain gets its own xorshift sequence
  function automatic logic [31:0] next(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // scan_in changes and scan_out is sampled at the falling edge, so each
  // line holds what the next rising edge takes in and what the last one gave
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "shift_tb: +cycles=N is missing");
    for (int k = 0; k < 12; k++)
      state[k] = 32'h9e3779b9 * (k + 1);
    @(negedge clk);
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < 12; k++) begin
        state[k] = next(state[k]);
        scan_in[k] = state[k][0];
      end
      #1;
      $display("SHIFT %0d %b %b", c, scan_in, scan_out);
      @(negedge clk);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
