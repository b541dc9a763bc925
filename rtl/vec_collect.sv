module vec_collect (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_clear,

  input  logic              vq_valid,
  input  logic [1:0]        vq_nsrc,
  input  logic [29:0]       vq_src,
  input  logic [15:0]       vq_ctl,
  output logic              vq_pop,

  input  logic              vwb_pend,
  input  logic [9:0]        vwb_pend_reg,
  input  logic              mdr_pend,
  input  logic [9:0]        mdr_pend_reg,

  output logic [5:0]        vec_req,
  output logic [5:0][9:0]   vec_addr,
  output logic              vec_head,
  input  logic [5:0]        grant_vec,
  input  logic [5:0]        data_valid,
  input  logic [5:0][255:0] data_in,

  output logic              vop_valid,
  input  logic              vop_ready,
  output logic [255:0]      vop_src0,
  output logic [255:0]      vop_src1,
  output logic [255:0]      vop_src2,
  output logic [15:0]       vop_ctl,
  output logic              busy
);

  // slot e*3+k holds operand k of entry e
  logic [1:0]          valid_q;
  logic [1:0]          valid_next;
  logic                head_q;
  logic                tail_q;
  logic                head_next;
  logic [1:0][15:0]    ctl_q;
  logic [5:0][9:0]     src_q;
  logic [5:0]          requested_q;
  logic [5:0]          present_q;
  logic [5:0]          present_next;
  logic [5:0][255:0]   data_q;
  logic [2:0]          unused;
  logic [1:0]          alloc;
  logic [1:0]          complete_next;
  logic                pop;
  logic                vop_valid_q;

  // The head select drives 784 output muxes, so each output group gets its own copy.
  (* keep *) logic [3:0] head_sel_q;

  // sources at or beyond nsrc are delivered as zeros
  assign unused[0] = (vq_nsrc == 2'd0);
  assign unused[1] = (vq_nsrc < 2'd2);
  assign unused[2] = (vq_nsrc != 2'd3);

  assign vq_pop = vq_valid & ~valid_q[tail_q];
  assign pop = vop_valid_q & vop_ready;
  assign head_next = head_q ^ pop;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign alloc[e] = vq_pop & (tail_q == 1'(e));
    assign valid_next[e] = alloc[e] | (valid_q[e] & ~(pop & (head_q == 1'(e))));
    assign complete_next[e] = valid_next[e] & (&present_next[e * 3 +: 3]);

    always_ff @(posedge clk) begin
      if (alloc[e]) begin
        ctl_q[e] <= vq_ctl;
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_operand
      localparam int S = e * 3 + k;
      logic [9:0] src_next;
      logic       hazard_q;

      // an operand waits while a buffered write to its register is not yet granted
      assign src_next = alloc[e] ? vq_src[k * 10 +: 10] : src_q[S];

      always_ff @(posedge clk) begin
        hazard_q <= (vwb_pend & (vwb_pend_reg == src_next)) | (mdr_pend & (mdr_pend_reg == src_next));
      end

      assign vec_req[S] = valid_q[e] & ~requested_q[S] & ~hazard_q;
      assign vec_addr[S] = src_q[S];
      assign present_next[S] = alloc[e] ? unused[k] : (present_q[S] | data_valid[S]);

      always_ff @(posedge clk) begin
        if (alloc[e]) begin
          src_q[S] <= src_next;
          requested_q[S] <= unused[k];
        end else if (grant_vec[S]) begin
          requested_q[S] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        present_q[S] <= present_next[S];
      end

      always_ff @(posedge clk) begin
        if (alloc[e] & unused[k]) begin
          data_q[S] <= '0;
        end else if (data_valid[S]) begin
          data_q[S] <= data_in[S];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 2'd0;
      head_q <= 1'b0;
      head_sel_q <= 4'd0;
      tail_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      head_q <= head_next;
      head_sel_q <= {4{head_next}};
      tail_q <= tail_q ^ vq_pop;
    end
  end

  // port valid
  always_ff @(posedge clk) begin
    if (port_clear) begin
      vop_valid_q <= 1'b0;
    end else begin
      vop_valid_q <= complete_next[head_next];
    end
  end

  assign vop_valid = vop_valid_q;
  assign vop_src0 = head_sel_q[0] ? data_q[3] : data_q[0];
  assign vop_src1 = head_sel_q[1] ? data_q[4] : data_q[1];
  assign vop_src2 = head_sel_q[2] ? data_q[5] : data_q[2];
  assign vop_ctl = head_sel_q[3] ? ctl_q[1] : ctl_q[0];
  assign vec_head = head_q;
  assign busy = |valid_q;

endmodule
