// Payload store

module rxtl_payload_store (
  input  logic          clk,
  input  logic          rst,

  // regions from the credit unit
  input  logic          region_load,
  input  logic [32:0]   region_base,
  input  logic [35:0]   region_size,

  // payload streams
  input  logic [2:0]    pay_rollback,
  input  logic [11:0]   pay_count,
  input  logic [3071:0] pay_data,
  input  logic [2:0]    pay_commit,
  input  logic [11:0]   pay_commit_count,

  // slice read port
  input  logic [3:0]    read_request,
  input  logic [3:0]    read_bank,
  input  logic [31:0]   read_row,
  output logic [7:0]    write_plan,
  output logic [47:0]   slot_unwritten,
  output logic [511:0]  slice_data,

  // held payload
  input  logic [8:0]    free_data_quads,
  output logic          payload_empty
);

  // region and pointer state
  logic [2:0][10:0]        base_q;
  logic [2:0][11:0]        size_q;
  logic [2:0][10:0]        wptr_q;
  logic [2:0][11:0]        wend_q;
  logic [2:0][11:0]        wseq_q;
  logic [2:0][10:0]        cptr_q;
  logic [2:0][11:0]        cend_q;
  logic [2:0][11:0]        cseq_q;
  logic [2:0][11:0]        fseq_q;
  logic                    phase_q;
  logic                    empty_q;

  // write queue, one slot per class and macro
  logic [2:0][7:0][127:0]  slot_data_q;
  logic [2:0][7:0][7:0]    slot_word_q;
  logic [2:0][7:0]         slot_lap_q;
  logic [2:0][7:0]         slot_spec_q;
  logic [2:0][7:0]         slot_pending_q;

  // spill slot
  logic [127:0]            spill_data_q;
  logic [1:0]              spill_class_q;
  logic [2:0]              spill_slot_q;
  logic [7:0]              spill_word_q;
  logic                    spill_lap_q;
  logic                    spill_spec_q;
  logic                    spill_pending_q;

  // macro input registers
  logic [7:0]              macro_ce_q;
  logic [7:0]              macro_we_q;
  logic [7:0][7:0]         macro_addr_q;
  logic [7:0][127:0]       macro_wdata_q;
  logic [7:0][127:0]       macro_rdata;

  // slice read registers
  logic [3:0]              read_issue_q;
  logic [3:0]              read_done_q;
  logic [3:0]              issue_bank_q;
  logic [3:0]              read_bank_q;
  logic [3:0][127:0]       slice_q;

  // per-class next state
  logic [2:0][2:0]         next_slot;
  logic [2:0][2:0]         next_left;
  logic [2:0][10:0]        wptr_n;
  logic [2:0][11:0]        wend_n;
  logic [2:0][11:0]        wseq_n;
  logic [2:0][10:0]        cptr_n;
  logic [2:0][11:0]        cend_n;
  logic [2:0][11:0]        cseq_n;
  logic [2:0][11:0]        fseq_n;

  // loads
  logic [2:0][7:0]         load;
  logic [2:0][7:0][127:0]  load_data;
  logic [2:0][7:0][7:0]    load_word;
  logic [2:0][7:0]         load_lap;
  logic [2:0][7:0]         load_spec;
  logic [2:0][7:0]         discard;
  logic [2:0]              collide;
  logic [2:0][2:0]         collide_slot;
  logic [2:0][7:0]         collide_word;
  logic [2:0]              collide_lap;
  logic [2:0]              collide_spec;
  logic                    spill_load;
  logic [1:0]              spill_class_n;
  logic [2:0]              spill_slot_n;
  logic                    spill_lap_n;
  logic [47:0]             unwritten_n;
  logic [47:0]             unwritten_q;
  logic                    spill_discard;

  // slots that the next five quads of a class can reach
  logic [2:0][7:0]         near_q;
  logic [2:0][7:0][2:0]    distance_q;

  // writes
  logic [7:0]              read_here;
  logic [7:0]              has_write;
  logic [7:0]              macro_write;
  logic [7:0][1:0]         pick;
  logic [2:0][7:0]         written;
  logic                    spill_written;

  // where quads 0 to 4 land for a write pointer and its distance to the region end
  function automatic logic [25:0] landing(input logic [2:0] ptr, input logic [11:0] to_end, input logic odd);
    logic [1:0]      first;
    logic [3:0][1:0] index;
    logic [7:0]      own_bank;
    logic [7:0]      extra_slot;
    logic            last_post;
    logic            last_bank;
    first = ptr[1:0];
    for (int s = 0; s < 4; s++) begin
      logic post;
      logic bank;
      index[s] = 2'(s) - first;
      post = (to_end[11:2] == '0) & (to_end[1:0] <= index[s]);
      bank = ptr[2] ^ (2'(s) < first) ^ (post & odd);
      own_bank[s] = ~bank;
      own_bank[s + 4] = bank;
    end
    last_post = (to_end[11:3] == '0) & (to_end[2:0] <= 3'd4);
    last_bank = ~ptr[2] ^ (last_post & odd);
    for (int k = 0; k < 8; k++) begin
      extra_slot[k] = (first == 2'(k % 4)) & (last_bank == 1'(k / 4));
    end
    return {first, index, own_bank, extra_slot};
  endfunction

  // place the quads of each class on the slots of their macros
  always_comb begin
    collide = '0;
    collide_slot = '0;
    collide_word = '0;
    collide_lap = '0;
    collide_spec = '0;
    for (int c = 0; c < 3; c++) begin
      logic [10:0]       wptr_a;
      logic [11:0]       wend_a;
      logic [11:0]       wseq_a;
      logic [3:0]        count;
      logic [3:0]        commit_count;
      logic [1:0]        first;
      logic [3:0][127:0] half;
      logic [3:0][127:0] slice_quad;
      logic [3:0]        valid;
      logic [3:0]        post;
      logic [3:0]        lap;
      logic [3:0]        covered;
      logic [127:0]      last_quad;
      logic              last_valid;
      logic              last_post;
      logic              last_lap;
      logic              last_covered;
      logic [3:0]        lap_sum;
      logic [25:0]       land_w;
      logic [25:0]       land_c;
      logic [3:0][1:0]   index;
      logic [7:0]        own_bank;
      logic [7:0]        extra_slot;
      logic              small_a;
      logic              wrap;
      logic              commit_wrap;
      logic [4:0]        left;
      logic [7:0]        next_word;

      count = pay_count[4*c +: 4];
      commit_count = pay_commit_count[4*c +: 4];
      wptr_a = pay_rollback[c] ? cptr_q[c] : wptr_q[c];
      wend_a = pay_rollback[c] ? cend_q[c] : wend_q[c];
      wseq_a = pay_rollback[c] ? cseq_q[c] : wseq_q[c];

      // Work out both pointer sets from registers and let the rollback choose late.
      land_w = landing(wptr_q[c][2:0], wend_q[c], size_q[c][2]);
      land_c = landing(cptr_q[c][2:0], cend_q[c], size_q[c][2]);
      {first, index, own_bank, extra_slot} = pay_rollback[c] ? land_c : land_w;

      // rotate quads 0 to 3 onto their slices
      for (int s = 0; s < 4; s++) begin
        half[s] = first[0] ? pay_data[1024*c + 128*((s + 3) % 4) +: 128] : pay_data[1024*c + 128*s +: 128];
      end
      for (int s = 0; s < 4; s++) begin
        slice_quad[s] = first[1] ? half[(s + 2) % 4] : half[s];
      end
      last_quad = pay_data[1024*c + 512 +: 128];

      // Tag the quad of each slice. Past the region end the bank flips when the region holds an odd
      // number of groups.
      for (int s = 0; s < 4; s++) begin
        logic [1:0] i;
        i = index[s];
        valid[s] = {2'b00, i} < count;
        post[s] = (wend_a[11:2] == '0) & (wend_a[1:0] <= i);
        lap_sum = wseq_a[3:0] + 4'(i);
        lap[s] = lap_sum[3];
        covered[s] = pay_commit[c] & ({2'b00, i} < commit_count);
      end
      last_valid = count > 4'd4;
      last_post = (wend_a[11:3] == '0) & (wend_a[2:0] <= 3'd4);
      lap_sum = wseq_a[3:0] + 4'd4;
      last_lap = lap_sum[3];
      last_covered = pay_commit[c] & (commit_count > 4'd4);
      next_word = wptr_a[10:3] + 8'd1;

      // each slot takes the quad of its slice and bank. When quads 0 and 4 meet in one slot, the slot keeps
      // quad 4 and quad 0 spills, so that a slot always holds the latest quad of its addresses.
      for (int k = 0; k < 8; k++) begin
        logic own;
        logic extra;
        logic [7:0] pre_word;
        logic [7:0] post_word;
        own = valid[k % 4] & own_bank[k];
        extra = last_valid & extra_slot[k];
        pre_word = (3'(k) < wptr_a[2:0]) ? next_word : wptr_a[10:3];
        post_word = base_q[c][10:3] + 8'(base_q[c][2] & (k < 4));
        load[c][k] = own | extra;
        load_data[c][k] = extra ? last_quad : slice_quad[k % 4];
        load_word[c][k] = (extra ? last_post : post[k % 4]) ? post_word : pre_word;
        load_lap[c][k] = extra ? last_lap : lap[k % 4];
        load_spec[c][k] = ~(extra ? last_covered : covered[k % 4]);
        if (own & extra) begin
          collide[c] = 1'b1;
          collide_slot[c] = 3'(k);
          collide_word[c] = pre_word;
          collide_lap[c] = lap[k % 4];
          collide_spec[c] = ~covered[k % 4];
        end
      end

      // drop speculative quads on rollback
      for (int k = 0; k < 8; k++) begin
        discard[c][k] = pay_rollback[c] & slot_pending_q[c][k] & slot_spec_q[c][k];
      end

      // Append. At most 15 quads arrive, so only a region end within 31 quads can wrap, and the five
      // bits below it decide the wrap and the slots of the next cycle.
      small_a = pay_rollback[c] ? (cend_q[c][11:5] == '0) : (wend_q[c][11:5] == '0);
      wrap = small_a & ({1'b0, count} >= wend_a[4:0]);
      commit_wrap = small_a & ({1'b0, commit_count} >= wend_a[4:0]);
      wptr_n[c] = (wrap ? wptr_a - size_q[c][10:0] : wptr_a) + 11'(count);
      wend_n[c] = (wrap ? wend_a + size_q[c] : wend_a) - 12'(count);
      wseq_n[c] = wseq_a + 12'(count);
      next_slot[c] = (wptr_a[2:0] + count[2:0]) ^ {wrap & size_q[c][2], 2'b00};
      left = wend_a[4:0] - {1'b0, count};
      next_left[c] = (small_a & ~wrap & (left[4:3] == 2'b00)) ? left[2:0] : 3'd7;

      // commit
      cptr_n[c] = cptr_q[c];
      cend_n[c] = cend_q[c];
      cseq_n[c] = cseq_q[c];
      if (pay_commit[c]) begin
        cptr_n[c] = (commit_wrap ? wptr_a - size_q[c][10:0] : wptr_a) + 11'(commit_count);
        cend_n[c] = (commit_wrap ? wend_a + size_q[c] : wend_a) - 12'(commit_count);
        cseq_n[c] = wseq_a + 12'(commit_count);
      end

      // count quads that left
      fseq_n[c] = fseq_q[c] + 12'(free_data_quads[3*c +: 3]);
    end

    // One spill per cycle is enough, because the receive path sends at most five quads.
    spill_load = |collide;
    spill_discard = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (spill_class_q == 2'(c)) begin
        spill_discard = pay_rollback[c] & spill_pending_q & spill_spec_q;
      end
    end
  end

  // slots the next five quads reload, and how far ahead
  function automatic logic [31:0] reach(input logic [2:0] wptr, input logic [2:0] left, input logic odd);
    logic [7:0]      hit;
    logic [7:0][2:0] ahead;
    hit = '0;
    ahead = '0;
    for (int i = 0; i < 5; i++) begin
      logic [2:0] slot;
      logic       past_end;
      past_end = left <= 3'(i);
      slot = (wptr + 3'(i)) ^ {past_end & odd, 2'b00};
      for (int k = 0; k < 8; k++) begin
        if ((slot == 3'(k)) & ~hit[k]) begin
          ahead[k] = 3'(i);
        end
      end
      for (int k = 0; k < 8; k++) begin
        hit[k] = hit[k] | (slot == 3'(k));
      end
    end
    return {ahead, hit};
  endfunction

  // Plan the writes from registers only, so that the east output can avoid them. Bank b writes when
  // the phase equals b.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic queued;
      logic urgent;
      logic spilled;
      queued = 1'b0;
      urgent = 1'b0;
      for (int c = 0; c < 3; c++) begin
        queued = queued | slot_pending_q[c][k];
        urgent = urgent | (slot_pending_q[c][k] & near_q[c][k]);
      end
      spilled = spill_pending_q & (spill_slot_q == 3'(k));
      write_plan[k] = urgent | spilled | ((phase_q == 1'(k / 4)) & queued);
    end
  end

  // pick one write per macro
  always_comb begin
    written = '0;
    spill_written = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] candidate;
      logic [2:0] forced;
      logic [2:0] soon;
      logic       spilled;
      logic [2:0] best;

      for (int c = 0; c < 3; c++) begin
        candidate[c] = slot_pending_q[c][k] & ~discard[c][k];
        forced[c] = candidate[c] & load[c][k];
        soon[c] = candidate[c] & near_q[c][k];
      end
      spilled = spill_pending_q & ~spill_discard & (spill_slot_q == 3'(k));

      best = 3'd7;
      pick[k] = 2'd3;
      for (int c = 2; c >= 0; c--) begin
        if (soon[c] & (distance_q[c][k] <= best)) begin
          best = distance_q[c][k];
          pick[k] = 2'(c);
        end
      end
      if (|forced) begin
        pick[k] = forced[0] ? 2'd0 : (forced[1] ? 2'd1 : 2'd2);
      end else if (spilled) begin
        pick[k] = 2'd3;
      end else if (~(|soon)) begin
        pick[k] = candidate[0] ? 2'd0 : (candidate[1] ? 2'd1 : 2'd2);
      end

      read_here[k] = read_request[k % 4] & (read_bank[k % 4] == 1'(k / 4));
      has_write[k] = (|candidate) | spilled;
      macro_write[k] = has_write[k] & ~read_here[k];
      if (macro_write[k]) begin
        if (pick[k] == 2'd3) begin
          spill_written = 1'b1;
        end else begin
          written[pick[k]][k] = 1'b1;
        end
      end
    end
  end

  // slots
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        if (load[c][k]) begin
          slot_data_q[c][k] <= load_data[c][k];
          slot_word_q[c][k] <= load_word[c][k];
          slot_lap_q[c][k] <= load_lap[c][k];
        end
        if (rst | region_load) begin
          slot_pending_q[c][k] <= 1'b0;
          slot_spec_q[c][k] <= 1'b0;
        end else if (load[c][k]) begin
          slot_pending_q[c][k] <= 1'b1;
          slot_spec_q[c][k] <= load_spec[c][k];
        end else begin
          if (written[c][k] | discard[c][k]) begin
            slot_pending_q[c][k] <= 1'b0;
          end
          if (pay_commit[c]) begin
            slot_spec_q[c][k] <= 1'b0;
          end
        end
      end
    end
  end

  // spill slot
  always_comb begin
    spill_class_n = spill_class_q;
    spill_slot_n = spill_slot_q;
    spill_lap_n = spill_lap_q;
    for (int c = 2; c >= 0; c--) begin
      if (collide[c]) begin
        spill_class_n = 2'(c);
        spill_slot_n = collide_slot[c];
        spill_lap_n = collide_lap[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    spill_class_q <= spill_class_n;
    spill_slot_q <= spill_slot_n;
    spill_lap_q <= spill_lap_n;
    if (spill_load) begin
      for (int c = 2; c >= 0; c--) begin
        if (collide[c]) begin
          spill_data_q <= pay_data[1024*c +: 128];
          spill_word_q <= collide_word[c];
        end
      end
    end
    if (rst | region_load) begin
      spill_pending_q <= 1'b0;
      spill_spec_q <= 1'b0;
    end else if (spill_load) begin
      spill_pending_q <= 1'b1;
      spill_spec_q <= collide[0] ? collide_spec[0] : (collide[1] ? collide_spec[1] : collide_spec[2]);
    end else begin
      if (spill_written | spill_discard) begin
        spill_pending_q <= 1'b0;
      end
      for (int c = 0; c < 3; c++) begin
        if (pay_commit[c] & (spill_class_q == 2'(c))) begin
          spill_spec_q <= 1'b0;
        end
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      empty_q <= 1'b1;
      base_q <= '0;
      size_q <= '0;
      wptr_q <= '0;
      wend_q <= '0;
      wseq_q <= '0;
      cptr_q <= '0;
      cend_q <= '0;
      cseq_q <= '0;
      fseq_q <= '0;
      near_q <= '0;
      distance_q <= '0;
    end else if (region_load) begin
      phase_q <= ~phase_q;
      empty_q <= 1'b1;
      for (int c = 0; c < 3; c++) begin
        base_q[c] <= region_base[11*c +: 11];
        size_q[c] <= region_size[12*c +: 12];
        wptr_q[c] <= region_base[11*c +: 11];
        wend_q[c] <= region_size[12*c +: 12];
        cptr_q[c] <= region_base[11*c +: 11];
        cend_q[c] <= region_size[12*c +: 12];
        {distance_q[c], near_q[c]} <= reach(region_base[11*c +: 3], 3'd7, region_size[12*c + 2]);
      end
      wseq_q <= '0;
      cseq_q <= '0;
      fseq_q <= '0;
    end else begin
      phase_q <= ~phase_q;
      empty_q <= (cseq_n[0] == fseq_n[0]) & (cseq_n[1] == fseq_n[1]) & (cseq_n[2] == fseq_n[2]);
      wptr_q <= wptr_n;
      wend_q <= wend_n;
      wseq_q <= wseq_n;
      cptr_q <= cptr_n;
      cend_q <= cend_n;
      cseq_q <= cseq_n;
      fseq_q <= fseq_n;
      for (int c = 0; c < 3; c++) begin
        {distance_q[c], near_q[c]} <= reach(next_slot[c], next_left[c], size_q[c][2]);
      end
    end
  end

  // Register every macro input next to its macro with no logic after the flop. Write data loads
  // whenever a write is queued, read or not, to keep the read request off its enable.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        macro_ce_q[k] <= 1'b0;
        macro_we_q[k] <= 1'b0;
      end else begin
        macro_ce_q[k] <= has_write[k] | read_here[k];
        macro_we_q[k] <= macro_write[k];
      end
      if (read_here[k]) begin
        macro_addr_q[k] <= read_row[8*(k % 4) +: 8];
      end else begin
        macro_addr_q[k] <= pick[k][1] ? (pick[k][0] ? spill_word_q : slot_word_q[2][k]) : (pick[k][0] ? slot_word_q[1][k] : slot_word_q[0][k]);
      end
      if (has_write[k]) begin
        macro_wdata_q[k] <= pick[k][1] ? (pick[k][0] ? spill_data_q : slot_data_q[2][k]) : (pick[k][0] ? slot_data_q[1][k] : slot_data_q[0][k]);
      end
    end
  end

  // macros, bank b slice s
  rxtl_sram_256x128 u_ram_b0_s0 (
    .clk   (clk),
    .ce    (macro_ce_q[0]),
    .we    (macro_we_q[0]),
    .addr  (macro_addr_q[0]),
    .wdata (macro_wdata_q[0]),
    .rdata (macro_rdata[0])
  );

  rxtl_sram_256x128 u_ram_b0_s1 (
    .clk   (clk),
    .ce    (macro_ce_q[1]),
    .we    (macro_we_q[1]),
    .addr  (macro_addr_q[1]),
    .wdata (macro_wdata_q[1]),
    .rdata (macro_rdata[1])
  );

  rxtl_sram_256x128 u_ram_b0_s2 (
    .clk   (clk),
    .ce    (macro_ce_q[2]),
    .we    (macro_we_q[2]),
    .addr  (macro_addr_q[2]),
    .wdata (macro_wdata_q[2]),
    .rdata (macro_rdata[2])
  );

  rxtl_sram_256x128 u_ram_b0_s3 (
    .clk   (clk),
    .ce    (macro_ce_q[3]),
    .we    (macro_we_q[3]),
    .addr  (macro_addr_q[3]),
    .wdata (macro_wdata_q[3]),
    .rdata (macro_rdata[3])
  );

  rxtl_sram_256x128 u_ram_b1_s0 (
    .clk   (clk),
    .ce    (macro_ce_q[4]),
    .we    (macro_we_q[4]),
    .addr  (macro_addr_q[4]),
    .wdata (macro_wdata_q[4]),
    .rdata (macro_rdata[4])
  );

  rxtl_sram_256x128 u_ram_b1_s1 (
    .clk   (clk),
    .ce    (macro_ce_q[5]),
    .we    (macro_we_q[5]),
    .addr  (macro_addr_q[5]),
    .wdata (macro_wdata_q[5]),
    .rdata (macro_rdata[5])
  );

  rxtl_sram_256x128 u_ram_b1_s2 (
    .clk   (clk),
    .ce    (macro_ce_q[6]),
    .we    (macro_we_q[6]),
    .addr  (macro_addr_q[6]),
    .wdata (macro_wdata_q[6]),
    .rdata (macro_rdata[6])
  );

  rxtl_sram_256x128 u_ram_b1_s3 (
    .clk   (clk),
    .ce    (macro_ce_q[7]),
    .we    (macro_we_q[7]),
    .addr  (macro_addr_q[7]),
    .wdata (macro_wdata_q[7]),
    .rdata (macro_rdata[7])
  );

  // register read data beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue_q <= '0;
      read_done_q <= '0;
      issue_bank_q <= '0;
      read_bank_q <= '0;
    end else begin
      read_issue_q <= read_request;
      read_done_q <= read_issue_q;
      issue_bank_q <= read_bank;
      read_bank_q <= issue_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (read_done_q[s]) begin
        slice_q[s] <= read_bank_q[s] ? macro_rdata[4 + s] : macro_rdata[s];
      end
    end
  end

  // Register the unwritten flags from the next state of the slots, so that the east output reads
  // them straight from flops.
  always_comb begin
    logic spill_held;
    spill_held = spill_load | (spill_pending_q & ~(spill_written | spill_discard));
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        logic held;
        logic lap;
        held = load[c][k] | (slot_pending_q[c][k] & ~(written[c][k] | discard[c][k]));
        lap = load[c][k] ? load_lap[c][k] : slot_lap_q[c][k];
        for (int l = 0; l < 2; l++) begin
          unwritten_n[16*c + 2*k + l] = (held & (lap == 1'(l))) |
                                        (spill_held & (spill_class_n == 2'(c)) & (spill_slot_n == 3'(k)) & (spill_lap_n == 1'(l)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | region_load) begin
      unwritten_q <= '0;
    end else begin
      unwritten_q <= unwritten_n;
    end
  end

  // outputs
  always_comb begin
    slot_unwritten = unwritten_q;
    for (int s = 0; s < 4; s++) begin
      slice_data[128*s +: 128] = slice_q[s];
    end
    payload_empty = empty_q;
  end

endmodule
