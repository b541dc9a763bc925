module bank_arb (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0]      age_limit,

  input  logic            req_a,
  input  logic [9:0]      addr_a,
  input  logic            req_b,
  input  logic [9:0]      addr_b,
  input  logic [5:0]      vec_req,
  input  logic [5:0][9:0] vec_addr,
  input  logic            vec_head,
  input  logic            vwb_req,
  input  logic [9:0]      vwb_addr,
  input  logic            mdr_req,
  input  logic [9:0]      mdr_addr,
  input  logic            mdr_first,

  output logic            grant_a,
  output logic            grant_b,
  output logic [5:0]      grant_vec,
  output logic            grant_vwb,
  output logic            grant_mdr,

  output logic [3:0]      bank_en,
  output logic [3:0]      bank_we,
  output logic [3:0][7:0] bank_row,

  output logic [3:0]      sel_a,
  output logic [3:0]      sel_b,
  output logic [5:0][3:0] sel_vec
);

  // requesters that age: vector slots 0 to 5, then vwb and mdr
  logic [7:0][2:0] age_q;
  logic [7:0]      waiting;
  logic [7:0]      granted;
  logic [7:0]      urgent_q;

  logic            ab_turn_q;
  logic [3:0]      wb_turn_q;
  logic [3:0]      ab_clash;
  logic [3:0]      vw_clash;
  logic [3:0][5:0] vec_win;
  logic [3:0]      vwb_win;
  logic [3:0]      mdr_win;

  assign waiting = {mdr_req, vwb_req, vec_req};


  // per-bank grant
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       a_on;
    logic       b_on;
    logic [5:0] v_on;
    logic       vwb_on;
    logic       mdr_on;
    logic       s_any;
    logic       v_any;
    logic       v_urg;
    logic       w_any;
    logic       w_urg;
    logic       high;
    logic       v_cand;
    logic       w_cand;
    logic       s_win;
    logic       v_win;
    logic       w_win;
    logic       a_win;
    logic       b_win;
    logic       e0_first;
    logic       e1_first;
    logic [5:0] v_pick;
    logic       vwb_pick;
    logic       mdr_pick;
    logic [7:0] v_row;
    logic [7:0] w_row;

    assign a_on = req_a & (addr_a[1:0] == 2'(b));
    assign b_on = req_b & (addr_b[1:0] == 2'(b));
    for (genvar i = 0; i < 6; i++) begin : g_slot
      assign v_on[i] = vec_req[i] & (vec_addr[i][1:0] == 2'(b));
    end
    assign vwb_on = vwb_req & (vwb_addr[1:0] == 2'(b));
    assign mdr_on = mdr_req & (mdr_addr[1:0] == 2'(b));

    // class choice: aged requests, then the streams, then the rest
    assign s_any = a_on | b_on;
    assign v_any = |v_on;
    assign v_urg = |(v_on & urgent_q[5:0]);
    assign w_any = vwb_on | mdr_on;
    assign w_urg = (vwb_on & urgent_q[6]) | (mdr_on & urgent_q[7]);
    assign high = v_urg | w_urg;
    assign v_cand = v_urg | (~high & ~s_any & v_any);
    assign w_cand = w_urg | (~high & ~s_any & w_any);
    assign s_win = s_any & ~high;
    assign v_win = v_cand & (~w_cand | ~wb_turn_q[b]);
    assign w_win = w_cand & (~v_cand | wb_turn_q[b]);
    assign a_win = s_win & a_on & (~b_on | ab_turn_q);
    assign b_win = s_win & b_on & (~a_on | ~ab_turn_q);
    assign ab_clash[b] = s_win & a_on & b_on;
    assign vw_clash[b] = v_cand & w_cand;

    // vector class: older entry first, then the lower operand
    assign e0_first = ~vec_head | ~(|v_on[5:3]);
    assign e1_first = vec_head | ~(|v_on[2:0]);
    assign v_pick[0] = v_on[0] & e0_first;
    assign v_pick[1] = v_on[1] & ~v_on[0] & e0_first;
    assign v_pick[2] = v_on[2] & ~v_on[1] & ~v_on[0] & e0_first;
    assign v_pick[3] = v_on[3] & e1_first;
    assign v_pick[4] = v_on[4] & ~v_on[3] & e1_first;
    assign v_pick[5] = v_on[5] & ~v_on[4] & ~v_on[3] & e1_first;

    // write-back class: older write first, vwb on a tie
    assign vwb_pick = vwb_on & (~mdr_on | ~mdr_first);
    assign mdr_pick = mdr_on & (~vwb_on | mdr_first);

    always_comb begin
      v_row = 8'd0;
      for (int i = 0; i < 6; i++) begin
        v_row = v_row | ({8{v_pick[i]}} & vec_addr[i][9:2]);
      end
    end

    assign w_row = ({8{vwb_pick}} & vwb_addr[9:2]) | ({8{mdr_pick}} & mdr_addr[9:2]);

    assign vec_win[b] = {6{v_win}} & v_pick;
    assign vwb_win[b] = w_win & vwb_pick;
    assign mdr_win[b] = w_win & mdr_pick;
    assign sel_a[b] = a_win;
    assign sel_b[b] = b_win;

    assign bank_en[b] = a_win | b_win | v_win | w_win;
    assign bank_we[b] = w_win;
    assign bank_row[b] = ({8{a_win}} & addr_a[9:2])
                       | ({8{b_win}} & addr_b[9:2])
                       | ({8{v_win}} & v_row)
                       | ({8{w_win}} & w_row);
  end

  // grants back to the requesters
  for (genvar i = 0; i < 6; i++) begin : g_vec_grant
    assign sel_vec[i] = {vec_win[3][i], vec_win[2][i], vec_win[1][i], vec_win[0][i]};
    assign grant_vec[i] = |sel_vec[i];
  end

  assign grant_a = |sel_a;
  assign grant_b = |sel_b;
  assign grant_vwb = |vwb_win;
  assign grant_mdr = |mdr_win;
  assign granted = {grant_mdr, grant_vwb, grant_vec};

  // priority state
  always_ff @(posedge clk) begin
    if (rst) begin
      ab_turn_q <= 1'b1;
      wb_turn_q <= 4'd0;
    end else begin
      ab_turn_q <= ab_turn_q ^ (|ab_clash);
      wb_turn_q <= wb_turn_q ^ vw_clash;
    end
  end

  // wait counters saturate at 7, and the compare with the limit is registered so that the grant starts from a flop
  for (genvar r = 0; r < 8; r++) begin : g_age
    logic       held;
    logic [2:0] age_inc;

    assign held = waiting[r] & ~granted[r];
    assign age_inc = age_q[r] + {2'd0, age_q[r] != 3'd7};

    always_ff @(posedge clk) begin
      if (rst) begin
        age_q[r] <= 3'd0;
        urgent_q[r] <= 1'b0;
      end else begin
        age_q[r] <= held ? age_inc : 3'd0;
        urgent_q[r] <= held ? (age_inc >= age_limit) : (age_limit == 3'd0);
      end
    end
  end

endmodule
