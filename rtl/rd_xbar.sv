module rd_xbar #(
  parameter int A_INFO_BITS = 9,
  parameter int B_INFO_BITS = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [3:0]             sel_a,
  input  logic [3:0]             sel_b,
  input  logic [5:0][3:0]        sel_vec,
  input  logic [A_INFO_BITS-1:0] info_a,
  input  logic [B_INFO_BITS-1:0] info_b,
  input  logic [3:0][255:0]      bank_data,

  output logic                   a_valid,
  output logic [255:0]           a_data,
  output logic [A_INFO_BITS-1:0] a_info,
  output logic                   b_valid,
  output logic [255:0]           b_data,
  output logic [B_INFO_BITS-1:0] b_info,
  output logic [5:0]             vec_valid,
  output logic [5:0][255:0]      vec_data,
  output logic                   busy
);

  // destinations: 0 stream A, 1 stream B, 2 to 7 vector slots
  logic [7:0][3:0]         sel_in;
  logic [7:0][3:0]         sel_addr_q;
  logic [7:0][3:0]         sel_read_q;
  logic [7:0][255:0]       dest_data;
  logic [A_INFO_BITS-1:0]  info_a_addr_q;
  logic [A_INFO_BITS-1:0]  info_a_read_q;
  logic [B_INFO_BITS-1:0]  info_b_addr_q;
  logic [B_INFO_BITS-1:0]  info_b_read_q;

  assign sel_in = {sel_vec, sel_b, sel_a};

  // select pipeline, aligned with the address and read stages
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_addr_q <= '0;
      sel_read_q <= '0;
    end else begin
      sel_addr_q <= sel_in;
      sel_read_q <= sel_addr_q;
    end
  end

  always_ff @(posedge clk) begin
    info_a_addr_q <= info_a;
    info_a_read_q <= info_a_addr_q;
    info_b_addr_q <= info_b;
    info_b_read_q <= info_b_addr_q;
  end

  // one-hot and-or select, so unrequested macro outputs never pass
  for (genvar d = 0; d < 8; d++) begin : g_dest
    always_comb begin
      dest_data[d] = '0;
      for (int b = 0; b < 4; b++) begin
        dest_data[d] = dest_data[d] | ({256{sel_read_q[d][b]}} & bank_data[b]);
      end
    end
  end

  assign a_valid = |sel_read_q[0];
  assign a_data = dest_data[0];
  assign a_info = info_a_read_q;
  assign b_valid = |sel_read_q[1];
  assign b_data = dest_data[1];
  assign b_info = info_b_read_q;

  for (genvar i = 0; i < 6; i++) begin : g_vec
    assign vec_valid[i] = |sel_read_q[i + 2];
    assign vec_data[i] = dest_data[i + 2];
  end

  assign busy = (|sel_addr_q) | (|sel_read_q);

endmodule
