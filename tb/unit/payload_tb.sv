// Payload store and east output testbench

`timescale 1ns/1ps

module payload_tb;

  localparam int MAX_TLPS = 8000;
  localparam int MAX_QUADS = MAX_TLPS * 32;
  localparam int FRONT_LATENCY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // stimulus
  logic          region_load = 1'b0;
  logic [32:0]   region_base = '0;
  logic [35:0]   region_size = '0;
  logic [2:0]    pay_rollback = '0;
  logic [11:0]   pay_count = '0;
  logic [3071:0] pay_data = '0;
  logic [2:0]    pay_commit = '0;
  logic [11:0]   pay_commit_count = '0;
  logic          issue_valid = 1'b0;
  logic [1:0]    issue_class = '0;
  logic [127:0]  issue_hdr = '0;
  logic [8:0]    issue_quads = '0;

  // unit outputs
  logic          issue_room;
  logic [3:0]    read_request;
  logic [3:0]    read_bank;
  logic [31:0]   read_row;
  logic [7:0]    write_plan;
  logic [47:0]   slot_unwritten;
  logic [511:0]  slice_data;
  logic [8:0]    free_data_quads;
  logic          payload_empty;
  logic          fab_hdr_valid;
  logic [127:0]  fab_hdr;
  logic [1:0]    fab_hdr_type;
  logic [511:0]  fab_data;
  logic [3:0]    fab_data_qvalid;
  logic [3:0]    fab_data_qstart;
  logic [3:0]    fab_data_qend;
  logic [7:0]    fab_data_dwend;

  rxtl_payload_store u_payload (
    .clk              (clk),
    .rst              (rst),
    .region_load      (region_load),
    .region_base      (region_base),
    .region_size      (region_size),
    .pay_rollback     (pay_rollback),
    .pay_count        (pay_count),
    .pay_data         (pay_data),
    .pay_commit       (pay_commit),
    .pay_commit_count (pay_commit_count),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .write_plan       (write_plan),
    .slot_unwritten   (slot_unwritten),
    .slice_data       (slice_data),
    .free_data_quads  (free_data_quads),
    .payload_empty    (payload_empty)
  );

  rxtl_fab_out u_fab_out (
    .clk              (clk),
    .rst              (rst),
    .region_load      (region_load),
    .region_base      (region_base),
    .region_size      (region_size),
    .issue_valid      (issue_valid),
    .issue_class      (issue_class),
    .issue_hdr        (issue_hdr),
    .issue_quads      (issue_quads),
    .issue_room       (issue_room),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .write_plan       (write_plan),
    .slot_unwritten   (slot_unwritten),
    .slice_data       (slice_data),
    .fab_hdr_valid    (fab_hdr_valid),
    .fab_hdr          (fab_hdr),
    .fab_hdr_type     (fab_hdr_type),
    .fab_data         (fab_data),
    .fab_data_qvalid  (fab_data_qvalid),
    .fab_data_qstart  (fab_data_qstart),
    .fab_data_qend    (fab_data_qend),
    .fab_data_dwend   (fab_data_dwend),
    .free_data_quads  (free_data_quads)
  );

  always #0.4705 clk = ~clk;

  // TLP table
  int tlp_count;
  int tlp_class [MAX_TLPS];
  int tlp_length [MAX_TLPS];
  int tlp_quads [MAX_TLPS];
  int tlp_header [MAX_TLPS];
  int tlp_drop [MAX_TLPS];
  int tlp_gap [MAX_TLPS];
  int tlp_end [MAX_TLPS];
  int tlp_base [MAX_TLPS];
  int quad_ready [MAX_QUADS];
  int quad_total;

  // settings of a run
  int region_sizes [3];
  int drop_percent;
  int stall_percent;
  int total_cap;
  int header_delay;
  int random_order;
  int errors;
  int cycle;

  // link
  int link_tokens;
  int link_next;
  int link_current;
  int link_left;
  int link_stalls;
  int occupancy [3];

  // receive front, per class
  int class_list [3][MAX_TLPS];
  int class_head [3];
  int class_tail [3];
  int front_emitted [3];
  int front_held [3];

  // header side
  int ready_list [3][MAX_TLPS];
  int ready_head [3];
  int ready_tail [3];
  int ready_cycle [MAX_TLPS];
  int issued;
  int accepted;
  int tlp_done;

  // checker
  int   expect_next_valid;
  int   expect_next_tlp;
  int   expect_tlp [$];
  int   expect_quad [$];
  int   ahead;
  int   ahead_max;
  int   held;
  int   held_max;
  int   room_low;
  int   quads_out;
  int   beats_out;
  int   first_beat;
  int   last_beat;
  int   phase_first;

  // quad contents, dwords past the end are zero
  function automatic logic [127:0] quad_value(input int id, input int q);
    logic [127:0] v;
    for (int d = 0; d < 4; d++) begin
      logic [31:0] w;
      w = 32'(id) * 32'h9E3779B1 ^ 32'(q * 4 + d) * 32'h85EBCA77 ^ 32'h27D4EB2F;
      w = w ^ (w >> 15);
      if (4 * q + d >= tlp_length[id]) begin
        w = 32'd0;
      end
      v[32*d +: 32] = w;
    end
    return v;
  endfunction

  function automatic logic [127:0] header_value(input int id);
    logic [127:0] h;
    h = '0;
    h[127:96] = {22'(id), 10'(tlp_length[id])};
    h[95:64] = 32'(id) ^ 32'h5A5A0000;
    h[63:32] = 32'(tlp_class[id]);
    return h;
  endfunction

  // add one TLP
  task automatic add_tlp(input int cls, input int length, input int header, input int drop, input int gap);
    int id;
    id = tlp_count;
    tlp_class[id] = cls;
    tlp_length[id] = length;
    tlp_quads[id] = (length + 3) / 4;
    tlp_header[id] = header;
    tlp_drop[id] = drop;
    tlp_gap[id] = gap;
    tlp_end[id] = -1;
    tlp_base[id] = quad_total;
    for (int q = 0; q < tlp_quads[id]; q++) begin
      quad_ready[quad_total + q] = -1;
    end
    quad_total = quad_total + tlp_quads[id];
    class_list[cls][class_tail[cls]] = id;
    class_tail[cls] = class_tail[cls] + 1;
    tlp_count = tlp_count + 1;
  endtask

  // link: 16 dwords per 1.0 ns against a 0.941 ns core cycle, in milli-dwords
  task automatic link_step();
    int waiting;
    link_tokens = link_tokens + 15059;
    if (link_tokens > 16000) begin
      link_tokens = 16000;
    end
    waiting = 0;
    while (link_tokens >= 1000) begin
      int id;
      int size;
      int sent;
      int payload;
      if (link_current < 0) begin
        if (link_next >= tlp_count) begin
          break;
        end
        id = link_next;
        if (occupancy[tlp_class[id]] + tlp_quads[id] > region_sizes[tlp_class[id]]) begin
          waiting = 1;
          break;
        end
        occupancy[tlp_class[id]] = occupancy[tlp_class[id]] + tlp_quads[id];
        link_current = id;
        link_left = tlp_header[id] + tlp_length[id] + tlp_gap[id];
        link_next = link_next + 1;
      end
      id = link_current;
      size = tlp_header[id] + tlp_length[id] + tlp_gap[id];
      sent = (link_tokens / 1000 < link_left) ? link_tokens / 1000 : link_left;
      link_tokens = link_tokens - 1000 * sent;
      link_left = link_left - sent;
      payload = size - link_left - tlp_header[id];
      if (payload > tlp_length[id]) begin
        payload = tlp_length[id];
      end
      for (int q = 0; q < tlp_quads[id]; q++) begin
        if ((quad_ready[tlp_base[id] + q] < 0) & ((payload >= 4 * q + 4) | (payload == tlp_length[id]))) begin
          quad_ready[tlp_base[id] + q] = cycle + FRONT_LATENCY;
        end
      end
      if (link_left == 0) begin
        tlp_end[id] = cycle + FRONT_LATENCY;
        link_current = -1;
      end
    end
    if (waiting) begin
      link_stalls = link_stalls + 1;
    end
  endtask

  // receive front: per class, one verdict per cycle, at most eight quads
  task automatic front_step();
    logic [2:0]    rollback;
    logic [11:0]   count;
    logic [3071:0] data;
    logic [2:0]    commit;
    logic [11:0]   commit_count;
    int            total;
    rollback = '0;
    count = '0;
    data = '0;
    commit = '0;
    commit_count = '0;
    total = 0;
    for (int i = 0; i < 3; i++) begin
      int c;
      int budget;
      int verdict;
      int n;
      c = (i + cycle) % 3;
      budget = (total_cap - total < 8) ? total_cap - total : 8;
      verdict = 0;
      n = 0;
      // hold a class back for one cycle at a time, so it catches up with bursts of up to eight
      if ((front_held[c] == 0) & ($urandom_range(99) < stall_percent)) begin
        front_held[c] = 1;
        continue;
      end
      front_held[c] = 0;
      while (class_head[c] < class_tail[c]) begin
        int id;
        int left;
        id = class_list[c][class_head[c]];
        left = tlp_quads[id] - front_emitted[c];
        if ((tlp_end[id] >= 0) & (tlp_end[id] <= cycle) & (verdict == 0)) begin
          if (tlp_drop[id] != 0) begin
            if (n != 0) begin
              break;
            end
            rollback[c] = 1'b1;
            occupancy[c] = occupancy[c] - tlp_quads[id];
            verdict = 1;
            front_emitted[c] = 0;
            tlp_done = tlp_done + 1;
            class_head[c] = class_head[c] + 1;
            continue;
          end
          if (left <= budget) begin
            for (int q = 0; q < left; q++) begin
              data[1024*c + 128*n +: 128] = quad_value(id, front_emitted[c] + q);
              n = n + 1;
            end
            budget = budget - left;
            if (tlp_quads[id] != 0) begin
              commit[c] = 1'b1;
              commit_count[4*c +: 4] = 4'(n);
            end
            verdict = 1;
            front_emitted[c] = 0;
            ready_cycle[id] = cycle + header_delay;
            ready_list[c][ready_tail[c]] = id;
            ready_tail[c] = ready_tail[c] + 1;
            accepted = accepted + 1;
            class_head[c] = class_head[c] + 1;
            continue;
          end
        end
        while ((budget > 0) & (front_emitted[c] < tlp_quads[id])) begin
          int ready;
          ready = quad_ready[tlp_base[id] + front_emitted[c]];
          if ((ready < 0) | (ready > cycle) | (front_emitted[c] == tlp_quads[id] - 1)) begin
            break;
          end
          data[1024*c + 128*n +: 128] = quad_value(id, front_emitted[c]);
          n = n + 1;
          budget = budget - 1;
          front_emitted[c] = front_emitted[c] + 1;
        end
        break;
      end
      count[4*c +: 4] = 4'(n);
      total = total + n;
    end
    pay_rollback <= rollback;
    pay_count <= count;
    pay_data <= data;
    pay_commit <= commit;
    pay_commit_count <= commit_count;
  endtask

  // header side: one issue per cycle, classes in order, oldest or random class first
  task automatic issue_step();
    int best;
    int best_class;
    best = -1;
    best_class = -1;
    if (issue_room) begin
      for (int c = 0; c < 3; c++) begin
        if (ready_head[c] < ready_tail[c]) begin
          int id;
          id = ready_list[c][ready_head[c]];
          if (ready_cycle[id] <= cycle) begin
            if ((best < 0) | ((random_order != 0) ? ($urandom_range(1) == 1) : (id < best))) begin
              best = id;
              best_class = c;
            end
          end
        end
      end
    end
    if (best >= 0) begin
      ready_head[best_class] = ready_head[best_class] + 1;
      issue_valid <= 1'b1;
      issue_class <= 2'(best_class);
      issue_hdr <= header_value(best);
      issue_quads <= 9'(tlp_quads[best]);
      issued = issued + 1;
    end else begin
      issue_valid <= 1'b0;
      issue_class <= '0;
      issue_hdr <= '0;
      issue_quads <= '0;
    end
    if (best >= 0) begin
      expect_next_valid = 1;
      expect_next_tlp = best;
    end else begin
      expect_next_valid = 0;
    end
  endtask

  // check the fabric outputs of this cycle
  int hdr_pending_valid;
  int hdr_pending_tlp;

  task automatic check_step();
    int free [3];
    int lanes;
    // header channel
    hdr_pending_valid = expect_next_valid;
    hdr_pending_tlp = expect_next_tlp;
    if (hdr_pending_valid != 0) begin
      if (!fab_hdr_valid | (fab_hdr != header_value(hdr_pending_tlp)) | (fab_hdr_type != 2'(tlp_class[hdr_pending_tlp]))) begin
        $display("FAIL cycle %0d: header of TLP %0d wrong or missing", cycle, hdr_pending_tlp);
        errors = errors + 1;
      end
      if (tlp_quads[hdr_pending_tlp] != 0) begin
        for (int q = 0; q < tlp_quads[hdr_pending_tlp]; q++) begin
          expect_tlp.push_back(hdr_pending_tlp);
          expect_quad.push_back(q);
        end
        ahead = ahead + 1;
      end else begin
        tlp_done = tlp_done + 1;
      end
    end else if (fab_hdr_valid | (fab_hdr != '0) | (fab_hdr_type != '0)) begin
      $display("FAIL cycle %0d: header channel not idle", cycle);
      errors = errors + 1;
    end
    if (ahead > ahead_max) begin
      ahead_max = ahead;
    end

    // payload channel
    free[0] = 0;
    free[1] = 0;
    free[2] = 0;
    lanes = 0;
    if (!((fab_data_qvalid == 4'b0000) | (fab_data_qvalid == 4'b0001) | (fab_data_qvalid == 4'b0011) | (fab_data_qvalid == 4'b0111) | (fab_data_qvalid == 4'b1111))) begin
      $display("FAIL cycle %0d: qvalid %b not a prefix", cycle, fab_data_qvalid);
      errors = errors + 1;
    end
    for (int l = 0; l < 4; l++) begin
      if (fab_data_qvalid[l]) begin
        int id;
        int q;
        logic [1:0] dwend;
        if (expect_tlp.size() == 0) begin
          $display("FAIL cycle %0d: quad on lane %0d with no header ahead of it", cycle, l);
          errors = errors + 1;
          continue;
        end
        id = expect_tlp.pop_front();
        q = expect_quad.pop_front();
        dwend = 2'(tlp_length[id] - 1);
        if (fab_data[128*l +: 128] != quad_value(id, q)) begin
          $display("FAIL cycle %0d: lane %0d TLP %0d quad %0d data %h expected %h", cycle, l, id, q, fab_data[128*l +: 128], quad_value(id, q));
          errors = errors + 1;
        end
        if ((fab_data_qstart[l] != (q == 0)) | (fab_data_qend[l] != (q == tlp_quads[id] - 1))) begin
          $display("FAIL cycle %0d: lane %0d TLP %0d quad %0d start/end marks wrong", cycle, l, id, q);
          errors = errors + 1;
        end
        if (fab_data_dwend[2*l +: 2] != ((q == tlp_quads[id] - 1) ? dwend : 2'd0)) begin
          $display("FAIL cycle %0d: lane %0d TLP %0d dwend wrong", cycle, l, id);
          errors = errors + 1;
        end
        free[tlp_class[id]] = free[tlp_class[id]] + 1;
        if (q == tlp_quads[id] - 1) begin
          ahead = ahead - 1;
          tlp_done = tlp_done + 1;
        end
        lanes = lanes + 1;
      end else if ((fab_data[128*l +: 128] != '0) | fab_data_qstart[l] | fab_data_qend[l] | (fab_data_dwend[2*l +: 2] != 2'd0)) begin
        $display("FAIL cycle %0d: idle lane %0d not zero", cycle, l);
        errors = errors + 1;
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (free_data_quads[3*c +: 3] != 3'(free[c])) begin
        $display("FAIL cycle %0d: free_data_quads class %0d is %0d, expected %0d", cycle, c, free_data_quads[3*c +: 3], free[c]);
        errors = errors + 1;
      end
      occupancy[c] = occupancy[c] - free[c];
    end
    if (lanes != 0) begin
      if (first_beat < 0) begin
        first_beat = cycle;
      end
      last_beat = cycle;
      beats_out = beats_out + 1;
    end
    quads_out = quads_out + lanes;
    if (!issue_room) begin
      room_low = room_low + 1;
    end
  endtask

  // held payload, committed and not yet sent
  task automatic measure_held();
    held = 0;
    for (int c = 0; c < 3; c++) begin
      held = held + occupancy[c];
    end
    if (held > held_max) begin
      held_max = held;
    end
  endtask

  // one core cycle of the environment, between rising edges
  task automatic step();
    @(negedge clk);
    cycle = cycle + 1;
    check_step();
    measure_held();
    link_step();
    front_step();
    issue_step();
  endtask

  // load regions; the queues must be empty
  task automatic load_regions(input int p, input int np);
    region_sizes[0] = p;
    region_sizes[1] = np;
    region_sizes[2] = 2048 - p - np;
    @(negedge clk);
    region_base <= {11'(p + np), 11'(p), 11'd0};
    region_size <= {12'(2048 - p - np), 12'(np), 12'(p)};
    region_load <= 1'b1;
    @(negedge clk);
    region_load <= 1'b0;
  endtask

  // run until every TLP has left
  task automatic run_all(input int limit);
    int start;
    start = cycle;
    while ((tlp_done < tlp_count) & (cycle - start < limit)) begin
      step();
      if ((cycle - start) % 5000 == 0) begin
        $display("  cycle %0d: %0d of %0d TLPs done, %0d errors", cycle, tlp_done, tlp_count, errors);
      end
    end
    for (int i = 0; i < 8; i++) begin
      step();
    end
    if (tlp_done < tlp_count) begin
      $display("FAIL: %0d of %0d TLPs done after %0d cycles", tlp_done, tlp_count, limit);
      errors = errors + 1;
    end
    if (!payload_empty | (expect_tlp.size() != 0)) begin
      $display("FAIL: payload left over, payload_empty %0d, %0d quads expected", payload_empty, expect_tlp.size());
      errors = errors + 1;
    end
  endtask

  task automatic report(input string name, input int max_held);
    real rate;
    rate = (last_beat > first_beat) ? real'(quads_out) / real'(last_beat - first_beat + 1) : 0.0;
    $display("%s: %0d TLPs, %0d quads in %0d beats, %.2f quads per cycle while sending, credit stalls %0d, most held %0d quads, most headers ahead %0d, issue_room low %0d cycles",
             name, tlp_count - phase_first, quads_out, beats_out, rate, link_stalls, held_max, ahead_max, room_low);
    if (ahead_max > 16) begin
      $display("FAIL: %0d headers ahead of the payload", ahead_max);
      errors = errors + 1;
    end
    if ((max_held > 0) & (held_max > max_held)) begin
      $display("FAIL: payload backlog reached %0d quads, limit %0d", held_max, max_held);
      errors = errors + 1;
    end
  endtask

  // clear the statistics between phases
  task automatic clear_counts();
    phase_first = tlp_count;
    link_stalls = 0;
    held_max = 0;
    ahead_max = 0;
    room_low = 0;
    quads_out = 0;
    beats_out = 0;
    first_beat = -1;
    last_beat = -1;
  endtask

  // random payload length in dwords, biased to both ends
  function automatic int random_length();
    int pick;
    pick = $urandom_range(9);
    if (pick < 3) begin
      return $urandom_range(4, 1);
    end
    if (pick < 5) begin
      return $urandom_range(128, 100);
    end
    return $urandom_range(128, 1);
  endfunction

  // random mix of classes, sizes and drops
  task automatic add_random(input int n);
    for (int i = 0; i < n; i++) begin
      int cls;
      int length;
      int drop;
      cls = $urandom_range(2);
      length = ($urandom_range(4) == 0) ? 0 : random_length();
      drop = ($urandom_range(99) < drop_percent) ? 1 : 0;
      add_tlp(cls, length, ($urandom_range(1) == 1) ? 4 : 3, drop, 2);
    end
  endtask

  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("cap=%d", total_cap)) begin
      total_cap = 5;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    tlp_count = 0;
    quad_total = 0;
    drop_percent = 0;
    stall_percent = 0;
    header_delay = 1;
    random_order = 0;
    link_tokens = 0;
    link_next = 0;
    link_current = -1;
    link_left = 0;
    issued = 0;
    accepted = 0;
    tlp_done = 0;
    ahead = 0;
    held = 0;
    expect_next_valid = 0;
    hdr_pending_valid = 0;
    for (int c = 0; c < 3; c++) begin
      occupancy[c] = 0;
      front_emitted[c] = 0;
      front_held[c] = 0;
      class_head[c] = 0;
      class_tail[c] = 0;
      ready_head[c] = 0;
      ready_tail[c] = 0;
    end
    clear_counts();

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);

    $display("payload_tb: test %s seed %0d, at most %0d quads per cycle from the front", test, seed, total_cap);

    if (test == "case1") begin
      // 512-byte writes, each followed by seven reads
      load_regions(1024, 64);
      for (int i = 0; i < 300; i++) begin
        add_tlp(0, 128, 3, 0, 2);
        for (int r = 0; r < 7; r++) begin
          add_tlp(1, 0, 3, 0, 2);
        end
      end
      run_all(40000);
      report("case1", 160);
    end else if (test == "case2") begin
      // 17-dword writes and completions, P at quad 0 and Cpl at quad 1026
      load_regions(960, 64);
      add_tlp(2, 8, 3, 0, 2);
      run_all(200);
      clear_counts();
      for (int i = 0; i < 1500; i++) begin
        add_tlp(0, 17, 3, 0, 2);
        add_tlp(2, 17, 3, 0, 2);
      end
      run_all(40000);
      report("case2", 160);
    end else if (test == "case3") begin
      // three single-quad TLPs per beat whose quads share one macro
      load_regions(1024, 64);
      add_tlp(0, 20, 3, 0, 2);
      for (int i = 0; i < 5; i++) begin
        add_tlp(1, 1, 3, 0, 2);
      end
      add_tlp(2, 20, 3, 0, 2);
      run_all(400);
      clear_counts();
      for (int i = 0; i < 2000; i++) begin
        add_tlp(0, 1, 3, 0, 0);
        add_tlp(1, 1, 3, 0, 0);
        add_tlp(2, 1, 3, 0, 0);
      end
      run_all(40000);
      report("case3", 0);
    end else if (test == "case4") begin
      // unequal regions, every region wraps many times
      load_regions(680, 684);
      drop_percent = 10;
      stall_percent = 10;
      random_order = 1;
      add_random(3000);
      run_all(200000);
      report("case4", 0);
    end else if (test == "line") begin
      // large payloads of all three classes at the link rate
      load_regions(768, 512);
      random_order = 1;
      for (int i = 0; i < 1500; i++) begin
        add_tlp($urandom_range(2), $urandom_range(128, 64), 3, 0, 2);
      end
      run_all(40000);
      report("line", 160);
    end else if (test == "burst") begin
      // the front holds quads back often and catches up eight at a time
      load_regions(1024, 64);
      stall_percent = 50;
      drop_percent = 5;
      random_order = 1;
      add_random(3000);
      run_all(200000);
      report("burst", 0);
    end else if (test == "oddwrap") begin
      // P and NP regions of 9 and 11 groups, one class at a time, so that bursts of five quads cross
      // the region end. Headers leave in the cycle of their commit, so reads follow writes closely.
      load_regions(36, 44);
      drop_percent = 10;
      stall_percent = 40;
      header_delay = 0;
      for (int i = 0; i < 3000; i++) begin
        add_tlp((i / 40) % 2, $urandom_range(64, 1), 3, ($urandom_range(99) < drop_percent) ? 1 : 0, 2);
      end
      run_all(200000);
      report("oddwrap", 0);
    end else begin
      // random mixes in three region layouts, reloaded when empty
      drop_percent = 10;
      stall_percent = 5;
      random_order = 1;
      header_delay = 3;
      load_regions(1024, 64);
      add_random(1500);
      run_all(100000);
      report("random, regions 1024 64 960", 0);
      clear_counts();
      load_regions(512, 1024);
      header_delay = 1;
      add_random(1500);
      run_all(100000);
      report("random, regions 512 1024 512", 0);
      clear_counts();
      load_regions(32, 32);
      add_random(1500);
      run_all(200000);
      report("random, regions 32 32 1984", 0);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
