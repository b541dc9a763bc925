module mat_stage #(
  parameter int STAGE_DEPTH = 2,
  parameter int INFO_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_clear,
  input  logic                 in_valid,
  input  logic [255:0]         in_data,
  input  logic [INFO_BITS-1:0] in_info,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [255:0]         head_data,
  output logic [INFO_BITS-1:0] head_info,
  output logic                 busy
);

  // rows alternate between the halves, so a half that has just delivered its head is not read
  // in the next cycle. it shifts towards slot 0 a cycle after the pop, from a flop, which keeps
  // mop_ready off the rows
  logic [1:0][STAGE_DEPTH-1:0][255:0]       row_q;

  // the row info is reset, so mop_first and mop_last are never unknown after a reset
  logic [1:0][STAGE_DEPTH-1:0][INFO_BITS-1:0] info_q;

  logic [1:0][1:0]                           count_q;
  logic [1:0][1:0]                           count_next;
  logic [1:0]                                write;
  logic [1:0]                                popped;
  logic [1:0]                                shift_q;
  logic                                      wr_half_q;
  logic                                      rd_half_q;
  logic                                      rd_half_next;
  logic                                      head_valid_q;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign write[h] = in_valid & (wr_half_q == 1'(h));
    assign popped[h] = pop & (rd_half_q == 1'(h));
    assign count_next[h] = count_q[h] + {1'b0, write[h]} - {1'b0, popped[h]};

    for (genvar j = 0; j < STAGE_DEPTH; j++) begin : g_row
      logic take;

      assign take = write[h] & (count_q[h] == 2'(j));

      if (j < STAGE_DEPTH - 1) begin : g_shift
        always_ff @(posedge clk) begin
          if (take) begin
            row_q[h][j] <= in_data;
          end else if (shift_q[h]) begin
            row_q[h][j] <= row_q[h][j + 1];
          end
        end

        always_ff @(posedge clk) begin
          if (rst) begin
            info_q[h][j] <= '0;
          end else if (take) begin
            info_q[h][j] <= in_info;
          end else if (shift_q[h]) begin
            info_q[h][j] <= info_q[h][j + 1];
          end
        end
      end else begin : g_tail
        always_ff @(posedge clk) begin
          if (take) begin
            row_q[h][j] <= in_data;
          end
        end

        always_ff @(posedge clk) begin
          if (rst) begin
            info_q[h][j] <= '0;
          end else if (take) begin
            info_q[h][j] <= in_info;
          end
        end
      end
    end
  end

  assign rd_half_next = rd_half_q ^ pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      shift_q <= 2'd0;
      wr_half_q <= 1'b0;
      rd_half_q <= 1'b0;
    end else begin
      count_q <= count_next;
      shift_q <= popped;
      wr_half_q <= wr_half_q ^ in_valid;
      rd_half_q <= rd_half_next;
    end
  end

  // port valid
  always_ff @(posedge clk) begin
    if (port_clear) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (count_next[rd_half_next] != 2'd0);
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = rd_half_q ? row_q[1][0] : row_q[0][0];
  assign head_info = rd_half_q ? info_q[1][0] : info_q[0][0];
  assign busy = (count_q[0] != 2'd0) | (count_q[1] != 2'd0);

endmodule
