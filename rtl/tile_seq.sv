module tile_seq #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       mq_avail_a,
  input  logic       mq_avail_b,
  input  logic [9:0] mq_a_base,
  input  logic [9:0] mq_b_base,
  input  logic [3:0] mq_rows,
  input  logic       mq_fmt,
  input  logic [7:0] mq_ctl,
  output logic       load_a,
  output logic       load_b,

  input  logic       vwb_pend,
  input  logic [9:0] vwb_pend_reg,
  input  logic       mdr_pend,
  input  logic [9:0] mdr_pend_reg,

  input  logic       mop_pop,
  input  logic       grant_a,
  input  logic       grant_b,
  output logic       req_a,
  output logic [9:0] addr_a,
  output logic       req_b,
  output logic [9:0] addr_b,
  output logic [8:0] info_a,
  output logic [1:0] info_b,
  output logic       busy
);

  // rows a stream may hold between grant and pop
  localparam logic [2:0] CAPACITY = 3'(2 * STAGE_DEPTH);

  logic [1:0]      avail;
  logic [1:0][9:0] base;
  logic [1:0]      grant;
  logic [1:0]      load;
  logic [1:0]      last;
  logic [1:0]      req;
  logic [1:0]      active;
  logic [1:0][9:0] addr;

  logic            fmt_q;
  logic [7:0]      ctl_q;
  logic            first_q;

  function automatic logic pending_write(input logic [9:0] register);
    return (vwb_pend & (vwb_pend_reg == register)) | (mdr_pend & (mdr_pend_reg == register));
  endfunction

  assign avail = {mq_avail_b, mq_avail_a};
  assign base = {mq_b_base, mq_a_base};
  assign grant = {grant_b, grant_a};

  // address generators
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic       active_q;
    logic [9:0] addr_q;
    logic [9:0] addr_inc;
    logic [3:0] left_q;
    logic [2:0] credit_q;
    logic [2:0] credit_keep;
    logic [2:0] credit_take;
    logic       credit_ok_q;
    logic       hazard_q;
    logic       hit_base;
    logic       hit_next;
    logic       hit_hold;

    assign addr_inc = addr_q + 10'd1;
    assign last[s] = (left_q == 4'd0);
    assign req[s] = active_q & credit_ok_q & ~hazard_q;
    assign load[s] = avail[s] & (~active_q | (grant[s] & last[s]));

    always_ff @(posedge clk) begin
      if (rst) begin
        active_q <= 1'b0;
      end else if (load[s]) begin
        active_q <= 1'b1;
      end else if (grant[s] & last[s]) begin
        active_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load[s]) begin
        addr_q <= base[s];
        left_q <= mq_rows;
      end else if (grant[s]) begin
        addr_q <= addr_inc;
        left_q <= left_q - 4'd1;
      end
    end

    // a row waits while a buffered write to its register is not yet granted, and the match is
    // registered from the write entries, which can only hold a row one cycle longer
    assign hit_base = pending_write(base[s]);
    assign hit_next = pending_write(addr_inc);
    assign hit_hold = pending_write(addr_q);

    always_ff @(posedge clk) begin
      hazard_q <= load[s] ? hit_base : (grant[s] ? hit_next : hit_hold);
    end

    // staging credit, returned one row at a time as rows leave the port
    assign credit_keep = credit_q + {2'b0, mop_pop};
    assign credit_take = credit_keep - 3'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q <= CAPACITY;
        credit_ok_q <= 1'b1;
      end else begin
        credit_q <= grant[s] ? credit_take : credit_keep;
        credit_ok_q <= grant[s] ? (credit_take != 3'd0) : (credit_keep != 3'd0);
      end
    end

    assign active[s] = active_q;
    assign addr[s] = addr_q;
  end

  // row flags, carried by A (format and control) and by B (first and last)
  always_ff @(posedge clk) begin
    if (load[0]) begin
      fmt_q <= mq_fmt;
      ctl_q <= mq_ctl;
    end
  end

  always_ff @(posedge clk) begin
    if (load[1]) begin
      first_q <= 1'b1;
    end else if (grant[1]) begin
      first_q <= 1'b0;
    end
  end

  assign load_a = load[0];
  assign load_b = load[1];
  assign req_a = req[0];
  assign req_b = req[1];
  assign addr_a = addr[0];
  assign addr_b = addr[1];
  assign info_a = {fmt_q, ctl_q};
  assign info_b = {first_q, last[1]};
  assign busy = |active;

endmodule
