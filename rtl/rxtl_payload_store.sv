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
  logic [2:0][2:0]         wleft_q;
  logic [2:0][2:0]         cleft_q;
  logic [2:0][28:0]        land_w_q;
  logic [2:0][28:0]        land_c_q;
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
  logic [2:0][2:0]         cleft_n;
  logic [2:0][28:0]        land_w_n;
  logic [2:0][28:0]        land_c_n;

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
  logic [7:0][3:0]         select;
  logic [7:0][2:0]         forced_select;
  logic [7:0][3:0]         queued_select;
  logic [7:0]              spill_chosen;
  logic [2:0][7:0]         pending_n;
  logic                    spill_written;

  // saturate a distance to the region end at 7 quads
  function automatic logic [2:0] near_end(input logic [11:0] to_end);
    return (to_end[11:3] == '0) ? to_end[2:0] : 3'd7;
  endfunction

  // Work out where quads 0 to 4 land from the low pointer bits and the saturated distance to the
  // region end. Quads 0 to 4 only need to know whether the end is within 4 quads.
  function automatic logic [28:0] landing(input logic [2:0] ptr, input logic [2:0] left, input logic odd);
    logic [1:0]      first;
    logic [3:0][1:0] index;
    logic [7:0]      own_bank;
    logic [7:0]      extra_slot;
    logic [3:0]      post;
    logic            last_post;
    logic            last_bank;
    first = ptr[1:0];
    for (int s = 0; s < 4; s++) begin
      logic bank;
      index[s] = 2'(s) - first;
      post[s] = left <= {1'b0, index[s]};
      bank = ptr[2] ^ (2'(s) < first) ^ (post[s] & odd);
      own_bank[s] = ~bank;
      own_bank[s + 4] = bank;
    end
    last_post = left <= 3'd4;
    last_bank = ~ptr[2] ^ (last_post & odd);
    for (int k = 0; k < 8; k++) begin
      extra_slot[k] = (first == 2'(k % 4)) & (last_bank == 1'(k / 4));
    end
    return {index, own_bank, extra_slot, post, last_post};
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
      logic [3:0]        count_above;
      logic [3:0][127:0] quad;
      logic [3:0]        lap;
      logic [3:0]        covered;
      logic [127:0]      last_quad;
      logic              last_valid;
      logic              last_lap;
      logic              last_covered;
      logic [3:0]        lap_sum;
      logic [28:0]       land_w;
      logic [28:0]       land_c;
      logic [3:0][1:0]   index;
      logic [7:0]        own_bank;
      logic [7:0]        extra_slot;
      logic [3:0]        post;
      logic              last_post;
      logic [7:0]        load_w;
      logic [7:0]        load_c;
      logic [7:0][4:0]   take_w;
      logic [7:0][4:0]   take_c;
      logic              small_a;
      logic              wrap;
      logic              commit_wrap;
      logic [4:0]        left;
      logic [4:0]        commit_left;
      logic [2:0]        commit_slot;
      logic [7:0]        next_word;

      count = pay_count[4*c +: 4];
      commit_count = pay_commit_count[4*c +: 4];
      wptr_a = pay_rollback[c] ? cptr_q[c] : wptr_q[c];
      wend_a = pay_rollback[c] ? cend_q[c] : wend_q[c];
      wseq_a = pay_rollback[c] ? cseq_q[c] : wseq_q[c];
      for (int i = 0; i < 4; i++) begin
        count_above[i] = count > 4'(i);
      end
      last_valid = count > 4'd4;

      // both pointer sets land from registers, and the rollback chooses late
      land_w = land_w_q[c];
      land_c = land_c_q[c];
      {index, own_bank, extra_slot, post, last_post} = pay_rollback[c] ? land_c : land_w;

      // Decide the loads and the quad of each slot for both pointer sets. A slot takes quad 4 when it
      // is the extra slot, unless its own quad arrives and quad 4 does not.
      for (int k = 0; k < 8; k++) begin
        logic [28:0] land;
        for (int set = 0; set < 2; set++) begin
          logic [3:0][1:0] set_index;
          logic [7:0]      set_own;
          logic [7:0]      set_extra;
          logic            set_load;
          logic [4:0]      set_take;
          land = (set == 0) ? land_w : land_c;
          {set_index, set_own, set_extra} = land[28:5];
          set_load = (set_own[k] & count_above[set_index[k % 4]]) | (set_extra[k] & last_valid);
          set_take[4] = set_extra[k] & (~set_own[k] | last_valid);
          for (int q = 0; q < 4; q++) begin
            set_take[q] = ~set_take[4] & (set_index[k % 4] == 2'(q));
          end
          if (set == 0) begin
            load_w[k] = set_load;
            take_w[k] = set_take;
          end else begin
            load_c[k] = set_load;
            take_c[k] = set_take;
          end
        end
      end

      for (int q = 0; q < 4; q++) begin
        quad[q] = pay_data[1024*c + 128*q +: 128];
      end
      last_quad = pay_data[1024*c + 512 +: 128];

      // Tag the quad of each slice. Past the region end the bank flips when the region holds an odd
      // number of groups.
      for (int s = 0; s < 4; s++) begin
        lap_sum = wseq_a[3:0] + 4'(index[s]);
        lap[s] = lap_sum[3];
        covered[s] = pay_commit[c] & ({2'b00, index[s]} < commit_count);
      end
      lap_sum = wseq_a[3:0] + 4'd4;
      last_lap = lap_sum[3];
      last_covered = pay_commit[c] & (commit_count > 4'd4);
      next_word = wptr_a[10:3] + 8'd1;

      // Each slot takes the quad of its slice and bank. When quads 0 and 4 meet in one slot, the slot keeps
      // quad 4 and quad 0 spills, so that a slot always holds the latest quad of its addresses.
      for (int k = 0; k < 8; k++) begin
        logic extra;
        logic [4:0] take;
        logic [7:0] pre_word;
        logic [7:0] post_word;
        extra = last_valid & extra_slot[k];
        take = pay_rollback[c] ? take_c[k] : take_w[k];
        pre_word = (3'(k) < wptr_a[2:0]) ? next_word : wptr_a[10:3];
        post_word = base_q[c][10:3] + 8'(base_q[c][2] & (k < 4));
        load[c][k] = pay_rollback[c] ? load_c[k] : load_w[k];
        load_data[c][k] = ({128{take[0]}} & quad[0]) | ({128{take[1]}} & quad[1]) | ({128{take[2]}} & quad[2]) |
                          ({128{take[3]}} & quad[3]) | ({128{take[4]}} & last_quad);
        load_word[c][k] = (extra ? last_post : post[k % 4]) ? post_word : pre_word;
        load_lap[c][k] = extra ? last_lap : lap[k % 4];
        load_spec[c][k] = ~(extra ? last_covered : covered[k % 4]);
      end

      // Quads 0 and 4 meet when the region holds an odd number of groups and its end is 1 to 4 quads
      // ahead, and then always in the slot at the write pointer.
      if (last_valid & size_q[c][2] & (pay_rollback[c] ? (cleft_q[c] != '0) & (cleft_q[c] <= 3'd4)
                                                        : (wleft_q[c] != '0) & (wleft_q[c] <= 3'd4))) begin
        collide[c] = 1'b1;
        collide_slot[c] = wptr_a[2:0];
        collide_word[c] = wptr_a[10:3];
        collide_lap[c] = wseq_a[3];
        collide_spec[c] = ~(pay_commit[c] & (commit_count != '0));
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
      land_w_n[c] = landing(next_slot[c], next_left[c], size_q[c][2]);

      // commit
      cptr_n[c] = cptr_q[c];
      cend_n[c] = cend_q[c];
      cseq_n[c] = cseq_q[c];
      cleft_n[c] = cleft_q[c];
      land_c_n[c] = land_c_q[c];
      commit_left = wend_a[4:0] - {1'b0, commit_count};
      commit_slot = (wptr_a[2:0] + commit_count[2:0]) ^ {commit_wrap & size_q[c][2], 2'b00};
      if (pay_commit[c]) begin
        cptr_n[c] = (commit_wrap ? wptr_a - size_q[c][10:0] : wptr_a) + 11'(commit_count);
        cend_n[c] = (commit_wrap ? wend_a + size_q[c] : wend_a) - 12'(commit_count);
        cseq_n[c] = wseq_a + 12'(commit_count);
        cleft_n[c] = (small_a & ~commit_wrap & (commit_left[4:3] == 2'b00)) ? commit_left[2:0] : 3'd7;
        land_c_n[c] = landing(commit_slot, cleft_n[c], size_q[c][2]);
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

  // Pick one write per macro. The order among queued slots comes from registers, so the rollback,
  // the loads and the read request only act on the last gates.
  always_comb begin
    spill_written = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] candidate;
      logic [2:0] forced;
      logic [2:0] soon;
      logic [2:0] nearest;
      logic [2:0] first_forced;
      logic [2:0] first_candidate;
      logic       spilled;
      logic [3:0] queued_choice;
      logic [3:0] choice;

      for (int c = 0; c < 3; c++) begin
        candidate[c] = slot_pending_q[c][k] & ~discard[c][k];
        forced[c] = candidate[c] & load[c][k];
        soon[c] = candidate[c] & near_q[c][k];
      end
      spilled = spill_pending_q & ~spill_discard & (spill_slot_q == 3'(k));

      // nearest reload first, the lower class on a tie
      for (int c = 0; c < 3; c++) begin
        nearest[c] = soon[c];
        for (int other = 0; other < 3; other++) begin
          if (other < c) begin
            nearest[c] = nearest[c] & ~(soon[other] & (distance_q[other][k] <= distance_q[c][k]));
          end else if (other > c) begin
            nearest[c] = nearest[c] & ~(soon[other] & (distance_q[other][k] < distance_q[c][k]));
          end
        end
      end

      // A slot that reloads in this cycle goes first, and the other choices wait for it at the last gate.
      first_forced = {~forced[0] & ~forced[1] & forced[2], ~forced[0] & forced[1], forced[0]};
      first_candidate = {~candidate[0] & ~candidate[1], ~candidate[0] & candidate[1], candidate[0]};
      if (spilled) begin
        queued_choice = 4'b1000;
      end else if (|soon) begin
        queued_choice = {1'b0, nearest};
      end else begin
        queued_choice = {1'b0, first_candidate};
      end
      choice = (|forced) ? {1'b0, first_forced} : queued_choice;
      forced_select[k] = first_forced;
      queued_select[k] = queued_choice;
      select[k] = choice;
      spill_chosen[k] = choice[3];

      read_here[k] = read_request[k % 4] & (read_bank[k % 4] == 1'(k / 4));
      has_write[k] = (|candidate) | spilled;
      macro_write[k] = has_write[k] & ~read_here[k];
      spill_written = spill_written | (macro_write[k] & choice[3]);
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
        end else begin
          slot_pending_q[c][k] <= pending_n[c][k];
          if (load[c][k]) begin
            slot_spec_q[c][k] <= load_spec[c][k];
          end else if (pay_commit[c]) begin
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
      wleft_q <= '0;
      cleft_q <= '0;
      for (int c = 0; c < 3; c++) begin
        land_w_q[c] <= landing(3'd0, 3'd0, 1'b0);
        land_c_q[c] <= landing(3'd0, 3'd0, 1'b0);
      end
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
        wleft_q[c] <= near_end(region_size[12*c +: 12]);
        cleft_q[c] <= near_end(region_size[12*c +: 12]);
        land_w_q[c] <= landing(region_base[11*c +: 3], near_end(region_size[12*c +: 12]), region_size[12*c + 2]);
        land_c_q[c] <= landing(region_base[11*c +: 3], near_end(region_size[12*c +: 12]), region_size[12*c + 2]);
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
      // The saturated distances skip the region size after a wrap. That is exact because a region
      // holds at least 32 quads and at most 15 arrive.
      wleft_q <= next_left;
      cleft_q <= cleft_n;
      land_w_q <= land_w_n;
      land_c_q <= land_c_n;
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
        macro_addr_q[k] <= ({8{select[k][0]}} & slot_word_q[0][k]) | ({8{select[k][1]}} & slot_word_q[1][k]) |
                           ({8{select[k][2]}} & slot_word_q[2][k]) | ({8{select[k][3]}} & spill_word_q);
      end
      if (has_write[k]) begin
        macro_wdata_q[k] <= (|forced_select[k]) ?
                            (({128{forced_select[k][0]}} & slot_data_q[0][k]) | ({128{forced_select[k][1]}} & slot_data_q[1][k]) |
                             ({128{forced_select[k][2]}} & slot_data_q[2][k])) :
                            (({128{queued_select[k][0]}} & slot_data_q[0][k]) | ({128{queued_select[k][1]}} & slot_data_q[1][k]) |
                             ({128{queued_select[k][2]}} & slot_data_q[2][k]) | ({128{queued_select[k][3]}} & spill_data_q));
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
  // Work out the flags for a macro that reads and for one that writes, and let the read request
  // choose last. Only a spill slot on macro k can be written by macro k.
  always_comb begin
    logic spill_kept;
    logic spill_left;
    spill_kept = spill_load | (spill_pending_q & ~spill_discard);
    spill_left = spill_load | (spill_pending_q & ~spill_discard & ~(|(has_write & spill_chosen)));
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        logic kept;
        logic left;
        logic lap;
        logic spill_here;
        kept = load[c][k] | (slot_pending_q[c][k] & ~discard[c][k]);
        left = load[c][k] | (slot_pending_q[c][k] & ~discard[c][k] & ~(has_write[k] & select[k][c]));
        lap = load[c][k] ? load_lap[c][k] : slot_lap_q[c][k];
        spill_here = (spill_class_n == 2'(c)) & (spill_slot_n == 3'(k));
        pending_n[c][k] = read_here[k] ? kept : left;
        for (int l = 0; l < 2; l++) begin
          unwritten_n[16*c + 2*k + l] = read_here[k] ?
                                        ((kept & (lap == 1'(l))) | (spill_kept & spill_here & (spill_lap_n == 1'(l)))) :
                                        ((left & (lap == 1'(l))) | (spill_left & spill_here & (spill_lap_n == 1'(l))));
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
