package apricot_model_pkg;

  localparam int REGISTERS = 1024;

  // A write-back accepted this many cycles before a core reset may still be
  // in its input register or waiting for its bank, so its target becomes unknown.
  localparam int DROP_WINDOW = 64;

  // snapshot age for MROWS and VOPS, about two round trips of the status crossing
  localparam realtime STATUS_WINDOW_NS = 120.0;

  // Time from the first clk edge that samples rst_n low until this long after
  // the last one is a core reset, and does not count towards a snapshot's age.
  localparam realtime CORE_RESET_TAIL_NS = 80.0;
  localparam realtime STATUS_ZERO_NS = 200.0;

  typedef logic [255:0] row_t;

  typedef struct {
    logic [1:0]  nsrc;
    int          source [3];
    row_t        data [3];
    bit          known [3];
    logic [15:0] ctl;
  } vop_beat_t;

  typedef struct {
    int         a_index;
    int         b_index;
    row_t       a;
    row_t       b;
    bit         a_known;
    bit         b_known;
    bit         first;
    bit         last;
    bit         fmt;
    logic [7:0] ctl;
  } mop_beat_t;

  typedef struct {
    longint cycle;
    int     index;
  } write_note_t;

  typedef struct {
    realtime     start;
    int          epoch;
    int unsigned count [2];
  } status_note_t;

  typedef struct {
    realtime start;
    realtime finish;
  } reset_span_t;

  // register file and the sequencer's scoreboard
  row_t        contents [REGISTERS];
  bit          known [REGISTERS];
  int          pending [REGISTERS];
  write_note_t recent_writes [$];

  // expected deliveries in issue order
  vop_beat_t   vop_expected [$];
  mop_beat_t   mop_expected [$];

  // delivery counters and their history for the ring snapshots
  int unsigned  mop_rows_delivered;
  int unsigned  vops_delivered;
  int           status_epoch;
  status_note_t status_history [$];
  reset_span_t  reset_spans [$];
  bit           status_seen [2];
  int           status_seen_epoch [2];
  int unsigned  status_seen_count [2];
  realtime      ring_release_time;

  // ring registers
  logic       clk_on;
  logic [2:0] age_limit;

  // writable registers of a ring node whose core side reports no status
  typedef struct {
    logic       clk_on;
    logic [2:0] age_limit;
  } ring_node_t;

  function automatic void ring_reset();
    clk_on = 1'b0;
    age_limit = 3'd3;
  endfunction

  function automatic ring_node_t ring_node_reset();
    ring_node_t node;
    node.clk_on = 1'b0;
    node.age_limit = 3'd3;
    return node;
  endfunction

  // Walks back from a read, skipping core reset spans, until the snapshot age
  // has passed. The result never decreases as the read time grows.
  function automatic realtime status_cutoff(realtime read_time);
    realtime point;
    realtime left;
    point = read_time;
    left = STATUS_WINDOW_NS;
    for (int i = reset_spans.size() - 1; i >= 0; i--) begin
      realtime finish;
      if (reset_spans[i].start >= point)
        continue;
      finish = reset_spans[i].finish < point ? reset_spans[i].finish : point;
      if (point - finish >= left)
        return point - left;
      left -= point - finish;
      point = reset_spans[i].start;
    end
    return point - left;
  endfunction

  // History is kept back to the cutoff of a read one window ago, which leaves
  // room for reads that are judged a ring cycle after they execute.
  function automatic void prune_status(realtime now);
    realtime oldest;
    oldest = status_cutoff(now - STATUS_WINDOW_NS);
    while (status_history.size() > 2 && status_history[1].start < oldest)
      void'(status_history.pop_front());
    while (reset_spans.size() > 1 && reset_spans[0].finish < oldest)
      void'(reset_spans.pop_front());
  endfunction

  function automatic void note_status(realtime now);
    status_note_t note;
    note.start = now;
    note.epoch = status_epoch;
    note.count[0] = mop_rows_delivered;
    note.count[1] = vops_delivered;
    status_history.push_back(note);
    prune_status(now);
  endfunction

  // Called at every clk edge that samples rst_n low, from power-up on.
  // Spans that overlap are merged.
  function automatic void note_reset_edge(realtime now);
    reset_span_t span;
    if (reset_spans.size() > 0 && now <= reset_spans[$].finish) begin
      reset_spans[$].finish = now + CORE_RESET_TAIL_NS;
      return;
    end
    span.start = now;
    span.finish = now + CORE_RESET_TAIL_NS;
    reset_spans.push_back(span);
  endfunction

  function automatic void init(realtime now);
    for (int r = 0; r < REGISTERS; r++) begin
      contents[r] = '0;
      known[r] = 1'b0;
      pending[r] = 0;
    end
    recent_writes.delete();
    vop_expected.delete();
    mop_expected.delete();
    mop_rows_delivered = 0;
    vops_delivered = 0;
    status_epoch = 0;
    status_history.delete();
    reset_spans.delete();
    for (int k = 0; k < 2; k++) begin
      status_seen[k] = 1'b0;
      status_seen_epoch[k] = 0;
      status_seen_count[k] = 0;
    end
    ring_release_time = now;
    ring_reset();
    note_status(now);
  endfunction

  // write-back

  // Returns an empty string, or why the write breaks the scoreboard rule
  // (the bench's own fault, since the delivered data is then undefined).
  function automatic string write(int index, row_t data, longint cycle);
    string problem;
    problem = "";
    if (pending[index] != 0)
      problem = $sformatf("write to register %0d, which an accepted operation still has to read", index);
    contents[index] = data;
    known[index] = 1'b1;
    recent_writes.push_back('{cycle, index});
    while (recent_writes.size() > 0 && recent_writes[0].cycle < cycle - DROP_WINDOW)
      void'(recent_writes.pop_front());
    return problem;
  endfunction

  // issue

  function automatic void issue_vop(logic [1:0] nsrc, logic [9:0] src0, logic [9:0] src1,
                                    logic [9:0] src2, logic [15:0] ctl);
    vop_beat_t beat;
    beat.nsrc = nsrc;
    beat.ctl = ctl;
    beat.source[0] = src0;
    beat.source[1] = src1;
    beat.source[2] = src2;
    for (int k = 0; k < 3; k++) begin
      if (k < nsrc) begin
        beat.data[k] = contents[beat.source[k]];
        beat.known[k] = known[beat.source[k]];
        pending[beat.source[k]]++;
      end else begin
        beat.data[k] = '0;
        beat.known[k] = 1'b1;
      end
    end
    vop_expected.push_back(beat);
  endfunction

  function automatic void issue_mop(logic [9:0] a_base, logic [9:0] b_base, logic [3:0] rows,
                                    logic fmt, logic [7:0] ctl);
    for (int i = 0; i <= rows; i++) begin
      mop_beat_t beat;
      beat.a_index = (a_base + i) % REGISTERS;
      beat.b_index = (b_base + i) % REGISTERS;
      beat.a = contents[beat.a_index];
      beat.b = contents[beat.b_index];
      beat.a_known = known[beat.a_index];
      beat.b_known = known[beat.b_index];
      beat.first = (i == 0);
      beat.last = (i == rows);
      beat.fmt = fmt;
      beat.ctl = ctl;
      pending[beat.a_index]++;
      pending[beat.b_index]++;
      mop_expected.push_back(beat);
    end
  endfunction

  // delivery

  function automatic string take_vop(row_t src0, row_t src1, row_t src2, logic [15:0] ctl);
    vop_beat_t beat;
    row_t seen [3];
    if (vop_expected.size() == 0)
      return "vop_ beat with no vector operation outstanding";
    beat = vop_expected.pop_front();
    seen[0] = src0;
    seen[1] = src1;
    seen[2] = src2;
    vops_delivered++;
    for (int k = 0; k < beat.nsrc; k++)
      pending[beat.source[k]]--;
    if (ctl !== beat.ctl)
      return $sformatf("vop_ctl %h, expected %h", ctl, beat.ctl);
    for (int k = 0; k < 3; k++) begin
      if (beat.known[k] && seen[k] !== beat.data[k]) begin
        if (k >= beat.nsrc)
          return $sformatf("vop_src%0d is %h, expected zero beyond nsrc %0d", k, seen[k], beat.nsrc);
        return $sformatf("vop_src%0d (register %0d, ctl %h) is %h, expected %h",
                         k, beat.source[k], ctl, seen[k], beat.data[k]);
      end
    end
    return "";
  endfunction

  function automatic string take_mop(row_t a, row_t b, logic first, logic last, logic fmt,
                                     logic [7:0] ctl);
    mop_beat_t beat;
    if (mop_expected.size() == 0)
      return "mop_ beat with no matrix row outstanding";
    beat = mop_expected.pop_front();
    mop_rows_delivered++;
    pending[beat.a_index]--;
    pending[beat.b_index]--;
    if (first !== beat.first || last !== beat.last || fmt !== beat.fmt || ctl !== beat.ctl)
      return $sformatf("mop_ first %b last %b fmt %b ctl %h, expected %b %b %b %h (A register %0d)",
                       first, last, fmt, ctl, beat.first, beat.last, beat.fmt, beat.ctl, beat.a_index);
    if (beat.a_known && a !== beat.a)
      return $sformatf("mop_a (register %0d) is %h, expected %h", beat.a_index, a, beat.a);
    if (beat.b_known && b !== beat.b)
      return $sformatf("mop_b (register %0d) is %h, expected %h", beat.b_index, b, beat.b);
    return "";
  endfunction

  // core reset

  // Work in flight is dropped, so write-backs that may not have reached their
  // bank leave their registers holding either the old or the new contents.
  function automatic void core_reset(longint cycle, realtime now);
    foreach (recent_writes[i])
      if (recent_writes[i].cycle >= cycle - DROP_WINDOW)
        known[recent_writes[i].index] = 1'b0;
    recent_writes.delete();
    vop_expected.delete();
    mop_expected.delete();
    for (int r = 0; r < REGISTERS; r++)
      pending[r] = 0;
    mop_rows_delivered = 0;
    vops_delivered = 0;
    status_epoch++;
    note_status(now);
  endfunction

  // ring node

  function automatic logic [7:0] node_register(ring_node_t node, logic [1:0] addr, logic [7:0] mrows,
                                               logic [7:0] vops);
    case (addr)
      2'd0: return {7'd0, node.clk_on};
      2'd1: return {5'd0, node.age_limit};
      2'd2: return mrows;
      default: return vops;
    endcase
  endfunction

  // Passes one frame through a node. An executed access sets executed, and
  // the data field then carries the register after the access.
  function automatic logic [15:0] node_forward(ref ring_node_t node, input logic [15:0] frame,
                                               input logic [7:0] mrows, input logic [7:0] vops,
                                               output bit executed);
    logic       done;
    logic [3:0] hop;
    logic       write;
    logic [1:0] addr;
    logic [7:0] data;
    done = frame[15];
    hop = frame[14:11];
    write = frame[10];
    addr = frame[9:8];
    data = frame[7:0];
    executed = 1'b0;
    if (done)
      return frame;
    if (hop != 4'd0)
      return {1'b0, hop - 4'd1, write, addr, data};
    if (write && addr == 2'd0)
      node.clk_on = data[0];
    if (write && addr == 2'd1)
      node.age_limit = data[2:0];
    executed = 1'b1;
    return {1'b1, hop, write, addr, node_register(node, addr, mrows, vops)};
  endfunction

  // The block's own node. An executed access to MROWS or VOPS sets
  // status_read, and its data field must then be judged by check_status.
  function automatic logic [15:0] ring_forward(logic [15:0] frame, output bit status_read);
    ring_node_t  node;
    logic [15:0] result;
    bit          executed;
    node.clk_on = clk_on;
    node.age_limit = age_limit;
    result = node_forward(node, frame, 8'h00, 8'h00, executed);
    clk_on = node.clk_on;
    age_limit = node.age_limit;
    status_read = executed && frame[9];
    return result;
  endfunction

  function automatic void ring_released(realtime now);
    ring_release_time = now;
  endfunction

  // A snapshot must equal a value that the counter held no earlier than the
  // cutoff of the read, and must not move backwards within one core reset epoch.
  // A value that the counter held more than once is matched to its earliest
  // place after the previous read, which leaves later reads the most room.
  function automatic string check_status(logic [1:0] addr, logic [7:0] value, realtime now);
    int  k;
    bit  found;
    int  best_epoch;
    int unsigned best_count;
    realtime cutoff;
    k = addr - 2;
    cutoff = status_cutoff(now);
    found = 1'b0;
    best_epoch = 0;
    best_count = 0;
    for (int i = 0; i < status_history.size(); i++) begin
      realtime finish;
      bit      later;
      finish = (i + 1 < status_history.size()) ? status_history[i + 1].start : now;
      if (finish < cutoff || status_history[i].start > now)
        continue;
      if (status_history[i].count[k][7:0] != value)
        continue;
      later = !status_seen[k] || status_history[i].epoch > status_seen_epoch[k] ||
              (status_history[i].epoch == status_seen_epoch[k] &&
               status_history[i].count[k] >= status_seen_count[k]);
      if (later && !found) begin
        found = 1'b1;
        best_epoch = status_history[i].epoch;
        best_count = status_history[i].count[k];
      end
    end
    if (found) begin
      status_seen[k] = 1'b1;
      status_seen_epoch[k] = best_epoch;
      status_seen_count[k] = best_count;
      return "";
    end
    if (value == 8'h00 && now - ring_release_time < STATUS_ZERO_NS)
      return "";
    return $sformatf("%s read %0d, which the counter did not hold since %0.2f ns or is older than the previous read (%0d)",
                     addr == 2'd2 ? "MROWS" : "VOPS", value, cutoff, status_seen_count[k] % 256);
  endfunction

endpackage
