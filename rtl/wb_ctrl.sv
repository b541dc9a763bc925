module wb_ctrl (
  input  logic         clk,
  input  logic         rst,

  input  logic         vwb_valid,
  output logic         vwb_ready,
  input  logic [9:0]   vwb_reg,
  input  logic [255:0] vwb_data,
  input  logic         vwb_wake,
  input  logic         mdr_valid,
  output logic         mdr_ready,
  input  logic [9:0]   mdr_reg,
  input  logic [255:0] mdr_data,
  input  logic         mdr_wake,

  input  logic         grant_vwb,
  input  logic         grant_mdr,
  output logic         vwb_pend,
  output logic [9:0]   vwb_pend_reg,
  output logic         mdr_pend,
  output logic [9:0]   mdr_pend_reg,
  output logic         mdr_first,
  output logic [255:0] vwb_pend_data,
  output logic [255:0] mdr_pend_data,
  output logic [3:0]   wr_load,
  output logic [3:0]   wr_sel_mdr,
  output logic         busy
);

  logic         vwb_pend_q;
  logic [9:0]   vwb_reg_q;
  logic [255:0] vwb_data_q;
  logic         mdr_pend_q;
  logic [9:0]   mdr_reg_q;
  logic [255:0] mdr_data_q;
  logic         mdr_first_q;
  logic         vwb_take;
  logic         mdr_take;

  // a port is ready only with a free entry and its own wake register set
  assign vwb_ready = vwb_wake & ~vwb_pend_q;
  assign mdr_ready = mdr_wake & ~mdr_pend_q;
  assign vwb_take = vwb_valid & vwb_ready;
  assign mdr_take = mdr_valid & mdr_ready;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      vwb_pend_q <= 1'b0;
      mdr_pend_q <= 1'b0;
    end else begin
      vwb_pend_q <= vwb_take | (vwb_pend_q & ~grant_vwb);
      mdr_pend_q <= mdr_take | (mdr_pend_q & ~grant_mdr);
    end
  end

  // a free entry loads whatever is offered, since only the pending flag waits for the valid input
  always_ff @(posedge clk) begin
    if (vwb_ready) begin
      vwb_reg_q <= vwb_reg;
      vwb_data_q <= vwb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (mdr_ready) begin
      mdr_reg_q <= mdr_reg;
      mdr_data_q <= mdr_data;
    end
  end

  // acceptance order of the buffered writes, vwb first on a tie
  always_ff @(posedge clk) begin
    if (rst | mdr_take) begin
      mdr_first_q <= 1'b0;
    end else if (vwb_take) begin
      mdr_first_q <= mdr_pend_q & ~grant_mdr;
    end
  end

  // write data for each bank, chosen as the arbiter will choose
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic vwb_on;
    logic mdr_on;

    assign vwb_on = vwb_pend_q & (vwb_reg_q[1:0] == 2'(b));
    assign mdr_on = mdr_pend_q & (mdr_reg_q[1:0] == 2'(b));
    assign wr_load[b] = vwb_on | mdr_on;
    assign wr_sel_mdr[b] = mdr_on & (~vwb_on | mdr_first_q);
  end

  assign vwb_pend = vwb_pend_q;
  assign vwb_pend_reg = vwb_reg_q;
  assign mdr_pend = mdr_pend_q;
  assign mdr_pend_reg = mdr_reg_q;
  assign mdr_first = mdr_first_q;
  assign vwb_pend_data = vwb_data_q;
  assign mdr_pend_data = mdr_data_q;
  assign busy = vwb_pend_q | mdr_pend_q;

endmodule
