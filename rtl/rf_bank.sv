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

  // The write data is clocked only when a buffered write is aimed at this bank
  // (runs/power-01.rst: 14 to 18% of cycles); wr_load comes from the write-back registers.
  // The select follows the write the arbiter will pick, so it does not wait for the grant.
  logic wdata_clk;

  cg_cell u_wdata_gate (
    .clk    (clk),
    .enable (wr_load),
    .scan_en(scan_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wr_sel_mdr ? mdr_data : vwb_data;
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
