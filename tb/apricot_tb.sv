module apricot_tb;
  import apricot_model_pkg::*;

  // clocks, resets and scan

  real         period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  // issue
  logic        iss_valid;
  wire         iss_ready;
  logic        iss_vop_en;
  logic [1:0]  iss_vop_nsrc;
  logic [9:0]  iss_vop_src0;
  logic [9:0]  iss_vop_src1;
  logic [9:0]  iss_vop_src2;
  logic [15:0] iss_vop_ctl;
  logic        iss_mop_en;
  logic [9:0]  iss_mop_a_base;
  logic [9:0]  iss_mop_b_base;
  logic [3:0]  iss_mop_rows;
  logic        iss_mop_fmt;
  logic [7:0]  iss_mop_ctl;

  // vector ALU and write-back
  wire          vop_valid;
  logic         vop_ready;
  wire  [255:0] vop_src0;
  wire  [255:0] vop_src1;
  wire  [255:0] vop_src2;
  wire  [15:0]  vop_ctl;
  logic         vwb_valid;
  wire          vwb_ready;
  logic [9:0]   vwb_reg;
  logic [255:0] vwb_data;

  // matrix core and drain
  wire          mop_valid;
  logic         mop_ready;
  wire  [255:0] mop_a;
  wire  [255:0] mop_b;
  wire          mop_fmt;
  wire          mop_first;
  wire          mop_last;
  wire  [7:0]   mop_ctl;
  logic         mdr_valid;
  wire          mdr_ready;
  logic [9:0]   mdr_reg;
  logic [255:0] mdr_data;

  // configuration ring
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  // ring nodes before and after the block, joined only in chained runs
  logic        ring_chained;
  wire         dut_ring_in_valid;
  wire  [15:0] dut_ring_in_data;
  wire         before_out_valid;
  wire  [15:0] before_out_data;
  wire         after_out_valid;
  wire  [15:0] after_out_data;

  assign dut_ring_in_valid = ring_chained ? before_out_valid : ring_in_valid;
  assign dut_ring_in_data = ring_chained ? before_out_data : ring_in_data;

  apricot dut (
    .*,
    .ring_in_valid(dut_ring_in_valid),
    .ring_in_data (dut_ring_in_data)
  );

  ring_node node_before (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(before_out_valid),
    .ring_out_data (before_out_data)
  );

  ring_node node_after (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_out_valid),
    .ring_in_data  (ring_out_data),
    .ring_out_valid(after_out_valid),
    .ring_out_data (after_out_data)
  );

  // stimulus types

  typedef struct {
    bit          vop_en;
    logic [1:0]  nsrc;
    logic [9:0]  src [3];
    logic [15:0] vop_ctl;
    bit          mop_en;
    logic [9:0]  a_base;
    logic [9:0]  b_base;
    logic [3:0]  rows;
    bit          fmt;
    logic [7:0]  mop_ctl;
  } issue_t;

  // An item with after_vwb or after_mdr waits until the directed write on
  // that port is certain to be taken at the coming edge, and its gap counts
  // edges from there.
  typedef struct {
    int     gap;
    bit     after_writes;
    bit     after_vwb;
    bit     after_mdr;
    issue_t op;
  } issue_item_t;

  typedef struct {
    int         gap;
    logic [9:0] index;
    row_t       data;
  } write_item_t;

  typedef struct {
    bit          valid;
    logic [15:0] data;
  } ring_item_t;

  // Random traffic knobs, in percent per cycle. Tiles and vector sources are
  // drawn from read_low to read_high and write-backs from write_low to
  // write_high. In cadence mode the issue and write-back ports follow the
  // sustained peak load instead of issue_pct, vwb_pct and mdr_pct.
  typedef struct {
    int issue_pct;
    int vop_pct;
    int mop_pct;
    int min_nsrc;
    int max_nsrc;
    int min_rows;
    int max_rows;
    int withdraw_pct;
    int vwb_pct;
    int mdr_pct;
    int vop_ready_pct;
    int mop_ready_pct;
    int mop_outstanding_max;
    int read_low;
    int read_high;
    int write_low;
    int write_high;
    bit split_banks;
    bit cadence;
  } traffic_t;

  traffic_t    traffic;
  string       test_name;
  int          seed;
  longint      watchdog_cycles;

  // offers on the input ports
  bit          issue_offered;
  bit          issue_paused;
  bit          issue_directed;
  issue_t      issue_offer;
  bit          vwb_offered;
  bit          vwb_paused;
  bit          vwb_directed;
  write_item_t vwb_offer;
  bit          mdr_offered;
  bit          mdr_paused;
  bit          mdr_directed;
  write_item_t mdr_offer;
  issue_item_t issue_queue [$];
  write_item_t vwb_queue [$];
  write_item_t mdr_queue [$];
  int          directed_issues_left;
  int          directed_writes_left;
  bit          force_offers;
  bit          force_ready;
  logic        rst_drive;
  int          vop_credit;
  int          vwb_credit;
  int          mdr_credit;

  // set by the monitor at each edge, read by the driver
  bit          issue_taken;
  bit          vwb_taken;
  bit          mdr_taken;

  // monitor state
  longint       cycle;
  bit           core_checking;
  int           power_up_edges;
  bit           rst_low_1;
  bit           rst_low_2;
  bit           mop_hold;
  bit           vop_hold;
  logic [522:0] mop_held;
  logic [783:0] vop_held;
  bit           negedge_sampled;
  logic [1311:0] negedge_outputs;
  bit           mop_valid_last;
  bit           vop_valid_last;
  int           mop_outstanding;
  longint       mop_beats;
  longint       vop_beats;
  longint       last_progress;
  longint       mop_issue_cycle;
  longint       mop_first_valid;
  longint       vop_issue_cycle;
  longint       vop_first_valid;
  longint       first_beat_cycle;
  longint       last_beat_cycle;
  longint       vwb_fire_cycle;
  longint       vop_fire_cycle;
  longint       mdr_fire_cycle;
  longint       issue_fire_cycle;
  longint       issue_held_cycles;
  longint       test_start_cycle;

  // ring stimulus and monitor
  ring_item_t  ring_queue [$];
  int          ring_random_pct;
  bit          ring_exec_writes;
  int          ring_reset_request;
  int          ring_reset_length;
  bit          ring_reset_busy;
  bit          ring_force_frame;
  bit          ring_checking;
  int          ring_power_up_edges;
  bit          ring_low_1;
  bit          ring_expect_valid;
  logic [15:0] ring_expect_data;
  bit          ring_expect_status;
  realtime     ring_exec_time;
  bit          ring_negedge_sampled;
  logic [16:0] ring_negedge_out;
  int          ring_frames_checked;
  int          ring_status_checked;
  bit          ring_poll_status;
  logic [1:0]  ring_poll_addr;

  // models of the nodes beside the block
  ring_node_t  before_node;
  ring_node_t  after_node;
  bit          before_expect_valid;
  logic [15:0] before_expect_data;
  bit          after_expect_valid;
  logic [15:0] after_expect_data;
  logic [15:0] chain_frames [$];

  // failure

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, %0.3f ns, cycle %0d)", reason, test_name, $realtime, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  // random values

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic row_t random_row();
    row_t value;
    for (int w = 0; w < 8; w++)
      value[w * 32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic int random_register();
    return $urandom_range(traffic.read_high, traffic.read_low);
  endfunction

  function automatic logic [522:0] mop_payload();
    return {mop_a, mop_b, mop_fmt, mop_first, mop_last, mop_ctl};
  endfunction

  function automatic logic [783:0] vop_payload();
    return {vop_src0, vop_src1, vop_src2, vop_ctl};
  endfunction

  function automatic logic [1311:0] core_outputs();
    return {iss_ready, vwb_ready, mdr_ready, mop_valid, vop_valid, mop_payload(), vop_payload()};
  endfunction

  function automatic issue_t port_issue();
    issue_t op;
    op.vop_en = iss_vop_en;
    op.nsrc = iss_vop_nsrc;
    op.src[0] = iss_vop_src0;
    op.src[1] = iss_vop_src1;
    op.src[2] = iss_vop_src2;
    op.vop_ctl = iss_vop_ctl;
    op.mop_en = iss_mop_en;
    op.a_base = iss_mop_a_base;
    op.b_base = iss_mop_b_base;
    op.rows = iss_mop_rows;
    op.fmt = iss_mop_fmt;
    op.mop_ctl = iss_mop_ctl;
    return op;
  endfunction

  // scoreboard of the SIMD sequencer

  function automatic bit issue_reads(issue_t op, int index);
    if (op.vop_en)
      for (int k = 0; k < op.nsrc; k++)
        if (op.src[k] == index)
          return 1'b1;
    if (op.mop_en)
      for (int i = 0; i <= op.rows; i++)
        if (((op.a_base + i) % REGISTERS) == index || ((op.b_base + i) % REGISTERS) == index)
          return 1'b1;
    return 1'b0;
  endfunction

  // a register that an operation offered now may read
  function automatic bit readable(int index);
    if (vwb_offered && vwb_offer.index == index)
      return 1'b0;
    if (mdr_offered && mdr_offer.index == index)
      return 1'b0;
    foreach (vwb_queue[i])
      if (vwb_queue[i].index == index)
        return 1'b0;
    foreach (mdr_queue[i])
      if (mdr_queue[i].index == index)
        return 1'b0;
    return known[index];
  endfunction

  // a register that a write offered now may target
  function automatic bit writable(int index);
    if (pending[index] != 0)
      return 1'b0;
    if (issue_offered && issue_reads(issue_offer, index))
      return 1'b0;
    foreach (issue_queue[i])
      if (issue_reads(issue_queue[i].op, index))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit tile_readable(int base, int rows);
    for (int i = 0; i <= rows; i++)
      if (!readable((base + i) % REGISTERS))
        return 1'b0;
    return 1'b1;
  endfunction

  // random operations

  function automatic bit random_vop(ref issue_t op);
    op.nsrc = $urandom_range(traffic.max_nsrc, traffic.min_nsrc);
    op.vop_ctl = $urandom;
    for (int k = 0; k < 3; k++) begin
      int tries;
      op.src[k] = $urandom;
      if (k >= op.nsrc)
        continue;
      tries = 0;
      do begin
        op.src[k] = random_register();
        tries++;
      end while (!readable(op.src[k]) && tries < 20);
      if (!readable(op.src[k]))
        return 1'b0;
    end
    op.vop_en = 1'b1;
    return 1'b1;
  endfunction

  function automatic bit random_mop(ref issue_t op);
    int tries;
    op.rows = $urandom_range(traffic.max_rows, traffic.min_rows);
    op.fmt = $urandom;
    op.mop_ctl = $urandom;
    tries = 0;
    do begin
      op.a_base = random_register();
      op.b_base = random_register();
      if (traffic.split_banks && op.a_base[1:0] == op.b_base[1:0])
        op.b_base[1:0] = op.a_base[1:0] + 2'd1;
      tries++;
    end while (!(tile_readable(op.a_base, op.rows) && tile_readable(op.b_base, op.rows)) && tries < 20);
    if (!(tile_readable(op.a_base, op.rows) && tile_readable(op.b_base, op.rows)))
      return 1'b0;
    op.mop_en = 1'b1;
    return 1'b1;
  endfunction

  function automatic bit mop_allowed();
    return traffic.mop_outstanding_max == 0 || mop_outstanding < traffic.mop_outstanding_max;
  endfunction

  function automatic issue_t idle_issue();
    issue_t op;
    op.vop_en = 1'b0;
    op.mop_en = 1'b0;
    op.nsrc = $urandom;
    op.vop_ctl = $urandom;
    op.a_base = $urandom;
    op.b_base = $urandom;
    op.rows = $urandom;
    op.fmt = $urandom;
    op.mop_ctl = $urandom;
    for (int k = 0; k < 3; k++)
      op.src[k] = $urandom;
    return op;
  endfunction

  // a write offer that the block takes at the coming edge
  function automatic bit write_due(bit drain_port);
    if (drain_port)
      return mdr_offered && !mdr_paused && mdr_ready === 1'b1;
    return vwb_offered && !vwb_paused && vwb_ready === 1'b1;
  endfunction

  // A random write offer is withdrawn when a directed operation about to be
  // offered reads its register, unless the write is taken at the coming edge
  // and so counts as first. The issue beat is never taken before the write.
  function automatic void yield_writes(issue_t op);
    if (vwb_offered && issue_reads(op, vwb_offer.index) && !write_due(1'b0)) begin
      if (vwb_directed)
        fail($sformatf("directed stimulus reads register %0d while a directed vwb_ write to it is offered", vwb_offer.index));
      vwb_offered = 1'b0;
    end
    if (mdr_offered && issue_reads(op, mdr_offer.index) && !write_due(1'b1)) begin
      if (mdr_directed)
        fail($sformatf("directed stimulus reads register %0d while a directed mdr_ write to it is offered", mdr_offer.index));
      mdr_offered = 1'b0;
    end
  endfunction

  function automatic bit writes_idle();
    return directed_writes_left == 0;
  endfunction

  // issue driver

  function automatic void drive_issue();
    bit directed_ready;
    bit waiting;
    if (issue_queue.size() > 0) begin
      if (issue_queue[0].after_vwb && vwb_directed && write_due(1'b0) &&
          issue_reads(issue_queue[0].op, vwb_offer.index))
        issue_queue[0].after_vwb = 1'b0;
      if (issue_queue[0].after_mdr && mdr_directed && write_due(1'b1) &&
          issue_reads(issue_queue[0].op, mdr_offer.index))
        issue_queue[0].after_mdr = 1'b0;
    end
    waiting = issue_queue.size() > 0 && (issue_queue[0].after_vwb || issue_queue[0].after_mdr);
    directed_ready = issue_queue.size() > 0 && issue_queue[0].gap == 0 && !waiting &&
                     (!issue_queue[0].after_writes || writes_idle());
    if (issue_queue.size() > 0 && issue_queue[0].gap > 0 && !waiting && !(issue_offered && issue_directed))
      issue_queue[0].gap--;

    // a directed operation replaces a random offer that was not taken
    if (directed_ready && !(issue_offered && issue_directed)) begin
      issue_item_t item;
      item = issue_queue.pop_front();
      issue_offer = item.op;
      issue_offered = 1'b1;
      issue_paused = 1'b0;
      issue_directed = 1'b1;
      yield_writes(issue_offer);
      return;
    end
    if (issue_offered && issue_directed)
      return;

    if (traffic.cadence) begin
      issue_t op;
      bit     changed;
      op = issue_offered ? issue_offer : idle_issue();
      changed = 1'b0;
      if (!op.vop_en && vop_credit >= 4)
        changed |= random_vop(op);
      if (!op.mop_en && mop_allowed())
        changed |= random_mop(op);
      if (changed || issue_offered) begin
        issue_offer = op;
        issue_offered = op.vop_en || op.mop_en;
        issue_directed = 1'b0;
      end
      return;
    end

    if (!issue_offered && (force_offers || chance(traffic.issue_pct))) begin
      issue_t op;
      op = idle_issue();
      if (chance(traffic.vop_pct))
        void'(random_vop(op));
      if (chance(traffic.mop_pct) && mop_allowed())
        void'(random_mop(op));
      issue_offer = op;
      issue_offered = 1'b1;
      issue_paused = 1'b0;
      issue_directed = 1'b0;
    end
  endfunction

  // write-back drivers

  function automatic bit random_write(ref write_item_t item);
    int tries;
    tries = 0;
    do begin
      item.index = $urandom_range(traffic.write_high, traffic.write_low);
      tries++;
    end while (!writable(item.index) && tries < 20);
    item.data = random_row();
    item.gap = 0;
    return writable(item.index);
  endfunction

  function automatic void drive_write(ref write_item_t queue [$], ref bit offered, ref bit paused,
                                      ref bit directed, ref write_item_t offer,
                                      input bit due);
    if (queue.size() > 0 && !(offered && directed)) begin
      if (queue[0].gap > 0) begin
        queue[0].gap--;
      end else begin
        offer = queue.pop_front();
        offered = 1'b1;
        paused = 1'b0;
        directed = 1'b1;
        return;
      end
    end
    if (!offered && queue.size() == 0 && (force_offers || due)) begin
      write_item_t item;
      if (random_write(item)) begin
        offer = item;
        offered = 1'b1;
        paused = 1'b0;
        directed = 1'b0;
      end
    end
  endfunction

  // drive all clk inputs, once a cycle at the falling edge

  function automatic void drive();
    if (issue_taken) begin
      if (traffic.cadence && issue_offer.vop_en)
        vop_credit -= 4;
      issue_offered = 1'b0;
      issue_taken = 1'b0;
    end
    if (vwb_taken) begin
      if (traffic.cadence)
        vwb_credit -= 4;
      vwb_offered = 1'b0;
      vwb_taken = 1'b0;
    end
    if (mdr_taken) begin
      if (traffic.cadence)
        mdr_credit -= 16;
      mdr_offered = 1'b0;
      mdr_taken = 1'b0;
    end

    if (traffic.cadence) begin
      if (vop_credit < 8)
        vop_credit++;
      if (vwb_credit < 8)
        vwb_credit++;
      if (mdr_credit < 32)
        mdr_credit++;
    end

    vop_ready = force_ready || force_offers || chance(traffic.vop_ready_pct);
    mop_ready = force_ready || force_offers || chance(traffic.mop_ready_pct);

    // withdrawals: a random offer is dropped, a directed one pauses a cycle
    issue_paused = 1'b0;
    vwb_paused = 1'b0;
    mdr_paused = 1'b0;
    if (!force_offers && traffic.withdraw_pct > 0) begin
      if (issue_offered && chance(traffic.withdraw_pct)) begin
        if (issue_directed)
          issue_paused = 1'b1;
        else
          issue_offered = 1'b0;
      end
      if (vwb_offered && chance(traffic.withdraw_pct)) begin
        if (vwb_directed)
          vwb_paused = 1'b1;
        else
          vwb_offered = 1'b0;
      end
      if (mdr_offered && chance(traffic.withdraw_pct)) begin
        if (mdr_directed)
          mdr_paused = 1'b1;
        else
          mdr_offered = 1'b0;
      end
    end

    drive_issue();
    drive_write(vwb_queue, vwb_offered, vwb_paused, vwb_directed, vwb_offer,
                traffic.cadence ? vwb_credit >= 4 : chance(traffic.vwb_pct));
    drive_write(mdr_queue, mdr_offered, mdr_paused, mdr_directed, mdr_offer,
                traffic.cadence ? mdr_credit >= 16 : chance(traffic.mdr_pct));

    // payloads are random whenever valid is low
    begin
      issue_t op;
      op = (issue_offered && !issue_paused) ? issue_offer : idle_issue();
      iss_valid = issue_offered && !issue_paused;
      iss_vop_en = iss_valid ? op.vop_en : $urandom;
      iss_vop_nsrc = op.nsrc;
      iss_vop_src0 = op.src[0];
      iss_vop_src1 = op.src[1];
      iss_vop_src2 = op.src[2];
      iss_vop_ctl = op.vop_ctl;
      iss_mop_en = iss_valid ? op.mop_en : $urandom;
      iss_mop_a_base = op.a_base;
      iss_mop_b_base = op.b_base;
      iss_mop_rows = op.rows;
      iss_mop_fmt = op.fmt;
      iss_mop_ctl = op.mop_ctl;
    end
    vwb_valid = vwb_offered && !vwb_paused;
    vwb_reg = vwb_valid ? vwb_offer.index : 10'($urandom);
    vwb_data = vwb_valid ? vwb_offer.data : random_row();
    mdr_valid = mdr_offered && !mdr_paused;
    mdr_reg = mdr_valid ? mdr_offer.index : 10'($urandom);
    mdr_data = mdr_valid ? mdr_offer.data : random_row();
  endfunction

  // Inputs change once a cycle at the falling edge. Sequences wait for the
  // event, so what they queue is driven from the next falling edge on.
  event driven;

  always @(negedge clk) begin
    negedge_outputs = core_outputs();
    negedge_sampled = 1'b1;
    rst_n = rst_drive;
    drive();
    -> driven;
  end

  task automatic step();
    @(driven);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      step();
  endtask

  // core monitor

  always @(posedge clk) begin
    bit    iss_fire;
    bit    vwb_fire;
    bit    mdr_fire;
    bit    mop_fire;
    bit    vop_fire;
    string problem;

    cycle++;

    // outputs come from registers
    if (core_checking && negedge_sampled && core_outputs() !== negedge_outputs)
      fail("a clk output changed between clock edges");
    negedge_sampled = 1'b0;

    // no handshake from the first edge that samples rst_n low until the edge after release
    if (core_checking && (rst_low_1 || rst_low_2) &&
        (iss_ready || vwb_ready || mdr_ready || mop_valid || vop_valid))
      fail($sformatf("handshake output high in the core reset window (ready iss %b vwb %b mdr %b, valid mop %b vop %b)",
                     iss_ready, vwb_ready, mdr_ready, mop_valid, vop_valid));

    // an offer is held until taken
    if (core_checking && mop_hold && (!mop_valid || mop_payload() !== mop_held))
      fail("mop_valid or its payload changed before the transfer");
    if (core_checking && vop_hold && (!vop_valid || vop_payload() !== vop_held))
      fail("vop_valid or its payload changed before the transfer");

    iss_fire = iss_valid && iss_ready;
    vwb_fire = vwb_valid && vwb_ready;
    mdr_fire = mdr_valid && mdr_ready;
    mop_fire = mop_valid && mop_ready;
    vop_fire = vop_valid && vop_ready;

    if (mop_valid && !mop_valid_last && mop_first_valid < 0)
      mop_first_valid = cycle;
    if (vop_valid && !vop_valid_last && vop_first_valid < 0)
      vop_first_valid = cycle;

    // deliveries are judged first, they belong to earlier issue beats
    if (core_checking && mop_fire) begin
      problem = take_mop(mop_a, mop_b, mop_first, mop_last, mop_fmt, mop_ctl);
      if (problem != "")
        fail(problem);
      mop_beats++;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (mop_last)
        mop_outstanding--;
    end
    if (core_checking && vop_fire) begin
      problem = take_vop(vop_src0, vop_src1, vop_src2, vop_ctl);
      if (problem != "")
        fail(problem);
      vop_beats++;
      vop_fire_cycle = cycle;
    end

    // The sender never issues a read of a register whose write is offered
    // and not yet taken, since that write would land after the issue beat.
    if (core_checking && iss_fire) begin
      issue_t op;
      op = port_issue();
      if (vwb_offered && !vwb_fire && issue_reads(op, vwb_offer.index))
        fail($sformatf("stimulus: issue beat reads register %0d while a vwb_ write to it is offered and not taken",
                       vwb_offer.index));
      if (mdr_offered && !mdr_fire && issue_reads(op, mdr_offer.index))
        fail($sformatf("stimulus: issue beat reads register %0d while an mdr_ write to it is offered and not taken",
                       mdr_offer.index));
    end

    // then the writes, vwb_ before mdr_, and a write taken at the edge of an
    // issue beat counts as first
    if (core_checking && vwb_fire) begin
      problem = write(vwb_reg, vwb_data, cycle);
      if (problem != "" && rst_n)
        fail({"stimulus: ", problem});
      vwb_fire_cycle = cycle;
    end
    if (core_checking && mdr_fire) begin
      problem = write(mdr_reg, mdr_data, cycle);
      if (problem != "" && rst_n)
        fail({"stimulus: ", problem});
      mdr_fire_cycle = cycle;
    end
    if (core_checking && rst_n && iss_fire) begin
      issue_fire_cycle = cycle;
      if (iss_vop_en) begin
        issue_vop(iss_vop_nsrc, iss_vop_src0, iss_vop_src1, iss_vop_src2, iss_vop_ctl);
        vop_issue_cycle = cycle;
        vop_first_valid = -1;
      end
      if (iss_mop_en) begin
        issue_mop(iss_mop_a_base, iss_mop_b_base, iss_mop_rows, iss_mop_fmt, iss_mop_ctl);
        mop_outstanding++;
        mop_issue_cycle = cycle;
        mop_first_valid = -1;
      end
    end
    if (!rst_n)
      note_reset_edge($realtime);
    if (core_checking && !rst_n) begin
      core_reset(cycle, $realtime);
      mop_outstanding = 0;
    end
    if (mop_fire || vop_fire)
      note_status($realtime);

    issue_taken = iss_fire;
    vwb_taken = vwb_fire;
    mdr_taken = mdr_fire;
    if (iss_fire && issue_directed)
      directed_issues_left--;
    if (vwb_fire && vwb_directed)
      directed_writes_left--;
    if (mdr_fire && mdr_directed)
      directed_writes_left--;

    // progress
    if (iss_fire || vwb_fire || mdr_fire || mop_fire || vop_fire || !rst_n ||
        !(issue_offered || vwb_offered || mdr_offered || mop_expected.size() > 0 || vop_expected.size() > 0))
      last_progress = cycle;
    if (core_checking && cycle - last_progress > 600)
      fail($sformatf("no transfer for 600 cycles (valid iss %b vwb %b mdr %b, ready iss %b vwb %b mdr %b, %0d rows and %0d vector operations outstanding)",
                     iss_valid, vwb_valid, mdr_valid, iss_ready, vwb_ready, mdr_ready, mop_expected.size(), vop_expected.size()));
    if (core_checking && rst_n && iss_valid && !iss_ready)
      issue_held_cycles++;
    if (cycle - test_start_cycle > watchdog_cycles)
      fail("watchdog");

    mop_hold = mop_valid && !mop_ready && rst_n;
    vop_hold = vop_valid && !vop_ready && rst_n;
    mop_held = mop_payload();
    vop_held = vop_payload();
    mop_valid_last = mop_valid;
    vop_valid_last = vop_valid;
    rst_low_2 = rst_low_1;
    rst_low_1 = !rst_n;

    // From an arbitrary power-up state the datapath clock gate may be shut,
    // and the registered reset opens it a few edges late. Judging starts once
    // the first reset has been held for eight edges; later resets are exact.
    power_up_edges = rst_n ? 0 : power_up_edges + 1;
    if (power_up_edges >= 8)
      core_checking = 1'b1;
  end

  // ring driver

  function automatic logic [15:0] random_frame();
    logic [15:0] frame;
    frame = $urandom;
    frame[15] = chance(15);
    frame[14:11] = chance(50) ? 4'd0 : 4'($urandom_range(15, 1));
    if (!ring_exec_writes && !frame[15] && frame[14:11] == 4'd0)
      frame[10] = 1'b0;
    return frame;
  endfunction

  always @(negedge ring_clk) begin
    ring_item_t item;
    ring_negedge_out = {ring_out_valid, ring_out_data};
    ring_negedge_sampled = 1'b1;
    ring_force_frame = 1'b0;

    // a frame is offered in the first cycle of assertion and the first after release
    if (ring_reset_request > 0) begin
      ring_force_frame = ring_reset_request == ring_reset_length;
      ring_rst_n = 1'b0;
      ring_reset_request--;
      ring_reset_busy = 1'b1;
    end else if (ring_reset_busy) begin
      ring_rst_n = 1'b1;
      ring_reset_busy = 1'b0;
      ring_force_frame = 1'b1;
    end

    // queued frames wait until the node accepts frames again
    item.valid = 1'b0;
    item.data = $urandom;
    if (ring_force_frame || !ring_rst_n || ring_queue.size() == 0) begin
      if (ring_force_frame || chance(ring_random_pct)) begin
        item.valid = 1'b1;
        item.data = random_frame();
      end else if (ring_poll_status) begin
        item.valid = 1'b1;
        item.data = ring_frame(0, ring_poll_addr, $urandom);
        ring_poll_addr = ring_poll_addr == 2 ? 3 : 2;
      end
    end else begin
      item = ring_queue.pop_front();
    end
    ring_in_valid = item.valid;
    ring_in_data = item.data;
  end

  // ring monitor

  function automatic void check_node(string name, logic out_valid, logic [15:0] out_data,
                                     bit expect_valid, logic [15:0] expect_data);
    if (out_valid !== expect_valid || (expect_valid && out_data !== expect_data))
      fail($sformatf("ring node %s sent valid %b frame %h, expected valid %b frame %h",
                     name, out_valid, out_data, expect_valid, expect_data));
  endfunction

  always @(posedge ring_clk) begin
    bit status_read;
    bit executed;

    if (ring_checking && ring_negedge_sampled && {ring_out_valid, ring_out_data} !== ring_negedge_out)
      fail("ring_out changed between ring_clk edges");
    ring_negedge_sampled = 1'b0;

    // the nodes beside the block
    if (ring_checking) begin
      check_node("before the block", before_out_valid, before_out_data, before_expect_valid, before_expect_data);
      check_node("after the block", after_out_valid, after_out_data, after_expect_valid, after_expect_data);
      if (ring_chained && after_out_valid)
        chain_frames.push_back(after_out_data);
    end

    if (ring_checking) begin
      if (ring_out_valid !== ring_expect_valid)
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_expect_valid));
      if (ring_expect_valid) begin
        ring_frames_checked++;
        if (ring_expect_status) begin
          string problem;
          if (ring_out_data[15:8] !== ring_expect_data[15:8])
            fail($sformatf("ring_out_data %h, expected %h for a status access", ring_out_data, ring_expect_data));
          problem = check_status(ring_expect_data[9:8], ring_out_data[7:0], ring_exec_time);
          if (problem != "")
            fail(problem);
          ring_status_checked++;
        end else if (ring_out_data !== ring_expect_data) begin
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect_data));
        end
      end
    end

    // frames in the reset window are dropped
    ring_expect_valid = 1'b0;
    ring_expect_status = 1'b0;
    before_expect_valid = 1'b0;
    after_expect_valid = 1'b0;
    if (!ring_rst_n) begin
      ring_reset();
      before_node = ring_node_reset();
      after_node = ring_node_reset();
    end else if (ring_low_1) begin
      ring_released($realtime);
    end else begin
      if (dut_ring_in_valid) begin
        ring_expect_data = ring_forward(dut_ring_in_data, status_read);
        ring_expect_status = status_read;
        ring_expect_valid = 1'b1;
        ring_exec_time = $realtime;
      end
      if (ring_in_valid) begin
        before_expect_data = node_forward(before_node, ring_in_data, 8'h00, 8'h00, executed);
        before_expect_valid = 1'b1;
      end
      if (ring_out_valid) begin
        after_expect_data = node_forward(after_node, ring_out_data, 8'h00, 8'h00, executed);
        after_expect_valid = 1'b1;
      end
    end
    ring_low_1 = !ring_rst_n;
    ring_power_up_edges = ring_rst_n ? 0 : ring_power_up_edges + 1;
    if (ring_power_up_edges >= 2)
      ring_checking = 1'b1;
  end

  // sequences

  function automatic traffic_t quiet_traffic();
    traffic_t t;
    t.issue_pct = 0;
    t.vop_pct = 0;
    t.mop_pct = 0;
    t.min_nsrc = 0;
    t.max_nsrc = 3;
    t.min_rows = 0;
    t.max_rows = 15;
    t.withdraw_pct = 0;
    t.vwb_pct = 0;
    t.mdr_pct = 0;
    t.vop_ready_pct = 100;
    t.mop_ready_pct = 100;
    t.mop_outstanding_max = 0;
    t.read_low = 0;
    t.read_high = REGISTERS - 1;
    t.write_low = 0;
    t.write_high = REGISTERS - 1;
    t.split_banks = 1'b0;
    t.cadence = 1'b0;
    return t;
  endfunction

  function automatic traffic_t mixed_traffic();
    traffic_t t;
    t = quiet_traffic();
    t.issue_pct = 50;
    t.vop_pct = 60;
    t.mop_pct = 50;
    t.vwb_pct = 30;
    t.mdr_pct = 30;
    t.vop_ready_pct = 80;
    t.mop_ready_pct = 85;
    t.mop_outstanding_max = 3;
    return t;
  endfunction

  function automatic bit quiet();
    return issue_queue.size() == 0 && vwb_queue.size() == 0 && mdr_queue.size() == 0 &&
           !issue_offered && !vwb_offered && !mdr_offered &&
           mop_expected.size() == 0 && vop_expected.size() == 0;
  endfunction

  // stop random traffic and wait until every offer is taken and every beat delivered
  task automatic drain(string what);
    int waited;
    traffic = quiet_traffic();
    force_ready = 1'b1;
    waited = 0;
    while (!quiet()) begin
      step();
      waited++;
      if (waited > 2000)
        fail($sformatf("%s: block did not drain (%0d rows, %0d vector operations outstanding)",
                       what, mop_expected.size(), vop_expected.size()));
    end
    force_ready = 1'b0;
  endtask

  task automatic wait_issue_taken(string what);
    int waited;
    waited = 0;
    while (directed_issues_left > 0) begin
      step();
      waited++;
      if (waited > 1000)
        fail($sformatf("%s: issue beat not accepted", what));
    end
  endtask

  task automatic wait_writes_taken(string what);
    int waited;
    waited = 0;
    while (!writes_idle()) begin
      step();
      waited++;
      if (waited > 4000)
        fail($sformatf("%s: write-back not accepted", what));
    end
  endtask

  function automatic void push_issue(issue_t op, int gap = 0, bit after_writes = 1'b0,
                                      bit after_vwb = 1'b0, bit after_mdr = 1'b0);
    issue_item_t item;
    item.op = op;
    item.gap = gap;
    item.after_writes = after_writes;
    item.after_vwb = after_vwb;
    item.after_mdr = after_mdr;
    issue_queue.push_back(item);
    directed_issues_left++;
  endfunction

  function automatic void push_write(bit drain_port, int index, row_t data, int gap = 0);
    write_item_t item;
    item.index = index;
    item.data = data;
    item.gap = gap;
    if (drain_port)
      mdr_queue.push_back(item);
    else
      vwb_queue.push_back(item);
    directed_writes_left++;
  endfunction

  function automatic issue_t vop_op(int nsrc, int src0, int src1, int src2);
    issue_t op;
    op = idle_issue();
    op.vop_en = 1'b1;
    op.nsrc = nsrc;
    op.src[0] = src0;
    op.src[1] = src1;
    op.src[2] = src2;
    return op;
  endfunction

  function automatic issue_t mop_op(int a_base, int b_base, int rows, bit fmt);
    issue_t op;
    op = idle_issue();
    op.mop_en = 1'b1;
    op.a_base = a_base;
    op.b_base = b_base;
    op.rows = rows;
    op.fmt = fmt;
    return op;
  endfunction

  // fill registers through both write-back ports
  task automatic init_registers(int first, int count);
    for (int i = 0; i < count; i++)
      push_write(i % 2, (first + i) % REGISTERS, random_row());
    wait_writes_taken("register fill");
  endtask

  // read the whole register file back as 32 tiles
  task automatic verify_register_file();
    drain("before read-back");
    for (int t = 0; t < REGISTERS / 32; t++)
      push_issue(mop_op(t * 32, t * 32 + 16, 15, t % 2));
    drain("register read-back");
  endtask

  task automatic core_reset_pulse(int low_cycles);
    force_offers = 1'b1;
    rst_drive = 1'b0;
    step();
    force_offers = 1'b0;
    run_cycles(low_cycles - 1);
    rst_drive = 1'b1;
    force_offers = 1'b1;
    run_cycles(3);
    force_offers = 1'b0;
  endtask

  task automatic ring_reset_pulse(int ring_cycles);
    int waited;
    ring_reset_length = ring_cycles;
    ring_reset_request = ring_cycles;
    waited = 0;
    while (ring_reset_request > 0 || ring_reset_busy) begin
      step();
      waited++;
      if (waited > 1000)
        fail("ring reset pulse did not complete");
    end
  endtask

  task automatic ring_send(logic [15:0] frame, int gap = 0);
    ring_item_t item;
    for (int i = 0; i < gap; i++) begin
      item.valid = 1'b0;
      item.data = $urandom;
      ring_queue.push_back(item);
    end
    item.valid = 1'b1;
    item.data = frame;
    ring_queue.push_back(item);
  endtask

  task automatic ring_flush();
    int waited;
    waited = 0;
    while (ring_queue.size() > 0) begin
      step();
      waited++;
      if (waited > 5000)
        fail("ring frames not sent");
    end
    // the last frame leaves the node one ring cycle later, two more when chained
    run_cycles(int'((ring_chained ? 45.0 : 25.0) / period_ns) + 1);
  endtask

  function automatic logic [15:0] ring_frame(bit write, int addr, int data, int hop = 0, bit done = 1'b0);
    return {done, 4'(hop), write, 2'(addr), 8'(data)};
  endfunction

  task automatic start_run();
    rst_drive = 1'b0;
    ring_reset_length = 3;
    ring_reset_request = 3;
    run_cycles(40);
    rst_drive = 1'b1;
    run_cycles(30);
  endtask

  // quiet ports and the reset configuration before the next test of a run
  task automatic between_tests();
    drain("between tests");
    ring_random_pct = 0;
    ring_exec_writes = 1'b0;
    ring_poll_status = 1'b0;
    ring_flush();
    ring_send(ring_frame(1, 0, 8'h00));
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
    run_cycles(40);
  endtask

  task automatic finish_run();
    drain("end of run");
    run_cycles(20);
    $display("checked %0d row pairs, %0d vector operations, %0d ring frames (%0d status reads)",
             mop_beats, vop_beats, ring_frames_checked, ring_status_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  // A write-back offered to an idle block. With the datapath asleep it can
  // be taken no earlier than the second edge after valid rises.
  task automatic idle_write_delay(output int delay);
    longint offered_cycle;
    int     index;
    index = $urandom_range(REGISTERS - 1);
    push_write(0, index, random_row());
    step();
    offered_cycle = cycle + 1;
    wait_writes_taken("idle write-back");
    delay = int'(vwb_fire_cycle - offered_cycle);
  endtask

  // Vector latency from issue beat to vop_valid, idle and under a full matrix
  // load. Each loaded probe follows the beat of the next tile, so the streams
  // run back to back in two different banks and every probe, whose sources
  // lie in three banks, meets at least one of them. The probe must then wait
  // at least a cycle unless AGE_LIMIT is 0, and at most AGE_LIMIT cycles.
  // Every other probe has a one-source companion in bank 3 issued just
  // before it, so that probes use both collector entries.
  task automatic age_probe(int probes, output int idle_latency, output int loaded_latency);
    int latency;
    int fastest;
    int tile;
    idle_latency = 1000;
    loaded_latency = 0;
    fastest = 1000;
    drain("age probe");
    for (int n = 0; n < 4; n++) begin
      push_issue(vop_op(3, 4 * n, 4 * n + 5, 4 * n + 10));
      wait_issue_taken("idle vector probe");
      while (vop_expected.size() > 0)
        step();
      latency = int'(vop_first_valid - vop_issue_cycle);
      if (latency < idle_latency)
        idle_latency = latency;
      if (n == 1)
        run_cycles(40);
    end

    tile = 512 + 16 * $urandom_range(15);
    push_issue(mop_op(tile, tile + 257, 15, 0));
    push_issue(mop_op(tile + 16, tile + 273, 15, 1));
    for (int n = 0; n < probes; n++) begin
      issue_t op;
      int     base;
      op = n % 2 ? vop_op(1, 4 * $urandom_range(60) + 3, 0, 0) : idle_issue();
      op.mop_en = 1'b1;
      op.a_base = tile + 32 + 16 * (n % 4);
      op.b_base = op.a_base + 257;
      op.rows = 15;
      push_issue(op);
      base = 4 * $urandom_range(60);
      push_issue(vop_op(3, base, base + 5, base + 10));
      wait_issue_taken("loaded vector probe");
      while (vop_expected.size() > 0)
        step();
      latency = int'(vop_fire_cycle - vop_issue_cycle);
      if (latency > loaded_latency)
        loaded_latency = latency;
      if (latency < fastest)
        fastest = latency;
    end
    drain("age probe");
    if (loaded_latency > idle_latency + age_limit)
      fail($sformatf("vector operation waited %0d cycles for its banks under matrix load, AGE_LIMIT is %0d",
                     loaded_latency - idle_latency, age_limit));
    if (age_limit > 0 && fastest <= idle_latency)
      fail($sformatf("vector operation took a bank from a matrix stream at once, AGE_LIMIT is %0d", age_limit));
  endtask

  task automatic ring_write_config(int writes);
    // the last write always sets AGE_LIMIT to 0, so a reload is visible
    if (writes >= 2)
      ring_send(ring_frame(1, 0, 1));
    if (writes >= 1)
      ring_send(ring_frame(1, 1, 0));
    ring_flush();
  endtask

  // Reads and writes crowd a small window of registers at full rate while
  // AGE_LIMIT 7 lets the streams keep their banks, so tile rows and vector
  // sources often meet a write-back that is still buffered.
  task automatic hot_window(int first, int size, int cycles);
    ring_send(ring_frame(1, 1, 8'h07));
    ring_flush();
    traffic = mixed_traffic();
    traffic.issue_pct = 80;
    traffic.max_rows = 7;
    traffic.vwb_pct = 90;
    traffic.mdr_pct = 90;
    traffic.read_low = first;
    traffic.read_high = first + size - 1;
    traffic.write_low = first;
    traffic.write_high = first + size - 1;
    run_cycles(cycles);
    drain("hot window");
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
  endtask

  // A tile whose row 1 or 2 was written at the previous edge. Vector reads of
  // the same bank and an older write (the vwb_ write wins a tie) are queued
  // ahead of it, so the write is still buffered when the A stream reaches
  // the row before it.
  task automatic buffered_write_reads(int trials);
    ring_send(ring_frame(1, 1, 8'h07));
    ring_flush();
    for (int trial = 0; trial < trials; trial++) begin
      int     target;
      int     other;
      int     row;
      issue_t op;
      row = 1 + trial % 2;
      target = 40 + $urandom_range(150);
      other = target + 4 * (1 + $urandom_range(8));
      while (pending[target] != 0 || pending[other] != 0)
        step();
      if (trial % 4 != 3) begin
        push_issue(vop_op(3, target - 4, target - 8, target - 12));
        push_issue(vop_op(3, target - 16, target - 20, target - 24));
      end
      push_write(0, other, random_row(), $urandom_range(1));
      push_write(1, target, random_row(), $urandom_range(1));
      op = mop_op(target - row, target + 4 * (10 + $urandom_range(5)), row + 2, trial % 2);
      push_issue(op, 0, 1'b1);
      wait_issue_taken("read of a buffered write");
      run_cycles($urandom_range(3));
    end
    drain("buffered writes");
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
  endtask

  // With its valid held high, a write-back port takes its first write at the
  // second edge and then one every two cycles, while no stream wants the banks.
  task automatic write_cadence(int writes);
    longint vwb_last;
    longint mdr_last;
    longint offered;
    drain("write cadence");
    run_cycles(20);
    for (int i = 0; i < writes; i++) begin
      push_write(0, 640 + 5 * i, random_row());
      push_write(1, 704 + 5 * i + 1, random_row());
    end
    step();
    offered = cycle + 1;
    vwb_last = -1;
    mdr_last = -1;
    while (directed_writes_left > 0) begin
      step();
      if (vwb_fire_cycle == cycle) begin
        if (vwb_last < 0 ? cycle != offered + 1 : cycle != vwb_last + 2)
          fail($sformatf("vwb_ write taken %0d cycles after the previous one, expected 2 (first at the second edge)",
                         vwb_last < 0 ? cycle - offered + 1 : cycle - vwb_last));
        vwb_last = cycle;
      end
      if (mdr_fire_cycle == cycle) begin
        if (mdr_last < 0 ? cycle != offered + 1 : cycle != mdr_last + 2)
          fail($sformatf("mdr_ write taken %0d cycles after the previous one, expected 2 (first at the second edge)",
                         mdr_last < 0 ? cycle - offered + 1 : cycle - mdr_last));
        mdr_last = cycle;
      end
      if (cycle > offered + 4 * writes + 8)
        fail("write cadence: writes not taken");
    end
    push_issue(mop_op(640, 704, 15, 0));
    push_issue(mop_op(656, 720, 15, 1));
    drain("write cadence read-back");
  endtask

  // Cycles from the issue beat to the last row pair of a 16-row tile into an
  // idle block, with write-backs to unrelated registers offered while it runs
  // on the ports of a mask (1 for mdr_, 2 for vwb_).
  task automatic tile_span(int a_base, int b_base, int ports, output int span);
    drain("tile span");
    run_cycles(32);
    push_issue(mop_op(a_base, b_base, 15, 0));
    for (int i = 0; i < 10; i++) begin
      if (ports % 2 == 1)
        push_write(1, 768 + i, random_row());
      if (ports / 2 == 1)
        push_write(0, 832 + i, random_row());
    end
    drain("tile span");
    span = int'(last_beat_cycle - mop_issue_cycle);
  endtask

  // A second core reset at a range of delays after the first, so that it
  // meets the configuration reload at every stage. AGE_LIMIT 0 must be in
  // force after each pair.
  task automatic reload_sweep();
    int idle_latency;
    int loaded_latency;
    ring_write_config(1);
    for (int delay = 3; delay <= 63; delay += 6) begin
      core_reset_pulse(1);
      run_cycles(delay);
      core_reset_pulse(1 + delay % 3);
      run_cycles(100);
      age_probe(3, idle_latency, loaded_latency);
    end
  endtask

  // tests

  // The cadence sender at the peak load, warmed up for 200 cycles and then
  // measured over a window. Returns the window's start, the throughput figure
  // and the most matrix operations outstanding at once in the window.
  task automatic sustained_load(int outstanding_max, int window, output realtime start,
                                output real throughput, output int outstanding_peak);
    longint start_cycle;
    longint start_mop;
    longint start_vop;
    real    matrix_rate;
    real    vector_rate;

    traffic = quiet_traffic();
    traffic.cadence = 1'b1;
    traffic.min_nsrc = 3;
    traffic.max_nsrc = 3;
    traffic.min_rows = 15;
    traffic.mop_outstanding_max = outstanding_max;
    vop_credit = 4;
    vwb_credit = 0;
    mdr_credit = 0;
    run_cycles(200);

    start = $realtime;
    start_cycle = cycle;
    start_mop = mop_beats;
    start_vop = vop_beats;
    outstanding_peak = mop_outstanding;
    repeat (window) begin
      step();
      if (mop_outstanding > outstanding_peak)
        outstanding_peak = mop_outstanding;
    end
    matrix_rate = real'(mop_beats - start_mop) / real'(cycle - start_cycle);
    vector_rate = real'(vop_beats - start_vop) / real'(cycle - start_cycle);
    throughput = 100.0 * ((matrix_rate < 4.0 * vector_rate) ? matrix_rate : 4.0 * vector_rate);
    $display("sustained load: %0d row pairs and %0d vector operations in %0d cycles, at most %0d matrix operations outstanding",
             mop_beats - start_mop, vop_beats - start_vop, cycle - start_cycle, outstanding_peak);
  endtask

  task automatic test_workload();
    real     throughput;
    int      window;
    int      outstanding_peak;
    realtime sustained_start;
    realtime sustained_end;
    realtime idle_start;
    realtime idle_end;

    init_registers(0, REGISTERS);
    drain("register fill");

    // The sender keeps at most two matrix operations outstanding, one
    // streaming and one queued. iss_ready needs room in both issue queues, so
    // a full matrix queue would also hold back the vector operations.
    window = 2048;
    sustained_load(2, window, sustained_start, throughput, outstanding_peak);
    sustained_end = $realtime;

    drain("end of sustained load");
    run_cycles(64);
    idle_start = $realtime;
    run_cycles(1100);
    idle_end = $realtime;

    $display("FIGURE throughput_pct %0.1f", throughput);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE sustained_start_ns %0.3f", sustained_start);
    $display("FIGURE sustained_end_ns %0.3f", sustained_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // The same load from a sender that offers a tile on every beat it can,
  // with no limit on matrix operations outstanding. The matrix queue stays
  // full, and iss_ready then holds off the vector operations as well. The
  // queue's two entries, the tile that both sequencers hold and the tile
  // before it, whose last rows can still wait in staging (six rows a
  // stream), make at most four 16-row tiles outstanding.
  task automatic test_workload_unpaced();
    realtime start;
    real     throughput;
    int      outstanding_peak;
    init_registers(0, REGISTERS);
    drain("register fill");
    sustained_load(0, 2048, start, throughput, outstanding_peak);
    drain("end of unpaced load");
    $display("FIGURE unpaced_throughput_pct %0.1f", throughput);
    if (outstanding_peak > 4)
      fail($sformatf("%0d matrix operations outstanding, but the block holds at most four 16-row tiles",
                     outstanding_peak));
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;
    for (int t = 0; t < 10; t++) begin
      issue_t op;
      int     latency;
      op = mop_op($urandom_range(REGISTERS - 1), $urandom_range(REGISTERS - 1),
                  t < 3 ? 15 * (t % 2) : $urandom_range(15), t % 2);
      op.mop_ctl = $urandom;
      for (int i = 0; i <= op.rows; i++) begin
        push_write(0, (op.a_base + i) % REGISTERS, random_row());
        push_write(1, (op.b_base + i) % REGISTERS, random_row());
      end
      drain("latency setup");
      run_cycles(48);
      if (!iss_ready)
        fail("iss_ready low in an idle block with empty issue queues");
      push_issue(op);
      wait_issue_taken("latency tile");
      drain("latency tile");
      latency = int'(mop_first_valid - mop_issue_cycle);
      $display("tile A %0d B %0d rows %0d: first row pair %0d cycles after the issue beat",
               op.a_base, op.b_base, op.rows + 1, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE row_latency_cycles %0d", worst);
    if (worst > 7)
      fail($sformatf("row latency %0d cycles from an idle block, the limit is 7", worst));
  endtask

  task automatic test_backpressure();
    init_registers(0, REGISTERS);
    traffic = mixed_traffic();
    traffic.issue_pct = 70;
    traffic.withdraw_pct = 25;
    traffic.vwb_pct = 40;
    traffic.mdr_pct = 40;
    traffic.vop_ready_pct = 50;
    traffic.mop_ready_pct = 50;
    traffic.mop_outstanding_max = 0;
    run_cycles(1200);

    // long stalls on each delivery port fill every queue behind it
    traffic.mop_ready_pct = 0;
    traffic.vop_ready_pct = 100;
    run_cycles(60);
    traffic.mop_ready_pct = 100;
    traffic.vop_ready_pct = 0;
    run_cycles(60);
    traffic.mop_ready_pct = 0;
    run_cycles(40);
    traffic.mop_ready_pct = 20;
    traffic.vop_ready_pct = 20;
    run_cycles(300);
    traffic.mop_ready_pct = 90;
    traffic.vop_ready_pct = 90;
    traffic.withdraw_pct = 60;
    run_cycles(300);
    verify_register_file();
  endtask

  // Both write-back ports hit one register at acceptance offsets of -3 to 3
  // cycles while matrix tiles stream through every bank.
  task automatic test_hazard();
    int offsets_seen [int];
    int raw_next_edge;
    init_registers(0, REGISTERS);

    traffic = quiet_traffic();
    traffic.issue_pct = 100;
    traffic.mop_pct = 100;
    traffic.min_rows = 15;
    traffic.mop_outstanding_max = 2;
    traffic.read_low = 256;
    run_cycles(30);

    raw_next_edge = 0;
    for (int round = 0; round < 4; round++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        int     target;
        int     other;
        int     slot;
        issue_t op;
        target = 4 + 4 * $urandom_range(40) + round;
        other = target + 1 + $urandom_range(50);
        while (pending[target] != 0)
          step();
        push_write(0, target, random_row(), offset < 0 ? -offset : 0);
        push_write(1, target, random_row(), offset > 0 ? offset : 0);

        // read in the cycle after the later write, by vector or by tile
        slot = $urandom_range(2);
        op = vop_op(slot + 1 + $urandom_range(2 - slot), other, other + 1, other + 2);
        op.src[slot] = target;
        if (round % 2 == 1) begin
          op.mop_en = 1'b1;
          op.a_base = target - $urandom_range(3);
          op.b_base = other;
          op.rows = 3;
        end
        push_issue(op, 0, 1'b1);
        wait_writes_taken("hazard writes");
        offsets_seen[int'(mdr_fire_cycle - vwb_fire_cycle)]++;
        wait_issue_taken("hazard read");
        if (issue_fire_cycle - ((vwb_fire_cycle > mdr_fire_cycle) ? vwb_fire_cycle : mdr_fire_cycle) == 1)
          raw_next_edge++;
        while (pending[target] != 0)
          step();
      end
    end

    // one port twice in a row, then a read accepted at the next edge
    for (int round = 0; round < 8; round++) begin
      int target;
      target = 4 + $urandom_range(200);
      while (pending[target] != 0)
        step();
      push_write(round % 2, target, random_row());
      push_write(round % 2, target, random_row());
      push_issue(vop_op(1, target, 0, 0), 0, 1'b1);
      wait_issue_taken("read after back-to-back writes");
      while (pending[target] != 0)
        step();
    end

    // two operations reading one register, with and without a write between
    for (int round = 0; round < 6; round++) begin
      int target;
      target = 4 + $urandom_range(200);
      push_issue(vop_op(2, target, target, 0));
      push_issue(vop_op(1, target, 0, 0));
      wait_issue_taken("shared reads");
      while (pending[target] != 0)
        step();
      push_write(round % 2, target, random_row());
      push_issue(vop_op(3, target, target + 1, target), 0, 1'b1);
      wait_issue_taken("read after write");
    end

    buffered_write_reads(48);
    hot_window(0, 40, 500);
    hot_window(1000, 48, 300);

    foreach (offsets_seen[o])
      $display("mdr_ write accepted %0d cycles after vwb_ write: %0d times", o, offsets_seen[o]);
    $display("read issued at the edge after the write: %0d of 28", raw_next_edge);
    verify_register_file();
  endtask

  task automatic test_samebank();
    int first_tile;
    init_registers(0, 64);
    init_registers(REGISTERS - 16, 16);
    drain("same-bank setup");
    run_cycles(48);

    // A and B start in bank 0
    first_beat_cycle = -1;
    push_issue(mop_op(10'h000, 10'h010, 15, 0));
    drain("same-bank tile");
    first_tile = int'(last_beat_cycle - first_beat_cycle + 1);
    $display("same-bank tile A 0x000 B 0x010: 16 row pairs in %0d cycles", first_tile);
    $display("FIGURE samebank_cycles %0d", first_tile);

    // back to back, identical tiles, and a wrap into bank 0
    first_beat_cycle = -1;
    push_issue(mop_op(10'h000, 10'h010, 15, 1));
    push_issue(mop_op(10'h020, 10'h030, 15, 0));
    drain("same-bank pair");
    $display("same-bank pair: 32 row pairs in %0d cycles", last_beat_cycle - first_beat_cycle + 1);
    push_issue(mop_op(10'h004, 10'h004, 15, 1));
    push_issue(mop_op(10'h3F8, 10'h008, 15, 0));
    drain("same-bank variants");

    // vector sources in one bank, against a same-bank tile
    push_issue(mop_op(10'h000, 10'h010, 15, 0));
    push_issue(vop_op(3, 0, 4, 8));
    push_issue(vop_op(3, 12, 16, 20), 2);
    push_issue(vop_op(3, 1, 5, 9), 1);
    drain("same-bank vector sources");
  endtask

  // Core reset alone, after 0, 1 and 2 ring writes. The last write sets
  // AGE_LIMIT to 0, which must come back into force after the reset.
  task automatic test_core_reset();
    init_registers(0, REGISTERS);
    ring_random_pct = 40;
    ring_exec_writes = 1'b0;
    for (int writes = 0; writes <= 2; writes++) begin
      int idle_latency;
      int loaded_latency;
      if (writes > 0) begin
        ring_reset_pulse(2);
        run_cycles(30);
      end
      ring_write_config(writes);

      traffic = mixed_traffic();
      run_cycles(200 + $urandom_range(50));
      core_reset_pulse(writes + 1);
      traffic = mixed_traffic();
      run_cycles(250);

      age_probe(10, idle_latency, loaded_latency);
      $display("after core reset with %0d ring writes: vector latency %0d idle, %0d at most under matrix load",
               writes, idle_latency, loaded_latency);
      if (writes == 0 && loaded_latency <= idle_latency)
        fail("default AGE_LIMIT not in force after the core reset");
    end
    ring_random_pct = 0;
    reload_sweep();
    verify_register_file();
  endtask

  // Pairs of core resets, the second 1 to 50 cycles after the first one's
  // release. The reload capture after the first reset is not visible at the
  // ports. It follows the reset by about four ring cycles and three core
  // cycles, at most 38 cycles, so the sweep starts the second reset 1 to 12
  // cycles after it. A 40-cycle second reset outlasts the ring's view of the
  // acknowledge, so the core cannot capture the old request again after the
  // release. Each length is swept twice, the second time half a ring cycle
  // later. The ring holds CLK_ON 1 and AGE_LIMIT 0, and after each pair its
  // registers are read back and the age probe must find AGE_LIMIT 0 in the
  // core (its reset copy holds 3).
  task automatic test_reload();
    // 149 pairs of about 320 cycles each
    watchdog_cycles = 80000;
    init_registers(0, REGISTERS);
    drain("reload setup");
    ring_send(ring_frame(1, 0, 8'h01));
    ring_send(ring_frame(1, 1, 8'h00));
    ring_flush();
    run_cycles(int'(100.0 / period_ns) + 1);

    for (int pass = 0; pass < 4; pass++) begin
      int length;
      length = pass < 2 ? 1 : 40;
      for (int delay = pass == 0 ? 1 : 18; delay <= 50; delay++) begin
        int idle_latency;
        int loaded_latency;
        run_cycles(4 * (pass % 2));
        rst_drive = 1'b0;
        step();
        rst_drive = 1'b1;
        run_cycles(delay);
        rst_drive = 1'b0;
        run_cycles(length);
        rst_drive = 1'b1;

        // the reload reaches the core within ten ring cycles
        run_cycles(int'(100.0 / period_ns) + 1);
        ring_send(ring_frame(0, 0, $urandom));
        ring_send(ring_frame(0, 1, $urandom));
        ring_flush();
        age_probe(2, idle_latency, loaded_latency);
        $display("second core reset of %0d cycles, %0d cycles after the first: vector latency %0d idle, %0d under matrix load",
                 length, delay, idle_latency, loaded_latency);
      end
    end
    ring_send(ring_frame(1, 0, 8'h00));
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
  endtask

  // Ring reset alone, after 0, 1 and 2 ring writes, with core traffic running.
  task automatic test_ring_reset();
    init_registers(0, REGISTERS);
    ring_exec_writes = 1'b0;
    for (int writes = 0; writes <= 2; writes++) begin
      int idle_latency;
      int loaded_latency;
      ring_write_config(writes);
      if (writes > 0) begin
        age_probe(10, idle_latency, loaded_latency);
      end

      ring_random_pct = 60;
      traffic = mixed_traffic();
      run_cycles(100 + $urandom_range(40));
      ring_reset_pulse(1 + writes);
      run_cycles(200);
      ring_random_pct = 0;
      ring_send(ring_frame(0, 0, 8'h5A));
      ring_send(ring_frame(0, 1, 8'hA5));
      ring_send(ring_frame(0, 2, 0));
      ring_send(ring_frame(0, 3, 0));
      ring_flush();

      age_probe(10, idle_latency, loaded_latency);
      $display("after ring reset with %0d ring writes: vector latency %0d idle, %0d at most under matrix load",
               writes, idle_latency, loaded_latency);
      if (loaded_latency <= idle_latency)
        fail($sformatf("core does not follow the default AGE_LIMIT after the ring reset (%0d ring writes)", writes));
    end
    ring_random_pct = 0;
    ring_flush();
  endtask

  task automatic test_ring();
    int idle_latency;
    int loaded_latency;
    int delay_off;
    int delay_on;
    init_registers(0, REGISTERS);

    // every register at every hop count, executed and passed on
    for (int hop = 0; hop < 16; hop++) begin
      ring_send(ring_frame(1, hop % 4, $urandom, hop), $urandom_range(1));
      ring_send(ring_frame(0, (hop + 1) % 4, $urandom, hop));
      ring_send(ring_frame($urandom, $urandom, $urandom, $urandom, 1));
    end
    for (int addr = 0; addr < 4; addr++) begin
      ring_send(ring_frame(1, addr, 8'hFF));
      ring_send(ring_frame(0, addr, 8'h00));
      ring_send(ring_frame(1, addr, 8'h00));
      ring_send(ring_frame(0, addr, 8'hFF));
    end
    ring_flush();

    // CLK_ON keeps the datapath clock running in an idle block
    ring_send(ring_frame(1, 0, 8'h01));
    ring_flush();
    run_cycles(80);
    idle_write_delay(delay_on);
    ring_send(ring_frame(1, 0, 8'hFE));
    ring_flush();
    run_cycles(80);
    idle_write_delay(delay_off);
    $display("idle write-back taken %0d edges after valid with CLK_ON 1, %0d with CLK_ON 0", delay_on, delay_off);
    if (delay_off < 1)
      fail("write-back taken at the first edge by a sleeping block");

    // AGE_LIMIT: 0 gives vector requests priority at once, 7 lets the streams win
    ring_send(ring_frame(1, 1, 8'h00));
    ring_flush();
    age_probe(10, idle_latency, loaded_latency);
    $display("AGE_LIMIT 0: vector latency %0d idle, %0d at most under matrix load", idle_latency, loaded_latency);
    ring_send(ring_frame(1, 1, 8'h07));
    ring_flush();
    age_probe(10, idle_latency, loaded_latency);
    $display("AGE_LIMIT 7: vector latency %0d idle, %0d at most under matrix load", idle_latency, loaded_latency);
    if (loaded_latency <= idle_latency)
      fail("AGE_LIMIT 7 has no effect under matrix load");
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();

    // status under fast change, read back to back
    traffic = quiet_traffic();
    traffic.issue_pct = 100;
    traffic.vop_pct = 100;
    traffic.mop_pct = 100;
    traffic.max_nsrc = 1;
    traffic.read_high = 255;
    traffic.mop_outstanding_max = 2;
    traffic.vop_ready_pct = 90;
    for (int n = 0; n < 120; n++)
      ring_send(ring_frame(0, 2 + n % 2, $urandom, 0, 0));
    ring_flush();

    // random frames over the status registers, with traffic still running
    ring_random_pct = 70;
    ring_exec_writes = 1'b0;
    run_cycles(400);
    ring_random_pct = 0;
    ring_flush();
  endtask

  // Cycle counts that the specification states for an idle block.
  task automatic test_timing();
    int reference;
    int span;
    int idle_latency;
    int loaded_latency;
    init_registers(0, REGISTERS);
    write_cadence(12);

    // a stream loses its bank only to the other stream or to an aged request
    // A and B clash on the first row of a same-bank tile and take turns, so
    // the tile with drain writes runs twice to stall each stream once.
    tile_span(10'h000, 10'h010, 0, reference);
    for (int turn = 0; turn < 2; turn++) begin
      tile_span(10'h000, 10'h010, 1, span);
      $display("same-bank 16-row tile, issue to last row pair: %0d cycles alone, %0d with drain writes to other registers", reference, span);
      if (span != reference)
        fail($sformatf("drain writes to other registers slowed a tile from %0d to %0d cycles at AGE_LIMIT 3", reference, span));
    end
    tile_span(10'h100, 10'h201, 0, reference);
    tile_span(10'h100, 10'h201, 1, span);
    $display("16-row tile, issue to last row pair: %0d cycles alone, %0d with drain writes to other registers", reference, span);
    if (span != reference)
      fail($sformatf("drain writes to other registers slowed a tile from %0d to %0d cycles at AGE_LIMIT 3", reference, span));

    // Streams in two banks hold any bank for two cycles at most, so a
    // write-back waits less than AGE_LIMIT 3 and never ages.
    tile_span(10'h100, 10'h201, 2, span);
    $display("16-row tile, issue to last row pair: %0d cycles with vector write-backs to other registers", span);
    if (span != reference)
      fail($sformatf("vector write-backs to other registers slowed a tile from %0d to %0d cycles at AGE_LIMIT 3", reference, span));
    ring_send(ring_frame(1, 1, 8'h07));
    ring_flush();
    tile_span(10'h100, 10'h201, 3, span);
    $display("AGE_LIMIT 7: %0d cycles with writes on both ports", span);
    if (span != reference)
      fail($sformatf("write-backs slowed a tile from %0d to %0d cycles at AGE_LIMIT 7", reference, span));
    ring_send(ring_frame(1, 1, 8'h00));
    ring_flush();
    tile_span(10'h100, 10'h201, 3, span);
    $display("AGE_LIMIT 0: %0d cycles with writes on both ports", span);
    if (span <= reference)
      fail("write-backs at AGE_LIMIT 0 did not take banks from the streams");

    // a vector request ages after exactly AGE_LIMIT cycles
    for (int limit = 1; limit <= 2; limit++) begin
      ring_send(ring_frame(1, 1, limit));
      ring_flush();
      age_probe(16, idle_latency, loaded_latency);
      $display("AGE_LIMIT %0d: vector latency %0d idle, %0d at most under matrix load", limit, idle_latency, loaded_latency);
    end
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
  endtask

  // A 16-row tile alone, then the same tile on one beat with a vector
  // operation whose three sources lie in one bank. Both start from a sleeping
  // block, so the sources and the first rows request in the same cycle.
  task automatic tile_beside_vop(int a_base, int b_base, int bank, output int reference,
                                 output int span);
    issue_t op;
    tile_span(a_base, b_base, 0, reference);
    op = vop_op(3, 384 + 4 * $urandom_range(31) + bank, 384 + 4 * $urandom_range(31) + bank,
                384 + 4 * $urandom_range(31) + bank);
    op.vop_ctl = $urandom;
    op.mop_en = 1'b1;
    op.a_base = a_base;
    op.b_base = b_base;
    op.rows = 15;
    op.fmt = $urandom;
    op.mop_ctl = $urandom;
    drain("tile beside a vector operation");
    run_cycles(32);
    push_issue(op);
    drain("tile beside a vector operation");
    span = int'(last_beat_cycle - mop_issue_cycle);
  endtask

  // The B tile starts one bank after the A tile, so the streams hold every
  // bank for two cycles out of four. The third source waits 5 cycles in the
  // bank of the first A row (offset 0), 6 at offset 1 and 4 at offsets 2 and
  // 3. It is aged before its grant only when AGE_LIMIT is below that, and it
  // then takes its bank from a stream if its first aged cycle falls on a
  // stream's row. That happens at AGE_LIMIT 4 for offsets 0 and 1, and never
  // at 7. Each case runs twice in a row to reach both collector entries.
  task automatic test_aging();
    int limits [2] = '{7, 4};
    init_registers(0, 512);
    foreach (limits[l]) begin
      ring_send(ring_frame(1, 1, limits[l]));
      ring_flush();

      // a write reaches the core within ten ring cycles
      run_cycles(int'(100.0 / period_ns) + 1);

      for (int offset = 0; offset < 4; offset++) begin
        for (int trial = 0; trial < 2; trial++) begin
          int a_base;
          int reference;
          int span;
          bit slower;
          a_base = $urandom_range(240);
          tile_beside_vop(a_base, a_base + 1 + 4 * $urandom_range(8, 4), (a_base + offset) % 4,
                          reference, span);
          slower = limits[l] == 4 && offset < 2;
          $display("AGE_LIMIT %0d, sources %0d banks after the first A row: tile %0d cycles alone, %0d beside the operation",
                   limits[l], offset, reference, span);
          if (slower && span <= reference)
            fail($sformatf("an operand that waited AGE_LIMIT %0d cycles did not take its bank from a stream (offset %0d)",
                           limits[l], offset));
          if (!slower && span != reference)
            fail($sformatf("a vector operation slowed a tile from %0d to %0d cycles at AGE_LIMIT %0d, although no operand waited that long (offset %0d)",
                           reference, span, limits[l], offset));
        end
      end
    end
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
  endtask

  task automatic test_tiles();
    bit fmt;
    init_registers(0, REGISTERS);
    traffic = quiet_traffic();
    traffic.vop_ready_pct = 70;
    traffic.mop_ready_pct = 70;

    for (int f = 0; f < 2; f++) begin
      fmt = f;
      push_issue(mop_op(100, 200, 0, fmt));
      push_issue(mop_op(101, 301, 1, fmt));
      push_issue(mop_op(102, 402, 15, fmt));
      push_issue(mop_op(1020, 5, 15, fmt));
      push_issue(mop_op(17, 1020, 15, fmt));
      push_issue(mop_op(1023, 1023, 1, fmt));
      push_issue(mop_op(1008, 0, 15, fmt));
      push_issue(mop_op(1022, 1016, 7, fmt));
      push_issue(mop_op(512, 512, 15, fmt));
      push_issue(mop_op(0, 1023, 0, fmt));
    end
    for (int n = 0; n < 24; n++) begin
      issue_t op;
      op = mop_op($urandom_range(REGISTERS - 1), $urandom_range(REGISTERS - 1), $urandom_range(15), $urandom);
      op.mop_ctl = (n % 3 == 0) ? 8'hFF : (n % 3 == 1) ? 8'h00 : 8'($urandom);
      push_issue(op, $urandom_range(2));
    end
    drain("tiles");

    // vector operations with 0 to 3 sources, repeated sources and stray fields
    for (int n = 0; n < 32; n++) begin
      issue_t op;
      int     base;
      base = $urandom_range(REGISTERS - 1);
      op = vop_op(n % 4, base, (n % 5 == 0) ? base : $urandom_range(REGISTERS - 1),
                  (n % 7 == 0) ? base : $urandom_range(REGISTERS - 1));
      op.vop_ctl = (n % 2) ? 16'hFFFF : 16'($urandom);
      if (n % 6 == 0) begin
        op.mop_en = 1'b1;
        op.a_base = $urandom_range(REGISTERS - 1);
        op.b_base = 1020;
        op.rows = $urandom_range(15);
        op.fmt = n % 4 == 0;
        op.mop_ctl = $urandom;
      end
      push_issue(op, $urandom_range(1));
      if (n % 8 == 3)
        push_issue(idle_issue());
    end
    drain("vector operations");

    // random tiles and vector operations with random back-pressure
    traffic = mixed_traffic();
    traffic.vop_ready_pct = 60;
    traffic.mop_ready_pct = 60;
    run_cycles(600);
    verify_register_file();
  endtask

  // After a burst, an issue beat or a write-back is offered at every offset
  // from 4 cycles before to 12 after the last delivered row pair.
  task automatic test_sleep();
    init_registers(0, 128);
    drain("sleep setup");
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -4; offset <= 12; offset++) begin
        int     target;
        longint first;
        row_t   data;
        first_beat_cycle = -1;
        push_issue(mop_op($urandom_range(24), 32 + $urandom_range(24), 6, kind % 2));
        while (first_beat_cycle < 0)
          step();
        first = first_beat_cycle;

        // the burst's last row pair is due at first + 6
        while (cycle + 2 < first + 6 + offset)
          step();
        target = 64 + $urandom_range(61);
        data = random_row();
        if (kind == 0 || kind == 3) begin
          issue_t op;
          op = mop_op(target, 64 + $urandom_range(61), 1, 0);
          if (kind == 3) begin
            op = vop_op(2, $urandom_range(31), 32 + $urandom_range(31), 0);
            op.mop_en = 1'b1;
            op.a_base = $urandom_range(30);
            op.b_base = 32 + $urandom_range(30);
            op.rows = 1;
          end
          push_issue(op);
        end
        if (kind == 1 || kind == 3)
          push_write(0, target, data);
        if (kind == 2)
          push_write(1, target, data);
        step();
        wait_issue_taken("wake issue");
        wait_writes_taken("wake write-back");
        if (kind == 0 && offset > 0 && last_beat_cycle < issue_fire_cycle) begin
          while (mop_first_valid < 0 || mop_first_valid < mop_issue_cycle)
            step();
          if (mop_first_valid - mop_issue_cycle > 7)
            fail($sformatf("row latency %0d cycles for an issue beat %0d cycles after the last row pair",
                           mop_first_valid - mop_issue_cycle, offset));
        end
        drain("wake");
        run_cycles(16);
        if (kind != 0) begin
          push_issue(vop_op(1, target, 0, 0));
          drain("read after wake");
        end
      end
    end

    run_cycles(80);
    if (!iss_ready)
      fail("iss_ready low in a sleeping block with empty issue queues");
  endtask

  task automatic test_random();
    init_registers(0, REGISTERS);
    ring_random_pct = 30;
    ring_exec_writes = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      traffic = mixed_traffic();
      traffic.issue_pct = $urandom_range(100, 20);
      traffic.vop_pct = $urandom_range(100);
      traffic.mop_pct = $urandom_range(100);
      traffic.max_rows = $urandom_range(15);
      traffic.withdraw_pct = $urandom_range(3) * 10;
      traffic.vwb_pct = $urandom_range(60);
      traffic.mdr_pct = $urandom_range(60);
      traffic.vop_ready_pct = $urandom_range(100, 30);
      traffic.mop_ready_pct = $urandom_range(100, 30);
      traffic.mop_outstanding_max = $urandom_range(3);
      if (phase == 5) begin
        traffic.read_low = $urandom_range(REGISTERS - 64);
        traffic.read_high = traffic.read_low + 63;
        traffic.write_low = traffic.read_low;
        traffic.write_high = traffic.read_high;
      end
      run_cycles(350);
      if (phase == 2 || phase == 6)
        core_reset_pulse($urandom_range(3, 1));
      if (phase == 4)
        ring_reset_pulse($urandom_range(3, 1));
    end
    ring_random_pct = 0;
    verify_register_file();
  endtask

  // A write-back offered to a sleeping block is taken at the second edge. An
  // issue beat whose vector operation and tile both read the written register
  // is taken at that edge or 1 to 3 edges later, on vwb_, on mdr_, on both
  // ports at once (mdr_ data is final), and behind a write that holds the
  // port's entry.
  task automatic test_wbissue();
    init_registers(0, 256);
    drain("write-issue setup");
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset <= 3; offset++) begin
        for (int trial = 0; trial < 3; trial++) begin
          int     target;
          int     row;
          int     slot;
          bit     on_vwb;
          bit     on_mdr;
          longint first_edge;
          longint taken;
          issue_t op;
          on_vwb = kind != 1;
          on_mdr = kind == 1 || kind == 2;
          run_cycles(24);
          if (vwb_ready || mdr_ready)
            fail("write-back port ready in an idle block with the datapath asleep");

          target = 16 + $urandom_range(220);
          row = $urandom_range(3);
          slot = $urandom_range(2);
          op = vop_op(1 + slot + $urandom_range(2 - slot), $urandom_range(255), $urandom_range(255),
                      $urandom_range(255));
          op.src[slot] = target;
          op.mop_en = 1'b1;
          op.rows = row + $urandom_range(3);
          op.fmt = $urandom;
          op.mop_ctl = $urandom;
          if (trial % 2 == 0) begin
            op.a_base = target - row;
            op.b_base = 4 * $urandom_range(60) + 1;
          end else begin
            op.a_base = $urandom_range(240);
            op.b_base = target - row;
          end

          // kind 3 queues a write to an unread register ahead on vwb_
          if (kind == 3)
            push_write(0, 300 + $urandom_range(200), random_row());
          if (on_vwb)
            push_write(0, target, random_row());
          if (on_mdr)
            push_write(1, target, random_row());
          push_issue(op, offset, 1'b0, on_vwb, on_mdr);
          step();
          first_edge = cycle + 1;
          wait_issue_taken("issue beside a write");
          wait_writes_taken("write beside an issue");
          taken = on_vwb ? vwb_fire_cycle : mdr_fire_cycle;
          if (kind != 3 && taken != first_edge + 1)
            fail($sformatf("write-back to a sleeping block taken %0d edges after valid rose, expected the second edge",
                           taken - first_edge + 1));
          if (on_vwb && on_mdr && mdr_fire_cycle != vwb_fire_cycle)
            fail("writes offered together on both ports to a sleeping block were taken at different edges");
          if (issue_fire_cycle != taken + offset)
            fail($sformatf("issue beat taken %0d edges after the write, planned %0d with iss_ready high",
                           issue_fire_cycle - taken, offset));
          drain("read beside a write");
        end
      end
    end

    same_edge_latency();
    same_edge_overtake(96);
  endtask

  // A vector operation whose source slot holds a register written at its
  // own issue edge, the other sources in other banks. Returns the cycles
  // from the issue beat to vop_valid, or -1 when the beat was not taken at
  // the write's edge. Random traffic around it must carry no vector
  // operations, since the beat is found by its vector operation.
  task automatic same_edge_read(bit drain_port, int target, int nsrc, int slot, output int latency);
    issue_t op;
    int     bank;
    op = vop_op(nsrc, 0, 0, 0);
    bank = target % 4;
    for (int k = 0; k < 3; k++)
      op.src[k] = 4 * $urandom_range(15, 1) + (bank + 1 + k) % 4;
    op.src[slot] = target;
    while (!writable(target))
      step();
    push_write(drain_port, target, random_row());
    push_issue(op, 0, 1'b0, !drain_port, drain_port);
    wait_issue_taken("read at the edge of its write");
    while (vop_expected.size() > 0)
      step();
    latency = -1;
    if (vop_issue_cycle == (drain_port ? mdr_fire_cycle : vwb_fire_cycle))
      latency = int'(vop_first_valid - vop_issue_cycle);
  endtask

  // At AGE_LIMIT 0 a write-back and every vector source take their banks at
  // once, so tiles streaming through all banks must not delay an operation
  // that reads a register written at its issue edge.
  task automatic same_edge_latency();
    int     reference [2][3];
    int     latency;
    int     measured;
    longint rows;
    init_registers(512, 512);
    drain("same-edge latency");
    ring_send(ring_frame(1, 1, 8'h00));
    ring_flush();
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 3; slot++) begin
        same_edge_read(port, 64 + 4 * $urandom_range(40) + slot, slot + 1, slot, reference[port][slot]);
        if (reference[port][slot] < 0)
          fail("idle block did not take an issue beat at the edge of its write");
        drain("same-edge reference");
      end
    end

    traffic = quiet_traffic();
    traffic.issue_pct = 100;
    traffic.mop_pct = 100;
    traffic.min_rows = 15;
    traffic.mop_outstanding_max = 2;
    traffic.read_low = 512;
    traffic.read_high = 1000;
    run_cycles(40);
    measured = 0;
    rows = mop_beats;
    for (int n = 0; n < 48; n++) begin
      int port;
      int slot;
      port = n % 2;
      slot = (n / 2) % 3;
      same_edge_read(port, 64 + 4 * $urandom_range(40) + $urandom_range(3), slot + 1, slot, latency);
      if (latency >= 0) begin
        measured++;
        if (latency != reference[port][slot])
          fail($sformatf("read of a register written on %s at its issue edge took %0d cycles under matrix load at AGE_LIMIT 0, %0d in an idle block",
                         port ? "mdr_" : "vwb_", latency, reference[port][slot]));
      end
      run_cycles($urandom_range(5));
    end
    drain("same-edge latency");
    $display("reads at the edge of their write under matrix load: %0d of 48 at the idle latency, %0d row pairs",
             measured, mop_beats - rows);
    if (measured < 24)
      fail("too few issue beats taken at the edge of their write under matrix load");
    if (mop_beats - rows < 400)
      fail("too little matrix load beside the reads at the edge of their write");
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
  endtask

  // At AGE_LIMIT 7 the streams delay a write-back, and a read of its register
  // issued at the same edge must still wait for it. Single-source operations
  // are mixed in so that probes use every collector entry and slot.
  task automatic same_edge_overtake(int probes);
    int same_edge;
    drain("same-edge order");
    ring_send(ring_frame(1, 1, 8'h07));
    ring_flush();
    traffic = quiet_traffic();
    traffic.issue_pct = 100;
    traffic.mop_pct = 100;
    traffic.min_rows = 7;
    traffic.mop_outstanding_max = 2;
    traffic.read_low = 512;
    traffic.read_high = 1000;
    run_cycles(40);
    same_edge = 0;
    for (int n = 0; n < probes; n++) begin
      int latency;
      if ($urandom_range(1))
        push_issue(vop_op(1, 256 + $urandom_range(200), 0, 0));
      same_edge_read($urandom_range(1), $urandom_range(255), 3, $urandom_range(2), latency);
      if (latency >= 0)
        same_edge++;
    end
    drain("same-edge order");
    $display("reads at the edge of their write at AGE_LIMIT 7: %0d of %0d", same_edge, probes);
    ring_send(ring_frame(1, 1, 8'h03));
    ring_flush();
  endtask

  task automatic chain_pass(logic [15:0] frame, output logic [15:0] left);
    ring_send(frame);
    ring_flush();
    if (chain_frames.size() != 1)
      fail($sformatf("frame %h: %0d frames left the last node, expected one", frame, chain_frames.size()));
    left = chain_frames.pop_front();
  endtask

  task automatic chain_expect(logic [15:0] frame, logic [15:0] expected, string what);
    logic [15:0] left;
    chain_pass(frame, left);
    if (left !== expected)
      fail($sformatf("%s: frame %h left the chain as %h, expected %h", what, frame, left, expected));
  endtask

  // reads of all four registers of one node, against the values given
  task automatic chain_read_node(int hop, logic clk_on_value, logic [2:0] age_value, string what);
    for (int addr = 0; addr < 4; addr++) begin
      logic [15:0] left;
      logic [7:0]  value;
      value = addr == 0 ? {7'd0, clk_on_value} : addr == 1 ? {5'd0, age_value} : 8'h00;
      if (hop == 1 && addr >= 2) begin
        chain_pass(ring_frame(0, addr, $urandom, hop), left);
        if (left[15:8] !== {1'b1, 4'd0, 1'b0, 2'(addr)})
          fail($sformatf("%s: status read left the chain as %h", what, left));
      end else begin
        chain_expect(ring_frame(0, addr, $urandom, hop), {1'b1, 4'd0, 1'b0, 2'(addr), value}, what);
      end
    end
  endtask

  // The block sits between two further nodes, so a frame passes three nodes.
  // The node that meets the frame with done low and hop 0 executes it, and
  // the others only count its hop down or pass it on.
  task automatic test_ringchain();
    int          idle_latency;
    int          loaded_latency;
    logic [15:0] left;
    init_registers(0, REGISTERS);
    ring_random_pct = 0;
    ring_flush();
    ring_chained = 1'b1;
    ring_reset_pulse(2);
    run_cycles(40);
    chain_frames.delete();
    for (int hop = 0; hop < 3; hop++)
      chain_read_node(hop, 1'b0, 3'd3, $sformatf("hop %0d after ring reset", hop));

    // hop 0 reaches only the node before the block
    chain_expect(ring_frame(1, 0, 8'hFF, 0), ring_frame(1, 0, 8'h01, 0, 1), "CTRL write at hop 0");
    chain_expect(ring_frame(1, 1, 8'hF8, 0), ring_frame(1, 1, 8'h00, 0, 1), "AGE write at hop 0");
    chain_read_node(0, 1'b1, 3'd0, "node before the block after its writes");
    chain_read_node(1, 1'b0, 3'd3, "block after writes at hop 0");
    chain_read_node(2, 1'b0, 3'd3, "node after the block after writes at hop 0");

    // hop 2 reaches only the node after the block
    chain_expect(ring_frame(1, 0, 8'h01, 2), ring_frame(1, 0, 8'h01, 0, 1), "CTRL write at hop 2");
    chain_expect(ring_frame(1, 1, 8'h00, 2), ring_frame(1, 1, 8'h00, 0, 1), "AGE write at hop 2");
    chain_expect(ring_frame(1, 2, 8'h77, 2), ring_frame(1, 2, 8'h00, 0, 1), "MROWS write at hop 2");
    chain_read_node(0, 1'b1, 3'd0, "node before the block after writes at hop 2");
    chain_read_node(1, 1'b0, 3'd3, "block after writes at hop 2");
    chain_read_node(2, 1'b1, 3'd0, "node after the block after its writes");

    // the core keeps the reset AGE_LIMIT
    run_cycles(40);
    age_probe(8, idle_latency, loaded_latency);
    if (loaded_latency <= idle_latency)
      fail("AGE_LIMIT 0 written to other nodes took effect in the block");

    // hop 1 reaches only the block
    chain_expect(ring_frame(1, 1, 8'h00, 1), ring_frame(1, 1, 8'h00, 0, 1), "AGE write at hop 1");
    chain_expect(ring_frame(1, 0, 8'h01, 1), ring_frame(1, 0, 8'h01, 0, 1), "CTRL write at hop 1");
    chain_pass(ring_frame(1, 3, 8'h55, 1), left);
    if (left[15:8] !== {1'b1, 4'd0, 1'b1, 2'd3})
      fail($sformatf("VOPS write at hop 1 left the chain as %h", left));
    chain_read_node(0, 1'b1, 3'd0, "node before the block after writes at hop 1");
    chain_read_node(1, 1'b1, 3'd0, "block after its writes");
    chain_read_node(2, 1'b1, 3'd0, "node after the block after writes at hop 1");
    run_cycles(40);
    age_probe(8, idle_latency, loaded_latency);
    chain_expect(ring_frame(1, 0, 8'h00, 1), ring_frame(1, 0, 8'h00, 0, 1), "CTRL write at hop 1");
    chain_expect(ring_frame(1, 1, 8'h03, 1), ring_frame(1, 1, 8'h03, 0, 1), "AGE write at hop 1");

    // hop 3 and above pass every node, done low and hop three lower
    for (int hop = 3; hop < 16; hop++) begin
      logic [15:0] frame;
      frame = ring_frame($urandom, $urandom, $urandom, hop);
      chain_expect(frame, {1'b0, 4'(hop - 3), frame[10:0]}, $sformatf("frame at hop %0d", hop));
    end
    chain_read_node(0, 1'b1, 3'd0, "node before the block after frames beyond the chain");
    chain_read_node(1, 1'b0, 3'd3, "block after frames beyond the chain");
    chain_read_node(2, 1'b1, 3'd0, "node after the block after frames beyond the chain");

    // frames already done pass unchanged
    for (int n = 0; n < 8; n++) begin
      logic [15:0] frame;
      frame = ring_frame($urandom, $urandom, $urandom, $urandom, 1);
      chain_expect(frame, frame, "frame already done");
    end

    // back to back, each node judged against its model
    for (int n = 0; n < 48; n++)
      ring_send(ring_frame($urandom, $urandom, $urandom, $urandom_range(3), n % 5 == 0));
    ring_flush();
    if (chain_frames.size() != 48)
      fail($sformatf("%0d of 48 back-to-back frames left the chain", chain_frames.size()));
    chain_frames.delete();

    ring_reset_pulse(2);
    run_cycles(40);
    ring_chained = 1'b0;
    run_cycles(40);
  endtask

  // One-cycle core resets land at every delay from 0 to 100 cycles after an
  // earlier reset, which spans a status round trip and puts the second reset
  // at each phase of the status handshake. Traffic keeps the counters moving
  // and MROWS and VOPS are read back to back throughout.
  task automatic test_statusreset();
    init_registers(0, 256);
    drain("status setup");
    traffic = quiet_traffic();
    traffic.issue_pct = 100;
    traffic.vop_pct = 100;
    traffic.mop_pct = 50;
    traffic.max_nsrc = 2;
    traffic.max_rows = 3;
    traffic.read_high = 255;
    traffic.mop_outstanding_max = 2;
    traffic.vop_ready_pct = 90;
    traffic.mop_ready_pct = 90;
    ring_poll_status = 1'b1;
    for (int delay = 0; delay <= 100; delay++) begin
      run_cycles(100 + $urandom_range(20));
      rst_drive = 1'b0;
      step();
      rst_drive = 1'b1;
      run_cycles(1 + delay);
      rst_drive = 1'b0;
      step();
      rst_drive = 1'b1;
      run_cycles(100);
    end

    // at rest the snapshots must catch up with the counters
    drain("status traffic");
    run_cycles(200);
    ring_poll_status = 1'b0;
    ring_flush();
    for (int n = 0; n < 4; n++)
      ring_send(ring_frame(0, 2 + n % 2, $urandom));
    ring_flush();
  endtask

  // Every beat carries a tile, so the matrix queue fills and vector
  // operations on later beats wait behind it.
  task automatic test_fullqueue();
    longint held;
    init_registers(0, REGISTERS);
    drain("full queue setup");
    held = issue_held_cycles;
    traffic = quiet_traffic();
    traffic.issue_pct = 100;
    traffic.mop_pct = 100;
    traffic.vop_pct = 70;
    traffic.read_high = 511;
    traffic.write_low = 512;
    traffic.vwb_pct = 25;
    traffic.mdr_pct = 10;
    run_cycles(500);

    // stalls on the matrix core, then on both delivery ports
    traffic.mop_ready_pct = 0;
    run_cycles(60);
    traffic.mop_ready_pct = 100;
    run_cycles(100);
    traffic.mop_ready_pct = 50;
    traffic.vop_ready_pct = 50;
    traffic.withdraw_pct = 10;
    run_cycles(300);
    drain("full queue");

    // 16-row tiles on consecutive beats, each with a three-source operation
    for (int n = 0; n < 12; n++) begin
      issue_t op;
      int     base;
      base = 4 * $urandom_range(120);
      op = vop_op(3, base, base + 5, base + 10);
      op.mop_en = 1'b1;
      op.a_base = 16 * $urandom_range(31);
      op.b_base = 16 * $urandom_range(31) + 1;
      op.rows = 15;
      op.fmt = n % 2;
      push_issue(op);
    end
    drain("tiles on every beat");
    $display("issue beats held by a full queue for %0d cycles", issue_held_cycles - held);
    if (issue_held_cycles - held < 100)
      fail("tiles on every beat did not fill the matrix queue");
  endtask

  // main

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    rst_drive = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    watchdog_cycles = 40000;
    traffic = quiet_traffic();
    issue_offered = 1'b0;
    issue_paused = 1'b0;
    issue_directed = 1'b0;
    vwb_offered = 1'b0;
    vwb_paused = 1'b0;
    vwb_directed = 1'b0;
    mdr_offered = 1'b0;
    mdr_paused = 1'b0;
    mdr_directed = 1'b0;
    force_offers = 1'b0;
    force_ready = 1'b0;
    directed_issues_left = 0;
    directed_writes_left = 0;
    vop_credit = 0;
    vwb_credit = 0;
    mdr_credit = 0;
    issue_taken = 1'b0;
    vwb_taken = 1'b0;
    mdr_taken = 1'b0;
    cycle = 0;
    core_checking = 1'b0;
    power_up_edges = 0;
    rst_low_1 = 1'b0;
    rst_low_2 = 1'b0;
    mop_hold = 1'b0;
    vop_hold = 1'b0;
    mop_held = '0;
    vop_held = '0;
    negedge_sampled = 1'b0;
    negedge_outputs = '0;
    mop_valid_last = 1'b0;
    vop_valid_last = 1'b0;
    mop_outstanding = 0;
    mop_beats = 0;
    vop_beats = 0;
    last_progress = 0;
    mop_issue_cycle = -1;
    mop_first_valid = -1;
    vop_issue_cycle = -1;
    vop_first_valid = -1;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    vwb_fire_cycle = -1;
    vop_fire_cycle = -1;
    mdr_fire_cycle = -1;
    issue_fire_cycle = -1;
    issue_held_cycles = 0;
    test_start_cycle = 0;
    ring_random_pct = 0;
    ring_exec_writes = 1'b0;
    ring_reset_request = 0;
    ring_reset_length = 0;
    ring_reset_busy = 1'b0;
    ring_force_frame = 1'b0;
    ring_checking = 1'b0;
    ring_power_up_edges = 0;
    ring_low_1 = 1'b0;
    ring_expect_valid = 1'b0;
    ring_expect_data = '0;
    ring_expect_status = 1'b0;
    ring_exec_time = 0.0;
    ring_negedge_sampled = 1'b0;
    ring_negedge_out = '0;
    ring_frames_checked = 0;
    ring_status_checked = 0;
    ring_poll_status = 1'b0;
    ring_poll_addr = 2'd2;
    ring_chained = 1'b0;
    before_node = ring_node_reset();
    after_node = ring_node_reset();
    before_expect_valid = 1'b0;
    before_expect_data = '0;
    after_expect_valid = 1'b0;
    after_expect_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    init(0.0);
    drive();

    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #3.37;
        forever begin
          ring_clk = 1'b1;
          #5.0;
          ring_clk = 1'b0;
          #5.0;
        end
      end
    join_none

    // +test takes one name or several separated by commas, run in turn
    start_run();
    begin
      string rest;
      bit    first;
      rest = test_name;
      first = 1'b1;
      while (rest.len() > 0) begin
        string name;
        int    comma;
        comma = 0;
        while (comma < rest.len() && rest[comma] != ",")
          comma++;
        name = rest.substr(0, comma - 1);
        rest = comma < rest.len() ? rest.substr(comma + 1, rest.len() - 1) : "";
        if (!first)
          between_tests();
        first = 1'b0;
        test_start_cycle = cycle;
        watchdog_cycles = 40000;
        case (name)
          "workload":    test_workload();
          "workload_unpaced": test_workload_unpaced();
          "latency":     test_latency();
          "backpressure": test_backpressure();
          "hazard":      test_hazard();
          "samebank":    test_samebank();
          "core_reset":  test_core_reset();
          "reload":      test_reload();
          "ring_reset":  test_ring_reset();
          "ring":        test_ring();
          "tiles":       test_tiles();
          "timing":      test_timing();
          "aging":       test_aging();
          "sleep":       test_sleep();
          "random":      test_random();
          "wbissue":     test_wbissue();
          "ringchain":   test_ringchain();
          "statusreset": test_statusreset();
          "fullqueue":   test_fullqueue();
          default:       fail($sformatf("unknown test %s", name));
        endcase
      end
    end
    finish_run();
  end

endmodule
