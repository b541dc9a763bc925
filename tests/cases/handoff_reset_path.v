// rst_n reaches vwb_ready and mop_valid, and iss_valid reaches mdr_ready,
// each through one gate
module apricot (clk, rst_n, iss_valid, vwb_valid, mdr_valid, iss_ready, vwb_ready, mdr_ready, mop_valid);
  input clk;
  input rst_n;
  input iss_valid;
  input vwb_valid;
  input mdr_valid;
  output iss_ready;
  output vwb_ready;
  output mdr_ready;
  output mop_valid;

  wire rst_qn, vwb_wake_n, mdr_wake_n, rst_q, vwb_wake, mdr_wake;

  DFFHQNx1_ASAP7_75t_R rst_reg (.CLK(clk), .D(rst_n), .QN(rst_qn));
  DFFHQNx1_ASAP7_75t_R vwb_wake_reg (.CLK(clk), .D(vwb_valid), .QN(vwb_wake_n));
  DFFHQNx1_ASAP7_75t_R mdr_wake_reg (.CLK(clk), .D(mdr_valid), .QN(mdr_wake_n));
  INVx1_ASAP7_75t_R rst_inv (.A(rst_qn), .Y(rst_q));
  INVx1_ASAP7_75t_R vwb_inv (.A(vwb_wake_n), .Y(vwb_wake));
  INVx1_ASAP7_75t_R mdr_inv (.A(mdr_wake_n), .Y(mdr_wake));

  BUFx2_ASAP7_75t_R iss_ready_buf (.A(rst_q), .Y(iss_ready));
  AND2x2_ASAP7_75t_R vwb_ready_and (.A(vwb_wake), .B(rst_n), .Y(vwb_ready));
  OR2x2_ASAP7_75t_R mdr_ready_or (.A(mdr_wake), .B(iss_valid), .Y(mdr_ready));
  AND2x2_ASAP7_75t_R mop_valid_and (.A(rst_q), .B(rst_n), .Y(mop_valid));
endmodule
