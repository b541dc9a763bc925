// The ring side lowers cfg_req on the acknowledge sampled two edges
// earlier, so that sample must have been taken after the request rose.
module cfg_order_probe (
  input logic ring_clk,
  input logic req,
  input logic forced
);
  int   edges;
  int   rise;
  int   sends;
  int   early;
  logic forced_q;
  logic previous;

  always @(posedge ring_clk) begin
    edges++;
    forced_q = forced;
  end

  always @(negedge ring_clk) begin
    if (previous === 1'b0 && req === 1'b1) begin
      rise = edges;
      sends++;
    end
    if (previous === 1'b1 && req === 1'b0 && forced_q !== 1'b1 && edges - rise < 3) begin
      early++;
      $display("HANDSHAKE cfg_req lowered %0d ring edges after it rose, at %0.3f ns", edges - rise, $realtime);
    end
    previous = req;
  end

  final
    $display("HANDSHAKE cfg: %0d sends, %0d lowered on an acknowledge sampled before the request", sends, early);
endmodule

// The ring side captures on the request sampled two edges earlier, so the
// core must have raised the request of the captured snapshot before then.
module status_order_probe (
  input logic ring_clk,
  input logic req,
  input logic capture
);
  realtime raised;
  realtime last_edge;
  realtime period;
  int      captures;
  int      early;

  always @(posedge req)
    raised = $realtime;

  always @(posedge ring_clk) begin
    if (last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    if (capture === 1'b1 && period > 0.0) begin
      captures++;
      if ($realtime - raised < 2.0 * period) begin
        early++;
        $display("HANDSHAKE status snapshot captured %0.3f ns after its request rose, at %0.3f ns",
                 $realtime - raised, $realtime);
      end
    end
  end

  final
    $display("HANDSHAKE status: %0d captures, %0d of a request raised after the sample that captured it",
             captures, early);
endmodule

bind cfg_ring cfg_order_probe u_cfg_order_probe (
  .ring_clk(ring_clk),
  .req     (cfg_req),
  .forced  (handshake_rst)
);

bind apricot status_order_probe u_status_order_probe (
  .ring_clk(ring_clk),
  .req     (u_sync.status_req),
  .capture (u_ring.status_sync & ~u_ring.status_ack & ~u_ring.handshake_rst)
);
