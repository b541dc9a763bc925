module cfg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        cfg_req,
  output logic [3:0]  cfg_data,
  input  logic        cfg_ack,
  input  logic        reload_req,
  input  logic        status_req,
  input  logic [15:0] status_data,
  output logic        status_ack
);

  logic        ring_rst_q;
  logic        clear;
  logic        accept;

  logic        done;
  logic [3:0]  hop;
  logic        is_write;
  logic [1:0]  addr;
  logic [2:0]  write_value;
  logic        execute;
  logic        write_ctrl;
  logic        write_age;
  logic        clk_on_new;
  logic [2:0]  age_limit_new;
  logic [7:0]  reg_value;
  logic [15:0] frame_out;

  logic        clk_on_q;
  logic [2:0]  age_limit_q;
  logic [7:0]  mrows_q;
  logic [7:0]  vops_q;

  logic        ack_sync;
  logic        reload_sync;
  logic        send;
  logic        pending_q;
  logic        status_sync;

  // ring reset capture
  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ~ring_rst_n;
  end

  assign clear = ~ring_rst_n | ring_rst_q;
  assign accept = ring_in_valid & ~clear;

  // frame fields
  assign done = ring_in_data[15];
  assign hop = ring_in_data[14:11];
  assign is_write = ring_in_data[10];
  assign addr = ring_in_data[9:8];
  assign write_value = ring_in_data[2:0];

  assign execute = accept & ~done & (hop == 4'd0);
  assign write_ctrl = execute & is_write & (addr == 2'd0);
  assign write_age = execute & is_write & (addr == 2'd1);
  assign clk_on_new = write_ctrl ? write_value[0] : clk_on_q;
  assign age_limit_new = write_age ? write_value : age_limit_q;

  // contents after the frame's write, if any
  always_comb begin
    case (addr)
      2'd0: reg_value = {7'd0, clk_on_new};
      2'd1: reg_value = {5'd0, age_limit_new};
      2'd2: reg_value = mrows_q;
      default: reg_value = vops_q;
    endcase
  end

  always_comb begin
    if (done) begin
      frame_out = ring_in_data;
    end else if (hop != 4'd0) begin
      frame_out = {1'b0, hop - 4'd1, ring_in_data[10:0]};
    end else begin
      frame_out = {1'b1, ring_in_data[14:8], reg_value};
    end
  end

  // forward one cycle later
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= accept;
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_out_data <= frame_out;
    end
  end

  // configuration registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst_q) begin
      clk_on_q <= 1'b0;
      age_limit_q <= 3'd3;
    end else begin
      clk_on_q <= clk_on_new;
      age_limit_q <= age_limit_new;
    end
  end

  // configuration to the core
  sync_2ff u_sync_cfg_ack (
    .clk(ring_clk),
    .d  (cfg_ack),
    .q  (ack_sync)
  );

  sync_2ff u_sync_reload (
    .clk(ring_clk),
    .d  (reload_req),
    .q  (reload_sync)
  );

  assign send = pending_q & ~cfg_req & ~ack_sync;

  // The reload request counts as a level, not an edge. A second core reset can raise it again
  // while the acknowledge of the last capture is still crossing, and its edge is then never seen.
  // The level costs at most one extra send.

  always_ff @(posedge ring_clk) begin
    if (ring_rst_q) begin
      pending_q <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~send) | write_ctrl | write_age | reload_sync;
      cfg_req <= send | (cfg_req & ~ack_sync);
    end
  end

  // held for the core until acknowledged
  always_ff @(posedge ring_clk) begin
    if (send) begin
      cfg_data <= {age_limit_q, clk_on_q};
    end
  end

  // status snapshot from the core
  sync_2ff u_sync_status_req (
    .clk(ring_clk),
    .d  (status_req),
    .q  (status_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst_q) begin
      status_ack <= 1'b0;
      mrows_q <= 8'd0;
      vops_q <= 8'd0;
    end else begin
      status_ack <= status_sync;
      if (status_sync & ~status_ack) begin
        mrows_q <= status_data[7:0];
        vops_q <= status_data[15:8];
      end
    end
  end

endmodule
