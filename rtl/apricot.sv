module apricot #(
  parameter int STAGE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic         iss_vop_en,
  input  logic [1:0]   iss_vop_nsrc,
  input  logic [9:0]   iss_vop_src0,
  input  logic [9:0]   iss_vop_src1,
  input  logic [9:0]   iss_vop_src2,
  input  logic [15:0]  iss_vop_ctl,
  input  logic         iss_mop_en,
  input  logic [9:0]   iss_mop_a_base,
  input  logic [9:0]   iss_mop_b_base,
  input  logic [3:0]   iss_mop_rows,
  input  logic         iss_mop_fmt,
  input  logic [7:0]   iss_mop_ctl,

  output logic         vop_valid,
  input  logic         vop_ready,
  output logic [255:0] vop_src0,
  output logic [255:0] vop_src1,
  output logic [255:0] vop_src2,
  output logic [15:0]  vop_ctl,

  input  logic         vwb_valid,
  output logic         vwb_ready,
  input  logic [9:0]   vwb_reg,
  input  logic [255:0] vwb_data,

  output logic         mop_valid,
  input  logic         mop_ready,
  output logic [255:0] mop_a,
  output logic [255:0] mop_b,
  output logic         mop_fmt,
  output logic         mop_first,
  output logic         mop_last,
  output logic [7:0]   mop_ctl,

  input  logic         mdr_valid,
  output logic         mdr_ready,
  input  logic [9:0]   mdr_reg,
  input  logic [255:0] mdr_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // clocks and resets
  logic              gclk;
  logic              rst_q;
  logic              port_clear;
  logic              vwb_wake;
  logic              mdr_wake;

  // issue queues
  logic              queue_busy;
  logic              vq_valid;
  logic [1:0]        vq_nsrc;
  logic [29:0]       vq_src;
  logic [15:0]       vq_ctl;
  logic              vq_pop;
  logic              mq_avail_a;
  logic              mq_avail_b;
  logic [9:0]        mq_a_base;
  logic [9:0]        mq_b_base;
  logic [3:0]        mq_rows;
  logic              mq_fmt;
  logic [7:0]        mq_ctl;
  logic              load_a;
  logic              load_b;

  // streams
  logic              tile_busy;
  logic              req_a;
  logic              req_b;
  logic [9:0]        addr_a;
  logic [9:0]        addr_b;
  logic [8:0]        info_a;
  logic [1:0]        info_b;

  // arbiter
  logic              grant_a;
  logic              grant_b;
  logic [5:0]        grant_vec;
  logic              grant_vwb;
  logic              grant_mdr;
  logic [3:0]        bank_en;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_row;
  logic [3:0]        sel_a;
  logic [3:0]        sel_b;
  logic [5:0][3:0]   sel_vec;

  // banks and crossbar
  logic [3:0]        bank_busy;
  logic [3:0][255:0] bank_data;
  logic              xbar_busy;
  logic              a_valid;
  logic [255:0]      a_data;
  logic [8:0]        a_info;
  logic              b_valid;
  logic [255:0]      b_data;
  logic [1:0]        b_info;
  logic [5:0]        vec_valid;
  logic [5:0][255:0] vec_data;

  // staging and delivery
  logic              stage_a_busy;
  logic              stage_b_busy;
  logic              stage_a_valid;
  logic              stage_b_valid;
  logic              mop_pop;
  logic              vec_busy;
  logic [5:0]        vec_req;
  logic [5:0][9:0]   vec_addr;
  logic              vec_head;

  // write-back
  logic              wb_busy;
  logic              vwb_pend;
  logic [9:0]        vwb_pend_reg;
  logic              mdr_pend;
  logic [9:0]        mdr_pend_reg;
  logic              mdr_first;
  logic [255:0]      vwb_pend_data;
  logic [255:0]      mdr_pend_data;
  logic [3:0]        wr_load;
  logic [3:0]        wr_sel_mdr;

  // configuration
  logic              clk_on;
  logic [2:0]        age_limit;
  logic              cfg_req;
  logic [3:0]        cfg_data;
  logic              cfg_ack;
  logic              reload_req;
  logic              status_req;
  logic [15:0]       status_data;
  logic              status_ack;

  // scan chains are stitched after synthesis
  assign scan_out = 12'd0;

  assign mop_valid = stage_a_valid & stage_b_valid;
  assign mop_pop = mop_valid & mop_ready;

  clk_ctrl #(
    .UNITS(10)
  ) u_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .iss_valid (iss_valid),
    .vwb_valid (vwb_valid),
    .vwb_ready (vwb_ready),
    .mdr_valid (mdr_valid),
    .mdr_ready (mdr_ready),
    .queue_busy(queue_busy),
    .unit_busy ({tile_busy, bank_busy, xbar_busy, stage_a_busy, stage_b_busy, vec_busy, wb_busy}),
    .clk_on    (clk_on),
    .rst_q     (rst_q),
    .port_clear(port_clear),
    .vwb_wake  (vwb_wake),
    .mdr_wake  (mdr_wake),
    .gclk      (gclk)
  );

  iss_ctrl u_iss (
    .clk           (clk),
    .rst           (rst_q),
    .port_clear    (port_clear),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_vop_en    (iss_vop_en),
    .iss_vop_nsrc  (iss_vop_nsrc),
    .iss_vop_src0  (iss_vop_src0),
    .iss_vop_src1  (iss_vop_src1),
    .iss_vop_src2  (iss_vop_src2),
    .iss_vop_ctl   (iss_vop_ctl),
    .iss_mop_en    (iss_mop_en),
    .iss_mop_a_base(iss_mop_a_base),
    .iss_mop_b_base(iss_mop_b_base),
    .iss_mop_rows  (iss_mop_rows),
    .iss_mop_fmt   (iss_mop_fmt),
    .iss_mop_ctl   (iss_mop_ctl),
    .vq_valid      (vq_valid),
    .vq_nsrc       (vq_nsrc),
    .vq_src        (vq_src),
    .vq_ctl        (vq_ctl),
    .vq_pop        (vq_pop),
    .mq_avail_a    (mq_avail_a),
    .mq_avail_b    (mq_avail_b),
    .mq_a_base     (mq_a_base),
    .mq_b_base     (mq_b_base),
    .mq_rows       (mq_rows),
    .mq_fmt        (mq_fmt),
    .mq_ctl        (mq_ctl),
    .load_a        (load_a),
    .load_b        (load_b),
    .busy          (queue_busy)
  );

  tile_seq #(
    .STAGE_DEPTH(STAGE_DEPTH)
  ) u_tile (
    .clk         (gclk),
    .rst         (rst_q),
    .mq_avail_a  (mq_avail_a),
    .mq_avail_b  (mq_avail_b),
    .mq_a_base   (mq_a_base),
    .mq_b_base   (mq_b_base),
    .mq_rows     (mq_rows),
    .mq_fmt      (mq_fmt),
    .mq_ctl      (mq_ctl),
    .load_a      (load_a),
    .load_b      (load_b),
    .vwb_pend    (vwb_pend),
    .vwb_pend_reg(vwb_pend_reg),
    .mdr_pend    (mdr_pend),
    .mdr_pend_reg(mdr_pend_reg),
    .mop_pop     (mop_pop),
    .grant_a     (grant_a),
    .grant_b     (grant_b),
    .req_a       (req_a),
    .addr_a      (addr_a),
    .req_b       (req_b),
    .addr_b      (addr_b),
    .info_a      (info_a),
    .info_b      (info_b),
    .busy        (tile_busy)
  );

  bank_arb u_arb (
    .clk      (clk),
    .rst      (rst_q),
    .age_limit(age_limit),
    .req_a    (req_a),
    .addr_a   (addr_a),
    .req_b    (req_b),
    .addr_b   (addr_b),
    .vec_req  (vec_req),
    .vec_addr (vec_addr),
    .vec_head (vec_head),
    .vwb_req  (vwb_pend),
    .vwb_addr (vwb_pend_reg),
    .mdr_req  (mdr_pend),
    .mdr_addr (mdr_pend_reg),
    .mdr_first(mdr_first),
    .grant_a  (grant_a),
    .grant_b  (grant_b),
    .grant_vec(grant_vec),
    .grant_vwb(grant_vwb),
    .grant_mdr(grant_mdr),
    .bank_en  (bank_en),
    .bank_we  (bank_we),
    .bank_row (bank_row),
    .sel_a    (sel_a),
    .sel_b    (sel_b),
    .sel_vec  (sel_vec)
  );

  rf_bank u_bank0 (
    .clk       (gclk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .acc_en    (bank_en[0]),
    .acc_we    (bank_we[0]),
    .acc_row   (bank_row[0]),
    .wr_load   (wr_load[0]),
    .wr_sel_mdr(wr_sel_mdr[0]),
    .vwb_data  (vwb_pend_data),
    .mdr_data  (mdr_pend_data),
    .rd_data   (bank_data[0]),
    .busy      (bank_busy[0])
  );

  rf_bank u_bank1 (
    .clk       (gclk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .acc_en    (bank_en[1]),
    .acc_we    (bank_we[1]),
    .acc_row   (bank_row[1]),
    .wr_load   (wr_load[1]),
    .wr_sel_mdr(wr_sel_mdr[1]),
    .vwb_data  (vwb_pend_data),
    .mdr_data  (mdr_pend_data),
    .rd_data   (bank_data[1]),
    .busy      (bank_busy[1])
  );

  rf_bank u_bank2 (
    .clk       (gclk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .acc_en    (bank_en[2]),
    .acc_we    (bank_we[2]),
    .acc_row   (bank_row[2]),
    .wr_load   (wr_load[2]),
    .wr_sel_mdr(wr_sel_mdr[2]),
    .vwb_data  (vwb_pend_data),
    .mdr_data  (mdr_pend_data),
    .rd_data   (bank_data[2]),
    .busy      (bank_busy[2])
  );

  rf_bank u_bank3 (
    .clk       (gclk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .acc_en    (bank_en[3]),
    .acc_we    (bank_we[3]),
    .acc_row   (bank_row[3]),
    .wr_load   (wr_load[3]),
    .wr_sel_mdr(wr_sel_mdr[3]),
    .vwb_data  (vwb_pend_data),
    .mdr_data  (mdr_pend_data),
    .rd_data   (bank_data[3]),
    .busy      (bank_busy[3])
  );

  rd_xbar #(
    .A_INFO_BITS(9),
    .B_INFO_BITS(2)
  ) u_xbar (
    .clk      (gclk),
    .rst      (rst_q),
    .sel_a    (sel_a),
    .sel_b    (sel_b),
    .sel_vec  (sel_vec),
    .info_a   (info_a),
    .info_b   (info_b),
    .bank_data(bank_data),
    .a_valid  (a_valid),
    .a_data   (a_data),
    .a_info   (a_info),
    .b_valid  (b_valid),
    .b_data   (b_data),
    .b_info   (b_info),
    .vec_valid(vec_valid),
    .vec_data (vec_data),
    .busy     (xbar_busy)
  );

  mat_stage #(
    .STAGE_DEPTH(STAGE_DEPTH),
    .INFO_BITS  (9)
  ) u_stage_a (
    .clk       (gclk),
    .rst       (rst_q),
    .port_clear(port_clear),
    .in_valid  (a_valid),
    .in_data   (a_data),
    .in_info   (a_info),
    .pop       (mop_pop),
    .head_valid(stage_a_valid),
    .head_data (mop_a),
    .head_info ({mop_fmt, mop_ctl}),
    .busy      (stage_a_busy)
  );

  mat_stage #(
    .STAGE_DEPTH(STAGE_DEPTH),
    .INFO_BITS  (2)
  ) u_stage_b (
    .clk       (gclk),
    .rst       (rst_q),
    .port_clear(port_clear),
    .in_valid  (b_valid),
    .in_data   (b_data),
    .in_info   (b_info),
    .pop       (mop_pop),
    .head_valid(stage_b_valid),
    .head_data (mop_b),
    .head_info ({mop_first, mop_last}),
    .busy      (stage_b_busy)
  );

  vec_collect u_vec (
    .clk         (gclk),
    .rst         (rst_q),
    .port_clear  (port_clear),
    .vq_valid    (vq_valid),
    .vq_nsrc     (vq_nsrc),
    .vq_src      (vq_src),
    .vq_ctl      (vq_ctl),
    .vq_pop      (vq_pop),
    .vwb_pend    (vwb_pend),
    .vwb_pend_reg(vwb_pend_reg),
    .mdr_pend    (mdr_pend),
    .mdr_pend_reg(mdr_pend_reg),
    .vec_req     (vec_req),
    .vec_addr    (vec_addr),
    .vec_head    (vec_head),
    .grant_vec   (grant_vec),
    .data_valid  (vec_valid),
    .data_in     (vec_data),
    .vop_valid   (vop_valid),
    .vop_ready   (vop_ready),
    .vop_src0    (vop_src0),
    .vop_src1    (vop_src1),
    .vop_src2    (vop_src2),
    .vop_ctl     (vop_ctl),
    .busy        (vec_busy)
  );

  wb_ctrl u_wb (
    .clk          (gclk),
    .rst          (rst_q),
    .vwb_valid    (vwb_valid),
    .vwb_ready    (vwb_ready),
    .vwb_reg      (vwb_reg),
    .vwb_data     (vwb_data),
    .vwb_wake     (vwb_wake),
    .mdr_valid    (mdr_valid),
    .mdr_ready    (mdr_ready),
    .mdr_reg      (mdr_reg),
    .mdr_data     (mdr_data),
    .mdr_wake     (mdr_wake),
    .grant_vwb    (grant_vwb),
    .grant_mdr    (grant_mdr),
    .vwb_pend     (vwb_pend),
    .vwb_pend_reg (vwb_pend_reg),
    .mdr_pend     (mdr_pend),
    .mdr_pend_reg (mdr_pend_reg),
    .mdr_first    (mdr_first),
    .vwb_pend_data(vwb_pend_data),
    .mdr_pend_data(mdr_pend_data),
    .wr_load      (wr_load),
    .wr_sel_mdr   (wr_sel_mdr),
    .busy         (wb_busy)
  );

  cfg_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .reload_req    (reload_req),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack)
  );

  cfg_sync u_sync (
    .clk        (clk),
    .rst        (rst_q),
    .cfg_req    (cfg_req),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .reload_req (reload_req),
    .status_req (status_req),
    .status_data(status_data),
    .status_ack (status_ack),
    .mop_fire   (mop_pop),
    .vop_fire   (vop_valid & vop_ready),
    .clk_on     (clk_on),
    .age_limit  (age_limit)
  );

endmodule
