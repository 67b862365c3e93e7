// Header queue of one class

module rxtl_hdr_queue (
  input  logic         clk,
  input  logic         rst,

  // arrivals of the next cycle, slot k in push_hdr[128k+127:128k]
  input  logic [3:0]   push,
  input  logic [2:0]   push_count,
  input  logic [511:0] push_hdr,
  input  logic [15:0]  push_hash,

  // head
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_hdr,
  output logic [15:0]  head_hash,
  output logic         head_ido,
  output logic         head_ro,
  output logic [8:0]   head_ptr,
  output logic [8:0]   tail_ptr
);

  localparam int STAGE = 8;
  localparam int SLOT = $clog2(STAGE);
  localparam int HOLD = 5;

  // Entry e lives in bank e[1], word e[7:2], half e[0]. Pointers carry a
  // wrap bit above the 8-bit index. Every entry in [write, tail) is in
  // staging, every entry in [fetch, write) is in the macros or in a write
  // command, and every entry in [head, fetch) is in the head ring or on its
  // way there.
  logic [8:0]    tail;
  logic [8:0]    head;
  logic [8:0]    fetch;
  logic [8:0]    write;
  logic [SLOT:0] stage_count;
  logic [STAGE-1:0] level;
  logic [127:0]  stage [STAGE];
  logic [255:0]  bank_rdata [2];

  // register the arrivals
  // The arbiter sends them one cycle ahead, so they are decoded here before
  // the edge: a one-hot count, the first pushed slot, and the staging slot
  // that each slot will load. Level is stage_count as a thermometer code,
  // bit i set when more than i entries are in staging.
  logic [3:0]       arrived;
  logic [2:0]       arrivals;
  logic [4:0]       arrive_count;
  logic [3:0]       lane_first;
  logic [3:0]       stage_pick [STAGE];
  logic [SLOT-1:0]  tail_low_next;
  logic [SLOT-1:0]  slot_next [4];

  always_comb begin
    tail_low_next = tail[SLOT-1:0] + SLOT'(arrivals);
    slot_next[0] = tail_low_next;
    slot_next[1] = tail_low_next + SLOT'(push[0]);
    slot_next[2] = tail_low_next + SLOT'(push[0]) + SLOT'(push[1]);
    slot_next[3] = tail_low_next + SLOT'(push[0]) + SLOT'(push[1]) + SLOT'(push[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 4'd0;
      arrivals <= 3'd0;
      arrive_count <= 5'b00001;
    end else begin
      arrived <= push;
      arrivals <= push_count;
      for (int a = 0; a < 5; a++) begin
        arrive_count[a] <= push_count == 3'(a);
      end
    end
  end

  // Staging slots hold data only, so their load selects need no reset.
  always_ff @(posedge clk) begin
    lane_first <= push & ~{push[2:0], 1'b0} & ~{push[1:0], 2'b0} & ~{push[0], 3'b0};
    for (int s = 0; s < STAGE; s++) begin
      for (int k = 0; k < 4; k++) begin
        stage_pick[s][k] <= push[k] && (slot_next[k] == SLOT'(s));
      end
    end
  end

  // place arrivals in staging
  logic [3:0] stage_hash [STAGE];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGE; s++) begin
      if (stage_pick[s] != 4'd0) begin
        stage[s] <= (stage_pick[s][0] ? push_hdr[127:0] : 128'd0) |
                    (stage_pick[s][1] ? push_hdr[255:128] : 128'd0) |
                    (stage_pick[s][2] ? push_hdr[383:256] : 128'd0) |
                    (stage_pick[s][3] ? push_hdr[511:384] : 128'd0);
        stage_hash[s] <= (stage_pick[s][0] ? push_hash[3:0] : 4'd0) |
                         (stage_pick[s][1] ? push_hash[7:4] : 4'd0) |
                         (stage_pick[s][2] ? push_hash[11:8] : 4'd0) |
                         (stage_pick[s][3] ? push_hash[15:12] : 4'd0);
      end
    end
  end

  // test staging against a bound
  // More than k entries in staging and arrivals together, from the
  // thermometer and the one-hot count.
  function automatic logic total_above(input logic [STAGE-1:0] lv, input logic [4:0] count, input int k);
    logic result;
    result = 1'b0;
    for (int a = 0; a < 5; a++) begin
      if (k - a < 0) begin
        result = result | count[a];
      end else if (k - a < STAGE) begin
        result = result | (count[a] & lv[k - a]);
      end
    end
    return result;
  endfunction

  // track reads in flight
  // A read is decided in cycle 0, sits in the macro command registers in
  // cycle 1 (ask) and its data is on the macro outputs in cycle 2 (land).
  logic       ask;
  logic       ask_bank;
  logic       ask_odd;
  logic       land;
  logic       land_bank;
  logic       land_odd;
  logic [2:0] hold_count;
  logic [1:0] land_count;
  logic [2:0] committed;

  always_comb begin
    land_count = land ? (land_odd ? 2'd1 : 2'd2) : 2'd0;
  end

  // choose the fetch
  // A staging fetch lands on the next edge and a macro read three edges
  // later, so a staging fetch waits while a read is in flight to keep order.
  // A staging fetch may take the first entry that arrives in this cycle,
  // but never a second one. Fetch then equals write, so stage_count counts
  // the entries ahead of the arrivals.
  // Committed counts the ring entries and those on their way. Its room test
  // ignores the pop of this cycle, so the ring holds one entry more than
  // the two that a fetch brings, which keeps a read ahead of back-to-back
  // pops. From_macro is kept equal to fetch != write as a flop.
  logic       room;
  logic       from_macro;
  logic       any;
  logic       two_left;
  logic       take_two;
  logic [1:0] take;
  logic       stage_fetch;
  logic       macro_want;

  always_comb begin
    room = committed <= 3'(HOLD - 2);
    any = !arrive_count[0];
    two_left = level[1] || (level[0] && any);
    take_two = !fetch[0] && (from_macro || two_left);
    take = take_two ? 2'd2 : 2'd1;
    stage_fetch = room && !from_macro && !ask && !land && (level[0] || any);
    macro_want = room && from_macro;
  end

  // plan the writes
  // Unit A starts at base and holds one entry when base is odd (its partner
  // left from staging), else two. Unit B is the pair after it, in the other
  // bank. A write is forced when staging could not take four more arrivals
  // on the next cycle and still free enough on the cycle after. Above half
  // full, a read waits until the head ring is nearly dry. The banks then go
  // to the writes, and the ring still refills in time unless a write is
  // forced. Entries that a staging fetch takes before they reach staging
  // are never written. The writes are planned for a staging take of 0, 1
  // and 2 entries and beside a read, so the late fetch decision only
  // selects a plan. Every bound is a single bit of the thermometer or of
  // the sum with the arrivals.
  logic            single [3];
  logic            ready_a [3];
  logic            ready_b [3];
  logic            force_a [3];
  logic            force_b [3];
  logic            plan_a [3];
  logic            plan_b [3];
  logic            pressure;
  logic            hungry;
  logic            same_bank;
  logic            read_go;
  logic            read_a;
  logic            read_b;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      single[t] = write[0] ^ 1'(t);
      ready_a[t] = single[t] ? level[t] : level[t + 1];
      ready_b[t] = single[t] ? level[t + 2] : level[t + 3];
      force_a[t] = single[t] ? total_above(level, arrive_count, STAGE - 1 + t) : total_above(level, arrive_count, STAGE + t);
      force_b[t] = single[t] ? total_above(level, arrive_count, STAGE + 1 + t) : total_above(level, arrive_count, STAGE + 2 + t);
      plan_a[t] = ready_a[t] && (force_a[t] || !room);
      plan_b[t] = plan_a[t] && ready_b[t] && (force_b[t] || !room);
    end
    pressure = level[STAGE / 2];
    hungry = (hold_count <= 3'd1) && !ask && !land;
    same_bank = write[1] == fetch[1];
    read_go = macro_want && (!pressure || hungry) && !force_b[0] && !(force_a[0] && same_bank);
    read_a = ready_a[0] && !(read_go && same_bank);
    read_b = read_a && ready_b[0] && !read_go;
  end

  // select the plan
  // The pointer sums for every take and advance are formed from flops, and
  // the decisions select among them one-hot.
  logic [2:0] take_stage;
  logic       write_a;
  logic       write_b;
  logic [6:0] advance;
  logic [8:0] write_plus [7];
  logic [8:0] base;
  logic [8:0] base_b;

  always_comb begin
    take_stage[0] = !stage_fetch;
    take_stage[1] = stage_fetch && !take_two;
    take_stage[2] = stage_fetch && take_two;
    for (int c = 0; c < 7; c++) begin
      write_plus[c] = write + 9'(c);
    end
    write_a = from_macro ? read_a : ((take_stage[0] && plan_a[0]) || (take_stage[1] && plan_a[1]) || (take_stage[2] && plan_a[2]));
    write_b = from_macro ? read_b : ((take_stage[0] && plan_b[0]) || (take_stage[1] && plan_b[1]) || (take_stage[2] && plan_b[2]));
    advance = 7'd0;
    base = 9'd0;
    base_b = 9'd0;
    for (int t = 0; t < 3; t++) begin
      if (take_stage[t]) begin
        base = base | write_plus[t];
        base_b = base_b | (single[t] ? write_plus[t + 1] : write_plus[t + 2]);
        advance[t] = !write_a;
        if (single[t]) begin
          advance[t + 1] = write_a && !write_b;
          advance[t + 3] = write_a && write_b;
        end else begin
          advance[t + 2] = write_a && !write_b;
          advance[t + 4] = write_a && write_b;
        end
      end
    end
  end

  // add to the pointers
  logic [8:0]      head_step;
  logic [8:0]      fetch_one;
  logic [8:0]      fetch_two;
  logic [8:0]      write_next;
  logic [SLOT+1:0] stage_total;
  logic [SLOT:0]   count_next;
  logic [STAGE-1:0] level_next;
  logic            fetching;
  logic            read_last;
  logic            from_macro_next;
  logic [2:0]      committed_stay;
  logic [2:0]      committed_pop;

  always_comb begin
    head_step = head + 9'd1;
    fetch_one = fetch + 9'd1;
    fetch_two = fetch + 9'd2;
    stage_total = (SLOT+2)'(stage_count) + (SLOT+2)'(arrivals);
    write_next = '0;
    count_next = '0;
    level_next = '0;
    for (int c = 0; c < 7; c++) begin
      if (advance[c]) begin
        write_next = write_next | write_plus[c];
        count_next = count_next | (SLOT+1)'(stage_total - (SLOT+2)'(c));
        for (int i = 0; i < STAGE; i++) begin
          level_next[i] = level_next[i] | (int'(stage_total) > c + i);
        end
      end
    end
    fetching = stage_fetch || read_go;
    read_last = take_two ? (fetch_two == write) : (fetch_one == write);
    from_macro_next = write_a || (read_go ? !read_last : from_macro);
    committed_stay = committed + (fetching ? 3'(take) : 3'd0);
    committed_pop = committed_stay - 3'd1;
  end

  // register the macro commands
  // Every macro input comes straight from a flop, so a command reaches the
  // macro one cycle after it is decided. Staging is free again as soon as
  // its pair is copied into the write data register.
  logic         bank_read [2];
  logic         bank_write_a [2];
  logic         bank_write_b [2];
  logic [SLOT-3:0] bank_pair [2];
  logic         mem_ce [2];
  logic         mem_we [2];
  logic [5:0]   mem_addr [2];
  logic [255:0] mem_wdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_go && (fetch[1] == 1'(b));
      bank_write_a[b] = write_a && (base[1] == 1'(b));
      bank_write_b[b] = write_b && (base_b[1] == 1'(b));
      bank_pair[b] = (base[1] == 1'(b)) ? base[SLOT-1:2] : base_b[SLOT-1:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        mem_ce[b] <= 1'b0;
        mem_we[b] <= 1'b0;
      end else begin
        mem_ce[b] <= bank_read[b] || bank_write_a[b] || bank_write_b[b];
        mem_we[b] <= bank_write_a[b] || bank_write_b[b];
      end
      mem_addr[b] <= bank_read[b] ? fetch[7:2] : (bank_write_a[b] ? base[7:2] : base_b[7:2]);
      mem_wdata[b] <= {stage[4*bank_pair[b]+2*b+1], stage[4*bank_pair[b]+2*b]};
    end
  end

  rxtl_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rxtl_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // hash of the ID in dword 1 [31:16]
  function automatic logic [3:0] id_hash(input logic [127:0] hdr);
    return hdr[95:92] ^ hdr[91:88] ^ hdr[87:84] ^ hdr[83:80];
  endfunction

  // select the incoming entries
  // A staging fetch reads an entry that arrives in this cycle from the
  // arrival bus, where it is the first pushed slot. Its staging slot may
  // hold an older entry that is overwritten at the same edge.
  logic [127:0] arrival_hdr;
  logic [3:0]   arrival_hash;
  logic [SLOT-1:0] pair_low;
  logic [SLOT-1:0] pair_high;
  logic         low_old;
  logic         high_old;
  logic [255:0] stage_word;
  logic [255:0] in_word;
  logic         in_odd;
  logic [1:0]   in_count;
  logic [127:0] in_first;
  logic [127:0] in_second;
  logic [3:0]   stage_hash_low;
  logic [3:0]   stage_hash_high;
  logic [3:0]   hash_first;
  logic [3:0]   hash_second;

  always_comb begin
    arrival_hdr = '0;
    arrival_hash = '0;
    for (int k = 0; k < 4; k++) begin
      arrival_hdr = arrival_hdr | (lane_first[k] ? push_hdr[128*k +: 128] : 128'd0);
      arrival_hash = arrival_hash | (lane_first[k] ? push_hash[4*k +: 4] : 4'd0);
    end
    pair_low = {fetch[SLOT-1:1], 1'b0};
    pair_high = {fetch[SLOT-1:1], 1'b1};
    low_old = level[0];
    high_old = fetch[0] ? level[0] : level[1];
    stage_word[127:0] = low_old ? stage[pair_low] : arrival_hdr;
    stage_word[255:128] = high_old ? stage[pair_high] : arrival_hdr;
    in_word = land ? bank_rdata[land_bank] : stage_word;
    in_odd = land ? land_odd : fetch[0];
    in_count = land ? land_count : (stage_fetch ? take : 2'd0);
    in_first = in_odd ? in_word[255:128] : in_word[127:0];
    in_second = in_word[255:128];
    stage_hash_low = low_old ? stage_hash[pair_low] : arrival_hash;
    stage_hash_high = high_old ? stage_hash[pair_high] : arrival_hash;
    if (land) begin
      hash_first = id_hash(land_odd ? bank_rdata[land_bank][255:128] : bank_rdata[land_bank][127:0]);
      hash_second = id_hash(bank_rdata[land_bank][255:128]);
    end else begin
      hash_first = fetch[0] ? stage_hash_high : stage_hash_low;
      hash_second = stage_hash_high;
    end
  end

  // qualify IDO by type
  // Attr[2] is reserved on I/O and configuration requests, so those are
  // ordered as without IDO whatever the bit holds.
  function automatic logic ido_of(input logic [127:0] hdr);
    logic [4:0] kind;
    kind = hdr[124:120];
    return hdr[114] && !(kind == 5'b00010 || kind[4:1] == 4'b0010);
  endfunction

  logic ido_first;
  logic ido_second;

  assign ido_first = ido_of(in_first);
  assign ido_second = ido_of(in_second);

  // fill the head ring
  // The ring never shifts, so a pop moves only the read index and the head
  // fields, never the stored headers. Both ring indices are one-hot.
  logic [127:0]    ring [HOLD];
  logic [3:0]      ring_hash [HOLD];
  logic            ring_ido [HOLD];
  logic            ring_ro [HOLD];
  logic [HOLD-1:0] ring_write;
  logic [HOLD-1:0] ring_second;
  logic [HOLD-1:0] ring_third;
  logic [HOLD-1:0] ring_read;
  logic [HOLD-1:0] ring_after;

  always_comb begin
    ring_second = {ring_write[HOLD-2:0], ring_write[HOLD-1]};
    ring_third = {ring_second[HOLD-2:0], ring_second[HOLD-1]};
    ring_after = {ring_read[HOLD-2:0], ring_read[HOLD-1]};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD; i++) begin
      if (in_count != 2'd0 && ring_write[i]) begin
        ring[i] <= in_first;
        ring_hash[i] <= hash_first;
        ring_ido[i] <= ido_first;
        ring_ro[i] <= in_first[109];
      end else if (in_count == 2'd2 && ring_second[i]) begin
        ring[i] <= in_second;
        ring_hash[i] <= hash_second;
        ring_ido[i] <= ido_second;
        ring_ro[i] <= in_second[109];
      end
    end
  end

  // load the head fields
  // Both candidates are ready before the pop, which only selects one.
  logic [3:0]  after_hash;
  logic        after_ido;
  logic        after_ro;
  logic [15:0] keep_hash;
  logic        keep_ido;
  logic        keep_ro;
  logic [15:0] next_hash;
  logic        next_ido;
  logic        next_ro;
  logic [2:0]  count_stay;
  logic [2:0]  count_pop;

  always_comb begin
    after_hash = '0;
    after_ido = 1'b0;
    after_ro = 1'b0;
    head_hdr = '0;
    for (int i = 0; i < HOLD; i++) begin
      after_hash = after_hash | (ring_after[i] ? ring_hash[i] : 4'd0);
      after_ido = after_ido | (ring_after[i] && ring_ido[i]);
      after_ro = after_ro | (ring_after[i] && ring_ro[i]);
      head_hdr = head_hdr | (ring_read[i] ? ring[i] : 128'd0);
    end
    if (hold_count != 3'd0) begin
      keep_hash = head_hash;
      keep_ido = head_ido;
      keep_ro = head_ro;
    end else begin
      keep_hash = 16'd1 << hash_first;
      keep_ido = ido_first;
      keep_ro = in_first[109];
    end
    if (hold_count > 3'd1) begin
      next_hash = 16'd1 << after_hash;
      next_ido = after_ido;
      next_ro = after_ro;
    end else begin
      next_hash = 16'd1 << hash_first;
      next_ido = ido_first;
      next_ro = in_first[109];
    end
    count_stay = hold_count + 3'(in_count);
    count_pop = count_stay - 3'd1;
  end

  always_ff @(posedge clk) begin
    head_hash <= pop ? next_hash : keep_hash;
    head_ido <= pop ? next_ido : keep_ido;
    head_ro <= pop ? next_ro : keep_ro;
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 9'd0;
      head <= 9'd0;
      fetch <= 9'd0;
      write <= 9'd0;
      stage_count <= '0;
      level <= '0;
      from_macro <= 1'b0;
      hold_count <= 3'd0;
      committed <= 3'd0;
      head_valid <= 1'b0;
      ring_write <= HOLD'(1);
      ring_read <= HOLD'(1);
      ask <= 1'b0;
      land <= 1'b0;
    end else begin
      tail <= tail + 9'(arrivals);
      head <= pop ? head_step : head;
      fetch <= fetching ? (take_two ? fetch_two : fetch_one) : fetch;
      write <= write_next;
      stage_count <= count_next;
      level <= level_next;
      from_macro <= from_macro_next;
      hold_count <= pop ? count_pop : count_stay;
      committed <= pop ? committed_pop : committed_stay;
      head_valid <= pop ? (count_pop != 3'd0) : (count_stay != 3'd0);
      ring_write <= (in_count == 2'd2) ? ring_third : ((in_count == 2'd1) ? ring_second : ring_write);
      ring_read <= pop ? ring_after : ring_read;
      ask <= read_go;
      land <= ask;
    end
  end

  always_ff @(posedge clk) begin
    ask_bank <= fetch[1];
    ask_odd <= fetch[0];
    land_bank <= ask_bank;
    land_odd <= ask_odd;
  end

  assign head_ptr = head;
  assign tail_ptr = tail;

endmodule
