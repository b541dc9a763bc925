module rf_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         acc_en,
  input  logic         acc_we,
  input  logic [7:0]   acc_row,
  input  logic         wr_load,
  input  logic         wr_sel_mdr,
  input  logic [255:0] vwb_data,
  input  logic [255:0] mdr_data,
  output logic [255:0] rd_data,
  output logic         busy
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   row_q;
  logic [255:0] wdata_q;

  // granted access
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= acc_en;
      we_q <= acc_we;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_en) begin
      row_q <= acc_row;
    end
  end

  // the select follows the write the arbiter will pick, so it does not wait for the grant
  always_ff @(posedge clk) begin
    if (wr_load) begin
      wdata_q <= wr_sel_mdr ? mdr_data : vwb_data;
    end
  end

  rf_sram u_sram_lo (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (ce_q),
    .we     (we_q),
    .addr   (row_q),
    .wdata  (wdata_q[127:0]),
    .rdata  (rd_data[127:0])
  );

  rf_sram u_sram_hi (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (ce_q),
    .we     (we_q),
    .addr   (row_q),
    .wdata  (wdata_q[255:128]),
    .rdata  (rd_data[255:128])
  );

  assign busy = ce_q;

endmodule
