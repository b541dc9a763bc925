module cfg_sync (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic [3:0]  cfg_data,
  output logic        cfg_ack,
  output logic        reload_req,
  output logic        status_req,
  output logic [15:0] status_data,
  input  logic        status_ack,

  input  logic        mop_fire,
  input  logic        vop_fire,
  output logic        clk_on,
  output logic [2:0]  age_limit
);

  logic        req_sync;
  logic        capture;
  logic        ack_sync;
  logic        mop_fire_q;
  logic        vop_fire_q;
  logic [7:0]  mrows_q;
  logic [7:0]  vops_q;
  logic [5:0]  settle_q;
  logic        snap;

  // configuration from the ring
  sync_2ff u_sync_cfg_req (
    .clk(clk),
    .d  (cfg_req),
    .q  (req_sync)
  );

  assign capture = req_sync & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= req_sync;
    end
  end

  // shadow copy, reloaded after every core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clk_on <= 1'b0;
      age_limit <= 3'd3;
      reload_req <= 1'b1;
    end else if (capture) begin
      clk_on <= cfg_data[0];
      age_limit <= cfg_data[3:1];
      reload_req <= 1'b0;
    end
  end

  // delivery counters
  always_ff @(posedge clk) begin
    if (rst) begin
      mop_fire_q <= 1'b0;
      vop_fire_q <= 1'b0;
      mrows_q <= 8'd0;
      vops_q <= 8'd0;
    end else begin
      mop_fire_q <= mop_fire;
      vop_fire_q <= vop_fire;
      mrows_q <= mrows_q + {7'd0, mop_fire_q};
      vops_q <= vops_q + {7'd0, vop_fire_q};
    end
  end

  // status snapshot, reloaded only after the ring has acknowledged the last one
  sync_2ff u_sync_status_ack (
    .clk(clk),
    .d  (status_ack),
    .q  (ack_sync)
  );

  // A core reset drops the request without waiting for the ring, which can still capture up to
  // three ring cycles later. The snapshot is therefore not reset, and is not reloaded for 36
  // cycles (42.3 ns) after the reset, more than the 40 ns round trip.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= 6'd35;
    end else begin
      settle_q <= settle_q - {5'd0, settle_q != 6'd0};
    end
  end

  assign snap = ~status_req & ~ack_sync & (settle_q == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (snap) begin
      status_req <= 1'b1;
    end else if (status_req & ack_sync) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap) begin
      status_data <= {vops_q, mrows_q};
    end
  end

endmodule
