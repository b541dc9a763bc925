module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  logic       rst_q;
  logic       clear;
  logic       accept;
  logic       done;
  logic [3:0] hop;
  logic       write;
  logic [1:0] addr;
  logic       execute;
  logic       clk_on;
  logic [2:0] age_limit;
  logic       clk_on_new;
  logic [2:0] age_limit_new;
  logic [7:0] contents;

  // reset capture
  always_ff @(posedge ring_clk) begin
    rst_q <= ~ring_rst_n;
  end

  assign clear = ~ring_rst_n | rst_q;
  assign accept = ring_in_valid & ~clear;

  // frame fields
  assign done = ring_in_data[15];
  assign hop = ring_in_data[14:11];
  assign write = ring_in_data[10];
  assign addr = ring_in_data[9:8];
  assign execute = accept & ~done & (hop == 4'd0);

  // registers after the frame's write
  assign clk_on_new = (execute & write & (addr == 2'd0)) ? ring_in_data[0] : clk_on;
  assign age_limit_new = (execute & write & (addr == 2'd1)) ? ring_in_data[2:0] : age_limit;

  // MROWS and VOPS read zero with no core behind the node
  always_comb begin
    case (addr)
      2'd0: contents = {7'd0, clk_on_new};
      2'd1: contents = {5'd0, age_limit_new};
      default: contents = 8'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      clk_on <= 1'b0;
      age_limit <= 3'd3;
    end else begin
      clk_on <= clk_on_new;
      age_limit <= age_limit_new;
    end
  end

  // forward one cycle later
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= accept;
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      if (done) begin
        ring_out_data <= ring_in_data;
      end else if (hop != 4'd0) begin
        ring_out_data <= {1'b0, hop - 4'd1, ring_in_data[10:0]};
      end else begin
        ring_out_data <= {1'b1, ring_in_data[14:8], contents};
      end
    end
  end

endmodule
