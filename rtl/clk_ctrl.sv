module clk_ctrl #(
  parameter int UNITS = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             iss_valid,
  input  logic             vwb_valid,
  input  logic             vwb_ready,
  input  logic             mdr_valid,
  input  logic             mdr_ready,
  input  logic             queue_busy,
  input  logic [UNITS-1:0] unit_busy,
  input  logic             clk_on,
  output logic             rst_q,
  output logic             port_clear,
  output logic             vwb_wake,
  output logic             mdr_wake,
  output logic             gclk
);

  logic vwb_wake_q;
  logic mdr_wake_q;
  logic hold_q;
  logic gate_enable;

  // reset capture
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  assign port_clear = ~rst_n | rst_q;

  // write-back wake
  always_ff @(posedge clk) begin
    vwb_wake_q <= vwb_valid & ~port_clear;
    mdr_wake_q <= mdr_valid & ~port_clear;
  end

  assign vwb_wake = vwb_wake_q;
  assign mdr_wake = mdr_wake_q;

  // Every term reaches the gate through one flop, a cycle late. The issue queues run on the free
  // clock, so an accepted beat first needs the datapath one edge after its own, and hold_q has
  // enabled that edge. iss_valid therefore never drives the gate, whose clock is the earliest in the
  // block.
  //
  // The valid inputs arrive 470 to 590 ps into the cycle, the write-back valids from the far
  // edges. The registered terms are therefore kept as one net, and the valids join it in the
  // last gates.
  (* keep *) logic hold_terms;

  assign hold_terms = queue_busy | (|unit_busy) | port_clear | clk_on;

  always_ff @(posedge clk) begin
    hold_q <= iss_valid | ((vwb_valid | mdr_valid) & ~port_clear) | hold_terms;
  end

  assign gate_enable = hold_q;

  cg_cell u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // every edge that completes a write-back or holds queued work reaches the datapath
  assert property (@(posedge clk) disable iff (rst_q) ~(vwb_valid & vwb_ready) | gate_enable);
  assert property (@(posedge clk) disable iff (rst_q) ~(mdr_valid & mdr_ready) | gate_enable);
  assert property (@(posedge clk) disable iff (rst_q) ~queue_busy | gate_enable);

endmodule
