// Header queue and order arbiter unit test

`timescale 1ps/1fs

module queue_tb;

  localparam realtime HALF = 470.585;
  localparam int P = 0;
  localparam int NP = 1;
  localparam int CPL = 2;
  localparam int LATENCY_BUDGET = 5;
  localparam int HIST = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(HALF) clk = ~clk;

  // block under test
  logic [3:0]   res_valid = '0;
  logic [511:0] res_hdr = '0;
  logic [7:0]   res_class = '0;
  logic [3:0]   res_drop = '0;
  logic         fab_ready_p = 1'b1;
  logic         fab_ready_np = 1'b1;
  logic         fab_ready_cpl = 1'b1;
  logic         issue_room = 1'b1;
  logic [11:0]  push;
  logic [8:0]   push_count;
  logic [511:0] push_hdr;
  logic [15:0]  push_hash;
  logic [2:0]   pop;
  logic [2:0]   head_valid;
  logic [383:0] head_hdr;
  logic [47:0]  head_hash;
  logic [2:0]   head_ido;
  logic [2:0]   head_ro;
  logic [26:0]  head_ptr;
  logic [26:0]  tail_ptr;
  logic         issue_valid;
  logic [1:0]   issue_class;
  logic [127:0] issue_hdr;
  logic [8:0]   issue_quads;
  logic         free_hdr_valid;
  logic [1:0]   free_hdr_class;
  logic         hdr_empty;

  rxtl_hdr_queue u_hdrq_p (
    .clk        (clk),
    .rst        (rst),
    .push       (push[3:0]),
    .push_count (push_count[2:0]),
    .push_hdr   (push_hdr),
    .push_hash  (push_hash),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_hdr   (head_hdr[127:0]),
    .head_hash  (head_hash[15:0]),
    .head_ido   (head_ido[0]),
    .head_ro    (head_ro[0]),
    .head_ptr   (head_ptr[8:0]),
    .tail_ptr   (tail_ptr[8:0])
  );

  rxtl_hdr_queue u_hdrq_np (
    .clk        (clk),
    .rst        (rst),
    .push       (push[7:4]),
    .push_count (push_count[5:3]),
    .push_hdr   (push_hdr),
    .push_hash  (push_hash),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_hdr   (head_hdr[255:128]),
    .head_hash  (head_hash[31:16]),
    .head_ido   (head_ido[1]),
    .head_ro    (head_ro[1]),
    .head_ptr   (head_ptr[17:9]),
    .tail_ptr   (tail_ptr[17:9])
  );

  rxtl_hdr_queue u_hdrq_cpl (
    .clk        (clk),
    .rst        (rst),
    .push       (push[11:8]),
    .push_count (push_count[8:6]),
    .push_hdr   (push_hdr),
    .push_hash  (push_hash),
    .pop        (pop[2]),
    .head_valid (head_valid[2]),
    .head_hdr   (head_hdr[383:256]),
    .head_hash  (head_hash[47:32]),
    .head_ido   (head_ido[2]),
    .head_ro    (head_ro[2]),
    .head_ptr   (head_ptr[26:18]),
    .tail_ptr   (tail_ptr[26:18])
  );

  rxtl_order_arb u_order (
    .clk            (clk),
    .rst            (rst),
    .res_valid      (res_valid),
    .res_hdr        (res_hdr),
    .res_class      (res_class),
    .res_drop       (res_drop),
    .fab_ready_p    (fab_ready_p),
    .fab_ready_np   (fab_ready_np),
    .fab_ready_cpl  (fab_ready_cpl),
    .issue_room     (issue_room),
    .push           (push),
    .push_count     (push_count),
    .push_hdr       (push_hdr),
    .push_hash      (push_hash),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_hdr       (head_hdr),
    .head_hash      (head_hash),
    .head_ido       (head_ido),
    .head_ro        (head_ro),
    .head_ptr       (head_ptr),
    .tail_ptr       (tail_ptr),
    .issue_valid    (issue_valid),
    .issue_class    (issue_class),
    .issue_hdr      (issue_hdr),
    .issue_quads    (issue_quads),
    .free_hdr_valid (free_hdr_valid),
    .free_hdr_class (free_hdr_class),
    .hdr_empty      (hdr_empty)
  );

  // records of the TLPs sent
  typedef struct {
    int           cls;
    logic [127:0] hdr;
    int           arrived;
    int           left;
    bit           dropped;
  } tlp_t;

  // run tables of NP and Cpl
  // Limit is the sequence number of the TLP that set the barrier of a run.
  typedef struct {
    int limit;
    int count;
  } run_t;

  localparam int RUNS = 16;

  tlp_t tlps [$];
  run_t runs_np [$];
  run_t runs_cpl [$];
  bit   p_since_np = 1'b0;
  bit   p_since_cpl = 1'b0;
  int   modeled = 0;
  int   merges = 0;
  int   pending_p [$];
  int   pending_np [$];
  int   pending_cpl [$];
  int   errors = 0;
  int   edge_count = 0;
  bit   ready_seen [3][HIST];
  bit   room_seen [HIST];
  int   idle = 0;
  int   idle_worst = 0;
  bit   idle_relaxed = 1'b0;
  int   issued_total = 0;
  int   accepted_at [HIST];
  int   accepted_seen = 0;

  function automatic void fail(input string what);
    $display("FAIL %0d: %s", edge_count, what);
    errors++;
  endfunction

  // Queues per class are kept apart, because a dynamic index into an array
  // of queues is not reliable in the simulator.
  function automatic int queued_count(input int cls);
    case (cls)
      P: return pending_p.size();
      NP: return pending_np.size();
      default: return pending_cpl.size();
    endcase
  endfunction

  function automatic int oldest(input int cls);
    if (queued_count(cls) == 0) begin
      return -1;
    end
    case (cls)
      P: return pending_p[0];
      NP: return pending_np[0];
      default: return pending_cpl[0];
    endcase
  endfunction

  function automatic void enqueue(input int cls, input int seq);
    case (cls)
      P: pending_p.push_back(seq);
      NP: pending_np.push_back(seq);
      default: pending_cpl.push_back(seq);
    endcase
  endfunction

  function automatic void dequeue(input int cls, input int seq);
    case (cls)
      P: begin
        foreach (pending_p[i]) begin
          if (pending_p[i] == seq) begin
            pending_p.delete(i);
            break;
          end
        end
      end
      NP: begin
        foreach (pending_np[i]) begin
          if (pending_np[i] == seq) begin
            pending_np.delete(i);
            break;
          end
        end
      end
      default: begin
        foreach (pending_cpl[i]) begin
          if (pending_cpl[i] == seq) begin
            pending_cpl.delete(i);
            break;
          end
        end
      end
    endcase
  endfunction

  function automatic logic [3:0] hash_of(input logic [15:0] id);
    return id[15:12] ^ id[11:8] ^ id[7:4] ^ id[3:0];
  endfunction

  // Fmt and Type of the NP kinds: MRd, IORd, IOWr, CfgRd0, CfgRd1, CfgWr0, CfgWr1
  localparam int NP_KINDS = 7;
  localparam logic [7:0] NP_CODE [NP_KINDS] = '{8'b001_00000, 8'b000_00010, 8'b010_00010, 8'b000_00100, 8'b000_00101, 8'b010_00100, 8'b010_00101};
  localparam string NP_NAME [NP_KINDS] = '{"MRd", "IORd", "IOWr", "CfgRd0", "CfgRd1", "CfgWr0", "CfgWr1"};

  function automatic logic [127:0] make_hdr(input int cls, input int seq, input logic [15:0] id, input bit ido, input bit ro, input logic [9:0] len, input int np_kind);
    logic [31:0] dw0;
    dw0 = 32'd0;
    case (cls)
      P: dw0[31:24] = 8'b011_00000;
      NP: dw0[31:24] = NP_CODE[np_kind];
      default: dw0[31:24] = 8'b010_01010;
    endcase
    dw0[18] = ido;
    dw0[13] = ro;
    dw0[9:0] = len;
    return {dw0, id, 16'(seq), 32'(seq), ~32'(seq)};
  endfunction

  function automatic logic [8:0] quads_of(input logic [127:0] hdr);
    int len;
    len = (hdr[105:96] == 10'd0) ? 1024 : int'(hdr[105:96]);
    return hdr[126] ? 9'((len + 3) / 4) : 9'd0;
  endfunction

  // sample the inputs that the block registers
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    ready_seen[P][edge_count % HIST] = fab_ready_p;
    ready_seen[NP][edge_count % HIST] = fab_ready_np;
    ready_seen[CPL][edge_count % HIST] = fab_ready_cpl;
    room_seen[edge_count % HIST] = issue_room;
  end

  // add one run entry, merging into the last run when the table is full
  function automatic void run_join(ref run_t runs [$], ref bit since, input int seq);
    run_t r;
    if (runs.size() > 0 && !since) begin
      runs[runs.size() - 1].count++;
    end else if (runs.size() == RUNS) begin
      runs[RUNS - 1].count++;
      runs[RUNS - 1].limit = seq;
      merges++;
    end else begin
      r.limit = seq;
      r.count = 1;
      runs.push_back(r);
    end
    since = 1'b0;
  endfunction

  function automatic void run_leave(ref run_t runs [$]);
    if (runs.size() == 0) begin
      fail("run table empty at an issue");
    end else begin
      runs[0].count--;
      if (runs[0].count == 0) begin
        runs.delete(0);
      end
    end
  endfunction

  // The block registers the results once, so results sampled at edge m - 1
  // reach the runs at edge m. They are entered before the issue of edge m,
  // because the block counts its runs at the start of the cycle.
  function automatic void model_arrivals(input int m);
    while (modeled < tlps.size() && tlps[modeled].arrived <= m - 2) begin
      if (!tlps[modeled].dropped) begin
        case (tlps[modeled].cls)
          P: begin
            p_since_np = 1'b1;
            p_since_cpl = 1'b1;
          end
          NP: run_join(runs_np, p_since_np, modeled);
          default: run_join(runs_cpl, p_since_cpl, modeled);
        endcase
      end
      modeled++;
    end
  endfunction

  // first TLP whose older P entries bound the head of a class under rule 5
  function automatic int run_limit(input int cls, input int seq);
    case (cls)
      NP: return (runs_np.size() > 0) ? runs_np[0].limit : seq;
      CPL: return (runs_cpl.size() > 0) ? runs_cpl[0].limit : seq;
      default: return seq;
    endcase
  endfunction

  // IDO as the ordering rules take it
  // Attr[2] is reserved on I/O and configuration requests, which are
  // therefore ordered as without IDO.
  function automatic bit ido_applies(input logic [127:0] hdr);
    return hdr[114] && !(hdr[124:120] inside {5'b00010, 5'b00100, 5'b00101});
  endfunction

  // find the first older P that rules 2 and 3 keep ahead of the TLP
  // Every P TLP older than limit counts as older than the TLP, so a merged
  // group is held by the P entries ahead of the TLP that joined it last.
  function automatic int blocking_p(input int seq, input int limit);
    tlp_t t;
    t = tlps[seq];
    if (t.cls == P || (t.cls == CPL && t.hdr[109])) begin
      return -1;
    end
    foreach (pending_p[i]) begin
      if (pending_p[i] < limit && !(ido_applies(t.hdr) && hash_of(tlps[pending_p[i]].hdr[95:80]) != hash_of(t.hdr[95:80]))) begin
        return pending_p[i];
      end
    end
    return -1;
  endfunction

  // test the ordering part of rule 5 eligibility
  // The IDO case counts every queued P of the same hash, younger ones
  // included, so it serves the idle check only and never judges an issue.
  function automatic bit eligible(input int seq, input int limit);
    tlp_t t;
    bit   older;
    bit   same;
    t = tlps[seq];
    older = 1'b0;
    same = 1'b0;
    foreach (pending_p[i]) begin
      if (pending_p[i] < limit) begin
        older = 1'b1;
      end
      if (hash_of(tlps[pending_p[i]].hdr[95:80]) == hash_of(t.hdr[95:80])) begin
        same = 1'b1;
      end
    end
    if (t.cls == P || !older) begin
      return 1'b1;
    end
    if (t.cls == CPL && t.hdr[109]) begin
      return 1'b1;
    end
    return ido_applies(t.hdr) && !same;
  endfunction

  // A head may leave at edge m when it has had time to pass the queue, its
  // ready was high at edge m - 1, room was given and it is eligible.
  function automatic bit may_leave(input int m);
    for (int c = 0; c < 3; c++) begin
      if (oldest(c) >= 0) begin
        if (tlps[oldest(c)].arrived <= m - 3 && ready_seen[c][(m - 1) % HIST] && room_seen[m % HIST] && eligible(oldest(c), run_limit(c, oldest(c)))) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // check every issue
  always @(negedge clk) begin
    int m;
    int seq;
    int cls;
    int held;
    int blocker;
    m = edge_count;
    if (rst) begin
      idle = 0;
    end else begin
      if (issue_valid) begin
        idle = 0;
      end else if (may_leave(m)) begin
        idle++;
        if (idle > idle_worst) begin
          idle_worst = idle;
        end
        if (idle == 3 && !idle_relaxed) begin
          fail("three cycles without a header while a TLP may leave");
        end
      end else begin
        idle = 0;
      end
      model_arrivals(m);
      if (free_hdr_valid !== issue_valid || (issue_valid && free_hdr_class !== issue_class)) begin
        fail("free_hdr differs from the issue");
      end
      if (issue_valid) begin
        cls = int'(issue_class);
        seq = int'(issue_hdr[63:32]);
        issued_total++;
        if (cls > CPL || seq >= tlps.size()) begin
          fail($sformatf("unknown header %h class %0d", issue_hdr, cls));
        end else if (tlps[seq].dropped || tlps[seq].left >= 0) begin
          fail($sformatf("TLP %0d issued twice or after a drop", seq));
        end else begin
          if (tlps[seq].cls != cls || tlps[seq].hdr !== issue_hdr) begin
            fail($sformatf("TLP %0d issued as %h class %0d", seq, issue_hdr, cls));
          end
          if (issue_quads !== quads_of(issue_hdr)) begin
            fail($sformatf("TLP %0d with %0d quads, expected %0d", seq, issue_quads, quads_of(issue_hdr)));
          end
          if (oldest(cls) != seq) begin
            fail($sformatf("TLP %0d of class %0d out of order, expected %0d", seq, cls, oldest(cls)));
          end
          if (!room_seen[m % HIST]) begin
            fail($sformatf("TLP %0d issued without room", seq));
          end
          if (!ready_seen[cls][(m - 2) % HIST] && !ready_seen[cls][(m - 1) % HIST] && !ready_seen[cls][m % HIST]) begin
            fail($sformatf("TLP %0d on fab_hdr four cycles after ready fell", seq));
          end
          blocker = blocking_p(seq, (run_limit(cls, seq) > seq) ? run_limit(cls, seq) : seq);
          if (blocker >= 0) begin
            fail($sformatf("TLP %0d of class %0d passed an older P %0d (rule %0d)", seq, cls, blocker, (cls == NP) ? 2 : 3));
          end
          tlps[seq].left = m;
          dequeue(cls, seq);
          if (cls == NP) begin
            run_leave(runs_np);
          end else if (cls == CPL) begin
            run_leave(runs_cpl);
          end
        end
      end
      accepted_seen += accepted_at[(m - 1) % HIST];
      accepted_at[(m - 1) % HIST] = 0;
      held = accepted_seen - issued_total;
      if (hdr_empty !== (held == 0 && !issue_valid)) begin
        fail($sformatf("hdr_empty %b with %0d headers held", hdr_empty, held));
      end
    end
  end

  // check the bookkeeping inside each queue
  // The flag and the counts that the queue keeps as flops must agree with
  // its pointers and its read pipeline.
  function automatic void check_books(input string name, input logic [8:0] tail, input logic [8:0] write, input logic [8:0] fetch, input logic [3:0] stage_count, input logic from_macro, input logic [2:0] hold_count, input logic [2:0] committed, input logic ask, input logic ask_odd, input logic land, input logic land_odd);
    int flight;
    flight = (ask ? (ask_odd ? 1 : 2) : 0) + (land ? (land_odd ? 1 : 2) : 0);
    if (from_macro !== (fetch != write)) begin
      fail($sformatf("%s: from_macro %b with fetch %0d and write %0d", name, from_macro, fetch, write));
    end
    if (int'(stage_count) != int'(9'(tail - write)) || stage_count > 4'd8) begin
      fail($sformatf("%s: stage_count %0d with tail %0d and write %0d", name, stage_count, tail, write));
    end
    if (int'(committed) != int'(hold_count) + flight || committed > 3'd5) begin
      fail($sformatf("%s: committed %0d with %0d held and %0d in flight", name, committed, hold_count, flight));
    end
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      check_books("P queue", u_hdrq_p.tail, u_hdrq_p.write, u_hdrq_p.fetch, u_hdrq_p.stage_count, u_hdrq_p.from_macro, u_hdrq_p.hold_count, u_hdrq_p.committed, u_hdrq_p.ask, u_hdrq_p.ask_odd, u_hdrq_p.land, u_hdrq_p.land_odd);
      check_books("NP queue", u_hdrq_np.tail, u_hdrq_np.write, u_hdrq_np.fetch, u_hdrq_np.stage_count, u_hdrq_np.from_macro, u_hdrq_np.hold_count, u_hdrq_np.committed, u_hdrq_np.ask, u_hdrq_np.ask_odd, u_hdrq_np.land, u_hdrq_np.land_odd);
      check_books("Cpl queue", u_hdrq_cpl.tail, u_hdrq_cpl.write, u_hdrq_cpl.fetch, u_hdrq_cpl.stage_count, u_hdrq_cpl.from_macro, u_hdrq_cpl.hold_count, u_hdrq_cpl.committed, u_hdrq_cpl.ask, u_hdrq_cpl.ask_odd, u_hdrq_cpl.land, u_hdrq_cpl.land_odd);
    end
  end

  // stimulus
  int           batch_count = 0;
  logic [127:0] batch_hdr [4];
  int           batch_cls [4];
  bit           batch_drop [4];

  task automatic tick();
    @(negedge clk);
    res_valid = '0;
    res_drop = '0;
    res_class = '0;
    res_hdr = '0;
    for (int k = 0; k < batch_count; k++) begin
      tlp_t t;
      res_valid[k] = 1'b1;
      res_drop[k] = batch_drop[k];
      res_class[2*k +: 2] = 2'(batch_cls[k]);
      res_hdr[128*k +: 128] = batch_hdr[k];
      t.cls = batch_cls[k];
      t.hdr = batch_hdr[k];
      t.arrived = edge_count;
      t.left = -1;
      t.dropped = batch_drop[k];
      if (!batch_drop[k]) begin
        enqueue(batch_cls[k], int'(batch_hdr[k][63:32]));
        accepted_at[edge_count % HIST]++;
      end
      tlps.push_back(t);
    end
    batch_count = 0;
  endtask

  task automatic idle_for(input int cycles);
    repeat (cycles) tick();
  endtask

  function automatic int queued(input int cls);
    int n;
    n = queued_count(cls);
    for (int k = 0; k < batch_count; k++) begin
      if (batch_cls[k] == cls && !batch_drop[k]) begin
        n++;
      end
    end
    return n;
  endfunction

  // Add one result to this cycle, and keep to the 256 header credits.
  task automatic add(input int cls, input logic [15:0] id, input bit ido, input bit ro, input bit drop, output int seq, input int np_kind = 0);
    logic [9:0] len;
    if (batch_count == 4) begin
      tick();
    end
    while (queued(cls) >= 256) begin
      tick();
    end
    seq = tlps.size() + batch_count;
    len = (cls == NP && np_kind != 0) ? 10'd1 : 10'($urandom_range(0, 1023));
    batch_hdr[batch_count] = make_hdr(cls, seq, id, ido, ro, len, np_kind);
    batch_cls[batch_count] = cls;
    batch_drop[batch_count] = drop;
    batch_count++;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    tick();
    while ((queued_count(P) + queued_count(NP) + queued_count(CPL)) > 0 && waited < limit) begin
      tick();
      waited++;
    end
    idle_for(4);
    if (queued_count(P) + queued_count(NP) + queued_count(CPL) > 0) begin
      fail($sformatf("%0d P, %0d NP, %0d Cpl still queued", queued_count(P), queued_count(NP), queued_count(CPL)));
    end
  endtask

  task automatic drain_class(input int cls, input int limit);
    int waited;
    waited = 0;
    tick();
    while (queued_count(cls) > 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (queued_count(cls) > 0) begin
      fail($sformatf("%0d headers of class %0d still queued", queued_count(cls), cls));
    end
  endtask

  task automatic set_ready(input bit p, input bit np, input bit cpl);
    fab_ready_p = p;
    fab_ready_np = np;
    fab_ready_cpl = cpl;
  endtask

  function automatic void expect_left(input int seq, input bit left, input string what);
    if ((tlps[seq].left >= 0) != left) begin
      fail($sformatf("%s: TLP %0d %s", what, seq, left ? "still queued" : "has left"));
    end
  endfunction

  // Ordering case with one ready held low: the P entries stay, NP and Cpl
  // behind them wait, and the classes whose ready is high are not held.
  task automatic ready_low_case(input int low);
    int p1;
    int n1;
    int c1;
    int p2;
    set_ready(low != P, low != NP, low != CPL);
    idle_for(4);
    add(P, 16'h0101, 0, 0, 0, p1);
    add(NP, 16'h0101, 0, 0, 0, n1);
    add(CPL, 16'h0101, 0, 0, 0, c1);
    tick();
    add(P, 16'h0202, 0, 0, 0, p2);
    idle_for(30);
    expect_left(p1, low != P, "rule 4");
    expect_left(p2, low != P, "rule 4");
    expect_left(n1, low != P && low != NP, "rule 2");
    expect_left(c1, low != P && low != CPL, "rule 3");
    set_ready(1, 1, 1);
    drain(100);
    if (tlps[n1].left < tlps[p1].left || tlps[c1].left < tlps[p1].left) begin
      fail("NP or Cpl left before the P ahead of it");
    end
  endtask

  // Send count headers of one class, per_cycle in each cycle, and leave
  // out every 17th cycle when beat_rate is set.
  task automatic burst(input int cls, input int count, input int per_cycle, input bit beat_rate);
    int start;
    int seq;
    int sent;
    int cycle;
    idle_worst = 0;
    start = edge_count;
    sent = 0;
    cycle = 0;
    while (sent < count) begin
      if (!beat_rate || (cycle % 17) != 16) begin
        for (int k = 0; k < per_cycle; k++) begin
          add(cls, 16'(sent), 0, 0, 0, seq);
          sent++;
        end
      end
      tick();
      cycle++;
    end
    drain(2000);
    $display("bursts: class %0d, %0d headers in %0d cycles, longest stall %0d cycles", cls, count, edge_count - start, idle_worst);
  endtask

  int seq;
  int first;
  int last;
  int s [8];
  int group [17];

  initial begin
    // reset
    set_ready(1, 1, 1);
    idle_for(4);
    rst = 1'b0;
    idle_for(4);

    // bypass latency with the queues empty
    $display("latency: one header of each class into empty queues");
    for (int c = 0; c < 3; c++) begin
      add(c, 16'h0001, 0, 0, 0, seq);
      drain(20);
      $display("latency: class %0d issued %0d cycles after its result", c, tlps[seq].left - tlps[seq].arrived);
      if (tlps[seq].left - tlps[seq].arrived > LATENCY_BUDGET) begin
        fail("latency over budget");
      end
    end

    // back-to-back issue from the head buffer, staging and macros
    $display("back to back: 64 NP held, then released");
    set_ready(1, 0, 1);
    for (int i = 0; i < 64; i++) begin
      add(NP, 16'h0001, 0, 0, 0, seq);
      if (i == 0) begin
        first = seq;
      end
      tick();
    end
    idle_for(10);
    set_ready(1, 1, 1);
    drain(200);
    $display("back to back: first left at %0d, last at %0d", tlps[first].left, tlps[seq].left);
    if (tlps[seq].left - tlps[first].left != 63) begin
      fail("NP headers were not issued back to back");
    end

    // each class full, then drained
    $display("full: 256 entries per class with every ready low");
    set_ready(0, 0, 0);
    for (int i = 0; i < 256; i++) begin
      for (int c = 0; c < 3; c++) begin
        add(c, 16'(i), 0, 0, 0, seq);
      end
      if ($urandom_range(0, 1) == 0) begin
        tick();
      end
    end
    idle_for(20);
    if (queued_count(P) != 256 || queued_count(NP) != 256 || queued_count(CPL) != 256) begin
      fail("headers left with every ready low");
    end
    if (hdr_empty) begin
      fail("hdr_empty with full queues");
    end
    set_ready(1, 1, 1);
    first = edge_count;
    drain(2000);
    $display("full: drained 768 headers in %0d cycles", edge_count - first);

    // ordering with each ready held low in turn
    for (int low = 0; low < 3; low++) begin
      $display("rules: ready of class %0d held low", low);
      ready_low_case(low);
    end

    // ID-based ordering, hash(0x1234) = 4, hash(0x0001) = 1, hash(0x4000) = 4
    $display("IDO: P1 from A and P2 from B, then NP from B with IDO");
    set_ready(0, 1, 1);
    add(P, 16'h0001, 0, 0, 0, s[0]);
    add(P, 16'h1234, 0, 0, 0, s[1]);
    tick();
    add(NP, 16'h1234, 1, 0, 0, s[2]);
    add(CPL, 16'h1234, 1, 0, 0, s[3]);
    idle_for(30);
    expect_left(s[2], 0, "IDO NP behind P2 of its own ID");
    expect_left(s[3], 0, "IDO Cpl behind P2 of its own ID");
    set_ready(1, 1, 1);
    drain(100);

    $display("IDO: P1 from A, then NP and Cpl from B with IDO, hashes differ");
    set_ready(0, 1, 1);
    add(P, 16'h0001, 0, 0, 0, s[0]);
    tick();
    add(NP, 16'h1234, 1, 0, 0, s[1]);
    add(CPL, 16'h1234, 1, 0, 0, s[2]);
    add(NP, 16'h1234, 0, 0, 0, s[3]);
    idle_for(30);
    expect_left(s[1], 1, "IDO NP past P of another hash");
    expect_left(s[2], 1, "IDO Cpl past P of another hash");
    expect_left(s[3], 0, "NP without IDO behind P");
    set_ready(1, 1, 1);
    drain(100);

    $display("IDO: P1 from A', then NP and Cpl from B with IDO, hashes collide");
    set_ready(0, 1, 1);
    add(P, 16'h4000, 0, 0, 0, s[0]);
    tick();
    add(NP, 16'h1234, 1, 0, 0, s[1]);
    add(CPL, 16'h1234, 1, 0, 0, s[2]);
    idle_for(30);
    expect_left(s[1], 0, "IDO NP behind P of a colliding hash");
    expect_left(s[2], 0, "IDO Cpl behind P of a colliding hash");
    set_ready(1, 1, 1);
    drain(100);

    // IDO on I/O and configuration requests, hash(0x0003) = 3, hash(0x0009) = 9
    for (int k = 1; k < NP_KINDS; k++) begin
      $display("IDO: P from A held, then %s from B with IDO, hashes differ", NP_NAME[k]);
      set_ready(0, 1, 1);
      add(P, 16'h0003, 0, 0, 0, s[0]);
      tick();
      add(NP, 16'h0009, 1, 0, 0, s[1], k);
      idle_for(30);
      expect_left(s[1], 0, $sformatf("%s with IDO behind P of another hash", NP_NAME[k]));
      set_ready(1, 1, 1);
      drain(100);
      if (tlps[s[1]].left < tlps[s[0]].left) begin
        fail($sformatf("%s with IDO left before the P ahead of it", NP_NAME[k]));
      end
    end

    // relaxed ordering of completions
    $display("RO: completions pass held P entries");
    set_ready(0, 1, 1);
    add(P, 16'h1234, 0, 0, 0, s[0]);
    tick();
    add(CPL, 16'h1234, 0, 1, 0, s[1]);
    add(CPL, 16'h1234, 0, 0, 0, s[2]);
    add(CPL, 16'h1234, 0, 1, 0, s[3]);
    idle_for(30);
    expect_left(s[1], 1, "RO Cpl past P");
    expect_left(s[2], 0, "Cpl without RO behind P");
    expect_left(s[3], 0, "RO Cpl behind a Cpl that waits");
    set_ready(1, 1, 1);
    drain(100);

    // A run that opens as the first one while the last P ahead of it
    // leaves must pass the window test at once, and not while a P is still
    // queued.
    $display("open run: NP and Cpl one cycle behind 1 to 3 P entries, every ready high");
    for (int c = NP; c <= CPL; c++) begin
      for (int ahead = 1; ahead <= 3; ahead++) begin
        set_ready(1, 1, 1);
        idle_for(6);
        for (int i = 0; i < ahead; i++) begin
          add(P, 16'h0001, 0, 0, 0, s[i]);
        end
        tick();
        add(c, 16'h0001, 0, 0, 0, seq);
        drain(100);
        $display("open run: class %0d behind %0d P left %0d cycles after the last P", c, ahead, tlps[seq].left - tlps[s[ahead-1]].left);
        if (tlps[seq].left != tlps[s[ahead-1]].left + 1) begin
          fail("TLP did not follow the last P ahead of it back to back");
        end
      end
    end

    // barriers older than 256 P issues
    $display("stale barrier: four NP wait while over 1000 P entries pass");
    set_ready(1, 0, 1);
    for (int i = 0; i < 5; i++) begin
      add(P, 16'h0001, 0, 0, 0, seq);
    end
    tick();
    for (int i = 0; i < 4; i++) begin
      add(NP, 16'h0001, 0, 0, 0, s[i]);
    end
    tick();
    // Stop p_head 1019 entries past the NP barrier, then hold 20 P entries,
    // so that the window covers barrier - 1 + 1024 again.
    first = int'(tail_ptr[8:0]);
    for (int i = 0; i < 1019; i++) begin
      add(P, 16'h0001, 0, 0, 0, seq);
      tick();
    end
    drain_class(P, 100);
    set_ready(0, 0, 1);
    for (int i = 0; i < 20; i++) begin
      add(P, 16'h0001, 0, 0, 0, seq);
    end
    idle_for(10);
    $display("stale barrier: p_head %0d, p_tail %0d, NP barrier %0d", head_ptr[8:0], tail_ptr[8:0], first);
    set_ready(0, 1, 1);
    idle_for(10);
    for (int i = 0; i < 4; i++) begin
      expect_left(s[i], 1, "NP with a stale barrier");
    end
    set_ready(1, 1, 1);
    drain(100);

    // barriers of several runs older than 256 P issues
    $display("stale runs: four NP and four Cpl runs wait while over 1000 P entries pass");
    set_ready(1, 0, 0);
    idle_for(4);
    first = int'(tail_ptr[8:0]);
    for (int i = 0; i < 4; i++) begin
      add(NP, 16'h0001, 0, 0, 0, s[i]);
      add(CPL, 16'h0001, 0, 0, 0, s[4+i]);
      add(P, 16'h0001, 0, 0, 0, seq);
    end
    tick();
    for (int i = 0; i < 1015; i++) begin
      add(P, 16'h0001, 0, 0, 0, seq);
      tick();
    end
    drain_class(P, 100);
    set_ready(0, 0, 0);
    for (int i = 0; i < 20; i++) begin
      add(P, 16'h0001, 0, 0, 0, seq);
    end
    idle_for(10);
    $display("stale runs: p_head %0d, p_tail %0d, first barrier %0d, %0d NP and %0d Cpl runs", head_ptr[8:0], tail_ptr[8:0], first, runs_np.size(), runs_cpl.size());
    set_ready(0, 1, 1);
    idle_for(10);
    for (int i = 0; i < 8; i++) begin
      expect_left(s[i], 1, "run with a stale barrier");
    end
    set_ready(1, 1, 1);
    drain(100);

    // more groups than the 16 runs of a class
    for (int c = NP; c <= CPL; c++) begin
      $display("merge: 17 groups of class %0d, the last one after 16 satisfied runs", c);
      set_ready(0, 0, 0);
      idle_for(4);
      for (int i = 0; i < 16; i++) begin
        add(P, 16'h0001, 0, 0, 0, seq);
        add(c, 16'h0001, 0, 0, 0, group[i]);
        tick();
      end
      set_ready(1, 0, 0);
      drain_class(P, 100);
      set_ready(0, 0, 0);
      idle_for(4);
      add(P, 16'h0001, 0, 0, 0, s[0]);
      add(c, 16'h0001, 0, 0, 0, group[16]);
      tick();
      set_ready(0, c == NP, c == CPL);
      idle_for(30);
      for (int i = 0; i < 15; i++) begin
        expect_left(group[i], 1, "group of its own run");
      end
      expect_left(group[15], 0, "group merged behind a later P");
      expect_left(group[16], 0, "group behind its P");
      set_ready(1, 1, 1);
      drain(100);
      if (tlps[group[15]].left < tlps[s[0]].left) begin
        fail("merged group left before the P of the group that joined it");
      end

      $display("merge: 25 groups of class %0d with every ready low, two groups a cycle", c);
      set_ready(0, 0, 0);
      idle_for(4);
      first = merges;
      add(c, 16'h0001, 0, 0, 0, seq);
      tick();
      for (int i = 0; i < 24; i++) begin
        add(P, 16'h0001, 0, 0, 0, seq);
        add(c, 16'h0001, 0, 0, 0, seq);
      end
      tick();
      idle_for(10);
      set_ready(1, 1, 1);
      drain(300);
      $display("merge: %0d groups joined the last run", merges - first);
      if (merges - first != 9) begin
        fail("run table did not fill at 16 runs");
      end
    end

    // four results of one class per cycle
    // Four every cycle outruns the two banks, so the stall is measured
    // there. At three per cycle the stall rule is checked.
    $display("bursts: 4 results of one class every cycle, 640 headers");
    idle_relaxed = 1'b1;
    for (int c = 0; c < 3; c++) begin
      burst(c, 640, 4, 0);
    end
    $display("bursts: 4 results of one class in 16 of 17 cycles, 640 headers");
    for (int c = 0; c < 3; c++) begin
      burst(c, 640, 4, 1);
    end
    idle_relaxed = 1'b0;
    $display("bursts: 3 results of one class every cycle, 640 headers");
    for (int c = 0; c < 3; c++) begin
      burst(c, 640, 3, 0);
    end

    // random traffic
    $display("random: mixed classes, attributes, drops, ready and room");
    for (int cyc = 0; cyc < 6000; cyc++) begin
      int n;
      n = $urandom_range(0, 9);
      n = (n > 4) ? ((n > 7) ? 1 : 0) : n;
      for (int k = 0; k < n; k++) begin
        int c;
        c = $urandom_range(0, 2);
        if (queued(c) > 250) begin
          continue;
        end
        add(c, 16'($urandom_range(0, 7)) << (4 * $urandom_range(0, 3)), $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0, $urandom_range(0, 7) == 0, seq, $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, NP_KINDS - 1));
      end
      if ($urandom_range(0, 15) == 0) begin
        set_ready($urandom_range(0, 3) != 0, $urandom_range(0, 3) != 0, $urandom_range(0, 3) != 0);
      end
      issue_room = $urandom_range(0, 7) != 0;
      tick();
    end
    issue_room = 1'b1;
    set_ready(1, 1, 1);
    drain(3000);
    $display("random: longest stall %0d cycles, %0d merges in all", idle_worst, merges);

    // finish
    idle_for(4);
    if (!hdr_empty) begin
      fail("hdr_empty low at the end");
    end
    $display("%0d TLPs sent, %0d issued, %0d errors", tlps.size(), issued_total, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
