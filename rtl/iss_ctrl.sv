module iss_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,

  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic        iss_vop_en,
  input  logic [1:0]  iss_vop_nsrc,
  input  logic [9:0]  iss_vop_src0,
  input  logic [9:0]  iss_vop_src1,
  input  logic [9:0]  iss_vop_src2,
  input  logic [15:0] iss_vop_ctl,
  input  logic        iss_mop_en,
  input  logic [9:0]  iss_mop_a_base,
  input  logic [9:0]  iss_mop_b_base,
  input  logic [3:0]  iss_mop_rows,
  input  logic        iss_mop_fmt,
  input  logic [7:0]  iss_mop_ctl,

  output logic        vq_valid,
  output logic [1:0]  vq_nsrc,
  output logic [29:0] vq_src,
  output logic [15:0] vq_ctl,
  input  logic        vq_pop,

  output logic        mq_avail_a,
  output logic        mq_avail_b,
  output logic [9:0]  mq_a_base,
  output logic [9:0]  mq_b_base,
  output logic [3:0]  mq_rows,
  output logic        mq_fmt,
  output logic [7:0]  mq_ctl,
  input  logic        load_a,
  input  logic        load_b,

  output logic        busy
);

  logic        beat;
  logic        iss_ready_q;

  logic        vq_push;
  logic [47:0] vq_entry [2];
  logic        vq_wr_q;
  logic        vq_rd_q;
  logic [1:0]  vq_count_q;
  logic [1:0]  vq_count_next;
  logic [47:0] vq_head;

  logic        mq_push;
  logic        mq_pop;
  logic        mq_valid;
  logic [32:0] mq_entry [2];
  logic        mq_wr_q;
  logic        mq_rd_q;
  logic [1:0]  mq_count_q;
  logic [1:0]  mq_count_next;
  logic [32:0] mq_head;
  logic        taken_a_q;
  logic        taken_b_q;

  assign beat = iss_valid & iss_ready_q;
  assign vq_push = beat & iss_vop_en;
  assign mq_push = beat & iss_mop_en;

  // vector queue
  always_ff @(posedge clk) begin
    if (vq_push) begin
      vq_entry[vq_wr_q] <= {iss_vop_ctl, iss_vop_src2, iss_vop_src1, iss_vop_src0, iss_vop_nsrc};
    end
  end

  assign vq_count_next = vq_count_q + {1'b0, vq_push} - {1'b0, vq_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      vq_wr_q <= 1'b0;
      vq_rd_q <= 1'b0;
      vq_count_q <= 2'd0;
    end else begin
      vq_wr_q <= vq_wr_q ^ vq_push;
      vq_rd_q <= vq_rd_q ^ vq_pop;
      vq_count_q <= vq_count_next;
    end
  end

  assign vq_head = vq_entry[vq_rd_q];
  assign vq_valid = (vq_count_q != 2'd0);
  assign vq_nsrc = vq_head[1:0];
  assign vq_src = vq_head[31:2];
  assign vq_ctl = vq_head[47:32];

  // matrix queue
  always_ff @(posedge clk) begin
    if (mq_push) begin
      mq_entry[mq_wr_q] <= {iss_mop_ctl, iss_mop_fmt, iss_mop_rows, iss_mop_b_base, iss_mop_a_base};
    end
  end

  // both streams take the head operation, each in its own cycle
  assign mq_valid = (mq_count_q != 2'd0);
  assign mq_pop = mq_valid & (taken_a_q | load_a) & (taken_b_q | load_b);
  assign mq_count_next = mq_count_q + {1'b0, mq_push} - {1'b0, mq_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_wr_q <= 1'b0;
      mq_rd_q <= 1'b0;
      mq_count_q <= 2'd0;
      taken_a_q <= 1'b0;
      taken_b_q <= 1'b0;
    end else begin
      mq_wr_q <= mq_wr_q ^ mq_push;
      mq_rd_q <= mq_rd_q ^ mq_pop;
      mq_count_q <= mq_count_next;
      taken_a_q <= ~mq_pop & (taken_a_q | load_a);
      taken_b_q <= ~mq_pop & (taken_b_q | load_b);
    end
  end

  assign mq_head = mq_entry[mq_rd_q];
  assign mq_avail_a = mq_valid & ~taken_a_q;
  assign mq_avail_b = mq_valid & ~taken_b_q;
  assign mq_a_base = mq_head[9:0];
  assign mq_b_base = mq_head[19:10];
  assign mq_rows = mq_head[23:20];
  assign mq_fmt = mq_head[24];
  assign mq_ctl = mq_head[32:25];

  // issue handshake
  always_ff @(posedge clk) begin
    if (port_clear) begin
      iss_ready_q <= 1'b0;
    end else begin
      iss_ready_q <= (vq_count_next != 2'd2) & (mq_count_next != 2'd2);
    end
  end

  assign iss_ready = iss_ready_q;
  assign busy = vq_valid | mq_valid;

endmodule
