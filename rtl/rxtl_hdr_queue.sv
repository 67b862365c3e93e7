// Header queue of one class

module rxtl_hdr_queue (
  input  logic         clk,
  input  logic         rst,

  // arrivals, slot k in push_hdr[128k+127:128k]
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
  logic [127:0]  stage [STAGE];
  logic [255:0]  bank_rdata [2];

  // count arrivals
  logic [1:0] offset [4];
  logic [2:0] arrivals;

  always_comb begin
    offset[0] = 2'd0;
    offset[1] = 2'(push[0]);
    offset[2] = 2'(push[0]) + 2'(push[1]);
    offset[3] = 2'(push[0]) + 2'(push[1]) + 2'(push[2]);
    arrivals = push_count;
  end

  // place arrivals in staging
  logic         stage_load [STAGE];
  logic [127:0] stage_in [STAGE];
  logic [3:0]   stage_hash_in [STAGE];
  logic [3:0]   stage_hash [STAGE];

  always_comb begin
    for (int s = 0; s < STAGE; s++) begin
      stage_load[s] = 1'b0;
      stage_in[s] = push_hdr[127:0];
      stage_hash_in[s] = push_hash[3:0];
      for (int k = 0; k < 4; k++) begin
        if (push[k] && ((tail[SLOT-1:0] + SLOT'(offset[k])) == SLOT'(s))) begin
          stage_load[s] = 1'b1;
          stage_in[s] = push_hdr[128*k +: 128];
          stage_hash_in[s] = push_hash[4*k +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGE; s++) begin
      if (stage_load[s]) begin
        stage[s] <= stage_in[s];
        stage_hash[s] <= stage_hash_in[s];
      end
    end
  end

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
  logic       two_left;
  logic [1:0] take;
  logic       stage_fetch;
  logic       macro_want;

  always_comb begin
    room = committed <= 3'(HOLD - 2);
    two_left = (stage_count > (SLOT+1)'(1)) || ((stage_count == (SLOT+1)'(1)) && (arrivals != 3'd0));
    take = (fetch[0] || (!from_macro && !two_left)) ? 2'd1 : 2'd2;
    stage_fetch = room && !from_macro && !ask && !land && ((stage_count != '0) || (arrivals != 3'd0));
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
  // selects a plan.
  logic [SLOT+1:0] stage_total;
  logic [2:0]      base_low [3];
  logic [1:0]      size_of [3];
  logic [SLOT:0]   occupied [3];
  logic [SLOT+1:0] kept [3];
  logic            ready_a [3];
  logic            ready_b [3];
  logic            force_a [3];
  logic            force_b [3];
  logic            plan_a [3];
  logic            plan_b [3];
  logic [2:0]      plan_advance [3];
  logic            pressure;
  logic            hungry;
  logic            same_bank;
  logic            read_go;
  logic            read_a;
  logic            read_b;
  logic [2:0]      read_advance;

  always_comb begin
    stage_total = (SLOT+2)'(stage_count) + (SLOT+2)'(arrivals);
    for (int t = 0; t < 3; t++) begin
      base_low[t] = write[2:0] + 3'(t);
      size_of[t] = base_low[t][0] ? 2'd1 : 2'd2;
      occupied[t] = ((SLOT+1)'(t) > stage_count) ? '0 : stage_count - (SLOT+1)'(t);
      kept[t] = stage_total - (SLOT+2)'(t);
      ready_a[t] = occupied[t] >= (SLOT+1)'(size_of[t]);
      ready_b[t] = occupied[t] >= (SLOT+1)'(size_of[t]) + (SLOT+1)'(2);
      force_a[t] = (kept[t] + (SLOT+2)'(base_low[t][0])) > (SLOT+2)'(STAGE);
      force_b[t] = kept[t] > ((SLOT+2)'(STAGE) + (SLOT+2)'(size_of[t]));
      plan_a[t] = ready_a[t] && (force_a[t] || !room);
      plan_b[t] = plan_a[t] && ready_b[t] && (force_b[t] || !room);
      plan_advance[t] = 3'(t) + (plan_a[t] ? 3'(size_of[t]) : 3'd0) + (plan_b[t] ? 3'd2 : 3'd0);
    end
    pressure = stage_count > (SLOT+1)'(STAGE / 2);
    hungry = (hold_count <= 3'd1) && !ask && !land;
    same_bank = write[1] == fetch[1];
    read_go = macro_want && (!pressure || hungry) && !force_b[0] && !(force_a[0] && same_bank);
    read_a = ready_a[0] && !(read_go && same_bank);
    read_b = read_a && ready_b[0] && !read_go;
    read_advance = (read_a ? 3'(size_of[0]) : 3'd0) + (read_b ? 3'd2 : 3'd0);
  end

  // select the plan
  logic [1:0] take_stage;
  logic [8:0] base;
  logic [8:0] base_b;
  logic       write_a;
  logic       write_b;
  logic [2:0] advance;

  always_comb begin
    take_stage = stage_fetch ? take : 2'd0;
    base = write + 9'(take_stage);
    base_b = base + (base[0] ? 9'd1 : 9'd2);
    write_a = from_macro ? read_a : plan_a[take_stage];
    write_b = from_macro ? read_b : plan_b[take_stage];
    advance = from_macro ? read_advance : plan_advance[take_stage];
  end

  // add to the pointers
  // The upper bits are incremented ahead, so that the late decisions only
  // select.
  logic [8:0] head_step;
  logic [8:0] fetch_one;
  logic [8:0] fetch_two;
  logic [5:0] write_upper;
  logic [3:0] write_lower;
  logic [8:0] write_next;
  logic       fetching;
  logic       read_last;
  logic       from_macro_next;
  logic [2:0] committed_stay;
  logic [2:0] committed_pop;

  always_comb begin
    head_step = head + 9'd1;
    fetch_one = fetch + 9'd1;
    fetch_two = fetch + 9'd2;
    write_upper = write[8:3] + 6'd1;
    write_lower = {1'b0, write[2:0]} + 4'(advance);
    write_next = {write_lower[3] ? write_upper : write[8:3], write_lower[2:0]};
    fetching = stage_fetch || read_go;
    read_last = (take == 2'd2) ? (fetch_two == write) : (fetch_one == write);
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
  logic [3:0]   lane_first;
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
    lane_first = push & ~{push[2:0], 1'b0} & ~{push[1:0], 2'b0} & ~{push[0], 3'b0};
    arrival_hdr = '0;
    arrival_hash = '0;
    for (int k = 0; k < 4; k++) begin
      arrival_hdr = arrival_hdr | (lane_first[k] ? push_hdr[128*k +: 128] : 128'd0);
      arrival_hash = arrival_hash | (lane_first[k] ? push_hash[4*k +: 4] : 4'd0);
    end
    pair_low = {fetch[SLOT-1:1], 1'b0};
    pair_high = {fetch[SLOT-1:1], 1'b1};
    low_old = stage_count != '0;
    high_old = fetch[0] ? (stage_count != '0) : (stage_count > (SLOT+1)'(1));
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

  // fill the head ring
  // The ring never shifts, so a pop moves only the read index and the head
  // fields, never the stored headers.
  logic [127:0] ring [HOLD];
  logic [3:0]   ring_hash [HOLD];
  logic         ring_ido [HOLD];
  logic         ring_ro [HOLD];
  logic [2:0]   ring_write;
  logic [2:0]   ring_second;
  logic [2:0]   ring_read;
  logic [2:0]   ring_after;

  function automatic logic [2:0] ring_inc(input logic [2:0] index);
    return (index == 3'(HOLD - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  always_comb begin
    ring_second = ring_inc(ring_write);
    ring_after = ring_inc(ring_read);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD; i++) begin
      if (in_count != 2'd0 && ring_write == 3'(i)) begin
        ring[i] <= in_first;
        ring_hash[i] <= hash_first;
        ring_ido[i] <= in_first[114];
        ring_ro[i] <= in_first[109];
      end else if (in_count == 2'd2 && ring_second == 3'(i)) begin
        ring[i] <= in_second;
        ring_hash[i] <= hash_second;
        ring_ido[i] <= in_second[114];
        ring_ro[i] <= in_second[109];
      end
    end
  end

  // load the head fields
  // Both candidates are ready before the pop, which only selects one.
  logic [15:0] keep_hash;
  logic        keep_ido;
  logic        keep_ro;
  logic [15:0] next_hash;
  logic        next_ido;
  logic        next_ro;
  logic [2:0]  count_stay;
  logic [2:0]  count_pop;

  always_comb begin
    if (hold_count != 3'd0) begin
      keep_hash = head_hash;
      keep_ido = head_ido;
      keep_ro = head_ro;
    end else begin
      keep_hash = 16'd1 << hash_first;
      keep_ido = in_first[114];
      keep_ro = in_first[109];
    end
    if (hold_count > 3'd1) begin
      next_hash = 16'd1 << ring_hash[ring_after];
      next_ido = ring_ido[ring_after];
      next_ro = ring_ro[ring_after];
    end else begin
      next_hash = 16'd1 << hash_first;
      next_ido = in_first[114];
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
      from_macro <= 1'b0;
      hold_count <= 3'd0;
      committed <= 3'd0;
      head_valid <= 1'b0;
      ring_write <= 3'd0;
      ring_read <= 3'd0;
      ask <= 1'b0;
      land <= 1'b0;
    end else begin
      tail <= tail + 9'(arrivals);
      head <= pop ? head_step : head;
      fetch <= fetching ? ((take == 2'd2) ? fetch_two : fetch_one) : fetch;
      write <= write_next;
      stage_count <= (SLOT+1)'(stage_total - (SLOT+2)'(advance));
      from_macro <= from_macro_next;
      hold_count <= pop ? count_pop : count_stay;
      committed <= pop ? committed_pop : committed_stay;
      head_valid <= pop ? (count_pop != 3'd0) : (count_stay != 3'd0);
      ring_write <= (in_count == 2'd2) ? ring_inc(ring_second) : ((in_count == 2'd1) ? ring_second : ring_write);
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

  assign head_hdr = ring[ring_read];
  assign head_ptr = head;
  assign tail_ptr = tail;

endmodule
