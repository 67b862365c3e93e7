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
  output logic [3:0]    read_grant,
  output logic [7:0]    write_plan,
  output logic [23:0]   slot_pending,
  output logic [23:0]   slot_lap,
  output logic [511:0]  slice_data,

  // held payload
  input  logic [8:0]    free_data_quads,
  output logic          payload_empty
);

  // region and pointer state
  logic [2:0][10:0]        base_q;
  logic [2:0][11:0]        size_q;
  logic [2:0][11:0]        end_q;
  logic [2:0][10:0]        wptr_q;
  logic [2:0][11:0]        wseq_q;
  logic [2:0][10:0]        cptr_q;
  logic [2:0][11:0]        cseq_q;
  logic [2:0][11:0]        fseq_q;
  logic                    phase_q;
  logic                    empty_q;

  // staging slots, class by sequence mod 8
  logic [2:0][7:0][127:0]  slot_data_q;
  logic [2:0][7:0][8:0]    slot_group_q;
  logic [2:0][7:0]         slot_pending_q;
  logic [2:0][7:0]         slot_lap_q;
  logic [2:0][7:0][1:0]    slot_age_q;

  // slice read registers
  logic [3:0]              read_done_q;
  logic [3:0]              read_bank_q;
  logic [3:0][127:0]       slice_q;

  // per-class next state
  logic [2:0][10:0]        wptr_n;
  logic [2:0][11:0]        wseq_n;
  logic [2:0][10:0]        cptr_n;
  logic [2:0][11:0]        cseq_n;
  logic [2:0][11:0]        fseq_n;

  // slot controls
  logic [2:0][7:0]         discard;
  logic [2:0][7:0]         load;
  logic [2:0][7:0]         urgent;
  logic [2:0][7:0]         written;
  logic [2:0][7:0]         near;
  logic [2:0][7:0]         paired;
  logic [2:0][7:0][2:0]    slot_distance;
  logic [2:0][7:0][127:0]  load_data;
  logic [2:0][7:0][8:0]    load_group;
  logic [2:0][7:0]         load_lap;

  // macro ports
  logic [7:0]              macro_ce;
  logic [7:0]              macro_we;
  logic [7:0][7:0]         macro_addr;
  logic [7:0][127:0]       macro_wdata;
  logic [7:0][127:0]       macro_rdata;
  logic [7:0]              macro_write;

  // input alignment and pointers
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [10:0]      wptr_a;
      logic [11:0]      wseq_a;
      logic [11:0]      spec;
      logic [3:0]       count;
      logic [3:0]       commit_count;
      logic [8:0]       last_group;
      logic [8:0]       base_group;
      logic [2:0][8:0]  group;
      logic [11:0]      sum;
      logic [7:0][138:0] stage0;
      logic [7:0][138:0] stage1;
      logic [7:0][138:0] stage2;
      logic [7:0][138:0] stage3;

      count = pay_count[4*c +: 4];
      commit_count = pay_commit_count[4*c +: 4];
      spec = wseq_q[c] - cseq_q[c];

      // drop speculative slots on rollback
      for (int k = 0; k < 8; k++) begin
        logic [2:0] back;
        back = wseq_q[c][2:0] - 3'd1 - 3'(k);
        discard[c][k] = pay_rollback[c] & slot_pending_q[c][k] & ((spec > 12'd7) | (back < spec[2:0]));
      end

      // rewind
      wptr_a = pay_rollback[c] ? cptr_q[c] : wptr_q[c];
      wseq_a = pay_rollback[c] ? cseq_q[c] : wseq_q[c];

      // groups of four quads that the append can touch
      last_group = 9'(end_q[c][11:2] - 10'd1);
      base_group = base_q[c][10:2];
      group[0] = wptr_a[10:2];
      group[1] = (group[0] == last_group) ? base_group : group[0] + 9'd1;
      group[2] = (group[1] == last_group) ? base_group : group[1] + 9'd1;

      // tag each input quad
      for (int i = 0; i < 8; i++) begin
        logic [3:0] offset;
        logic [3:0] seq_low;
        offset = {2'b00, wptr_a[1:0]} + 4'(i);
        seq_low = wseq_a[3:0] + 4'(i);
        stage0[i][138] = 4'(i) < count;
        stage0[i][137] = seq_low[3];
        stage0[i][136:128] = group[offset[3:2]];
        stage0[i][127:0] = pay_data[1024*c + 128*i +: 128];
      end

      // rotate quads onto slots by the sequence number
      for (int k = 0; k < 8; k++) begin
        stage1[k] = wseq_a[0] ? stage0[(k + 7) % 8] : stage0[k];
      end
      for (int k = 0; k < 8; k++) begin
        stage2[k] = wseq_a[1] ? stage1[(k + 6) % 8] : stage1[k];
      end
      for (int k = 0; k < 8; k++) begin
        stage3[k] = wseq_a[2] ? stage2[(k + 4) % 8] : stage2[k];
      end
      for (int k = 0; k < 8; k++) begin
        load[c][k] = stage3[k][138];
        load_lap[c][k] = stage3[k][137];
        load_group[c][k] = stage3[k][136:128];
        load_data[c][k] = stage3[k][127:0];
        urgent[c][k] = stage3[k][138] & slot_pending_q[c][k] & ~discard[c][k];
      end

      // append
      sum = {1'b0, wptr_a} + 12'(count);
      wptr_n[c] = (sum >= end_q[c]) ? 11'(sum - size_q[c]) : sum[10:0];
      wseq_n[c] = wseq_a + 12'(count);

      // commit
      sum = {1'b0, wptr_a} + 12'(commit_count);
      cptr_n[c] = cptr_q[c];
      cseq_n[c] = cseq_q[c];
      if (pay_commit[c]) begin
        cptr_n[c] = (sum >= end_q[c]) ? 11'(sum - size_q[c]) : sum[10:0];
        cseq_n[c] = wseq_a + 12'(commit_count);
      end

      // count quads that left
      fseq_n[c] = fseq_q[c] + 12'(free_data_quads[3*c +: 3]);
    end
  end

  // slots that the next five quads of their class would reload
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        logic [2:0] distance;
        distance = 3'(k) - wseq_q[c][2:0];
        slot_distance[c][k] = distance;
        near[c][k] = slot_pending_q[c][k] & (distance < 3'd5);
      end

      // two slots of one class on one macro (a wrap of a region that is not a multiple of eight)
      for (int k = 0; k < 8; k++) begin
        logic sibling_bank;
        sibling_bank = load[c][k ^ 4] ? load_group[c][k ^ 4][0] : slot_group_q[c][k ^ 4][0];
        paired[c][k] = slot_pending_q[c][k] & ~discard[c][k] & (load[c][k ^ 4] | (slot_pending_q[c][k ^ 4] & ~discard[c][k ^ 4])) & (sibling_bank == slot_group_q[c][k][0]);
      end
    end
  end

  // macro scheduling, bank b writes when the phase equals b
  always_comb begin
    written = '0;
    for (int m = 0; m < 8; m++) begin
      logic       bank;
      logic [5:0] candidate;
      logic [5:0] planned;
      logic [5:0] forced;
      logic [5:0] aged;
      logic [5:0] risky;
      logic [5:0] risky_planned;
      logic [5:0] soonest;
      logic [5:0] double;
      logic [5:0][2:0] distance;
      logic [5:0] choice;
      logic [1:0] pick_class;
      logic       pick_half;
      logic       read_here;
      logic [2:0][127:0] half_data;
      logic [2:0][8:0]   half_group;
      int         s;

      s = m % 4;
      bank = 1'(m / 4);

      // candidates: three classes, two slots each
      for (int j = 0; j < 6; j++) begin
        int c;
        int k;
        c = j / 2;
        k = s + 4 * (j % 2);
        planned[j] = slot_pending_q[c][k] & (slot_group_q[c][k][0] == bank);
        candidate[j] = planned[j] & ~discard[c][k];
        forced[j] = urgent[c][k] & (slot_group_q[c][k][0] == bank);
        aged[j] = candidate[j] & slot_age_q[c][k][1];
        risky_planned[j] = planned[j] & near[c][k];
        risky[j] = candidate[j] & near[c][k];
        distance[j] = slot_distance[c][k];
        double[j] = candidate[j] & paired[c][k];
      end

      // a slot about to be reloaded must go now, even in a read phase
      read_here = read_request[s] & (read_bank[s] == bank);
      write_plan[m] = ((phase_q == bank) & (|planned)) | (|risky_planned);
      macro_write[m] = (|forced) | (|double) | (|risky) | ((phase_q == bank) & (|candidate)) | ((|candidate) & ~read_here);

      // forced, then paired, then near reuse, then aged; the slot that its class reaches first
      choice = (|forced) ? forced : ((|double) ? double : ((|risky) ? risky : ((|aged) ? aged : candidate)));
      for (int j = 0; j < 6; j++) begin
        soonest[j] = choice[j];
        for (int i = 0; i < 6; i++) begin
          if ((i != j) & choice[i] & (distance[i] < distance[j])) begin
            soonest[j] = 1'b0;
          end
        end
      end
      pick_class = 2'd0;
      pick_half = 1'b0;
      for (int j = 5; j >= 0; j--) begin
        if (soonest[j]) begin
          pick_class = 2'(j / 2);
          pick_half = 1'(j % 2);
        end
      end
      if (macro_write[m]) begin
        written[pick_class][s + 4 * pick_half] = 1'b1;
      end

      // write data
      for (int c = 0; c < 3; c++) begin
        half_data[c] = pick_half ? slot_data_q[c][s + 4] : slot_data_q[c][s];
        half_group[c] = pick_half ? slot_group_q[c][s + 4] : slot_group_q[c][s];
      end
      macro_wdata[m] = (pick_class == 2'd0) ? half_data[0] : ((pick_class == 2'd1) ? half_data[1] : half_data[2]);

      // port controls
      macro_we[m] = macro_write[m];
      macro_ce[m] = macro_write[m] | read_here;
      if (macro_write[m]) begin
        macro_addr[m] = (pick_class == 2'd0) ? half_group[0][8:1] : ((pick_class == 2'd1) ? half_group[1][8:1] : half_group[2][8:1]);
      end else begin
        macro_addr[m] = read_row[8*s +: 8];
      end
    end

    // grant reads on macros that do not write
    for (int s = 0; s < 4; s++) begin
      read_grant[s] = read_request[s] & ~macro_write[4 * read_bank[s] + s];
    end
  end

  // slots
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        if (load[c][k]) begin
          slot_data_q[c][k] <= load_data[c][k];
          slot_group_q[c][k] <= load_group[c][k];
          slot_lap_q[c][k] <= load_lap[c][k];
        end
        if (rst | region_load) begin
          slot_pending_q[c][k] <= 1'b0;
          slot_age_q[c][k] <= 2'd0;
        end else if (load[c][k]) begin
          slot_pending_q[c][k] <= 1'b1;
          slot_age_q[c][k] <= 2'd0;
        end else if (written[c][k] | discard[c][k]) begin
          slot_pending_q[c][k] <= 1'b0;
        end else if (slot_pending_q[c][k] & (slot_age_q[c][k] != 2'd3)) begin
          slot_age_q[c][k] <= slot_age_q[c][k] + 2'd1;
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
      end_q <= '0;
      wptr_q <= '0;
      wseq_q <= '0;
      cptr_q <= '0;
      cseq_q <= '0;
      fseq_q <= '0;
    end else if (region_load) begin
      phase_q <= ~phase_q;
      empty_q <= 1'b1;
      for (int c = 0; c < 3; c++) begin
        base_q[c] <= region_base[11*c +: 11];
        size_q[c] <= region_size[12*c +: 12];
        end_q[c] <= {1'b0, region_base[11*c +: 11]} + region_size[12*c +: 12];
        wptr_q[c] <= region_base[11*c +: 11];
        cptr_q[c] <= region_base[11*c +: 11];
      end
      wseq_q <= '0;
      cseq_q <= '0;
      fseq_q <= '0;
    end else begin
      phase_q <= ~phase_q;
      empty_q <= (cseq_n[0] == fseq_n[0]) & (cseq_n[1] == fseq_n[1]) & (cseq_n[2] == fseq_n[2]);
      wptr_q <= wptr_n;
      wseq_q <= wseq_n;
      cptr_q <= cptr_n;
      cseq_q <= cseq_n;
      fseq_q <= fseq_n;
    end
  end

  // macros, bank b slice s
  rxtl_sram_256x128 u_ram_b0_s0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  rxtl_sram_256x128 u_ram_b0_s1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  rxtl_sram_256x128 u_ram_b0_s2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  rxtl_sram_256x128 u_ram_b0_s3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  rxtl_sram_256x128 u_ram_b1_s0 (
    .clk   (clk),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata (macro_wdata[4]),
    .rdata (macro_rdata[4])
  );

  rxtl_sram_256x128 u_ram_b1_s1 (
    .clk   (clk),
    .ce    (macro_ce[5]),
    .we    (macro_we[5]),
    .addr  (macro_addr[5]),
    .wdata (macro_wdata[5]),
    .rdata (macro_rdata[5])
  );

  rxtl_sram_256x128 u_ram_b1_s2 (
    .clk   (clk),
    .ce    (macro_ce[6]),
    .we    (macro_we[6]),
    .addr  (macro_addr[6]),
    .wdata (macro_wdata[6]),
    .rdata (macro_rdata[6])
  );

  rxtl_sram_256x128 u_ram_b1_s3 (
    .clk   (clk),
    .ce    (macro_ce[7]),
    .we    (macro_we[7]),
    .addr  (macro_addr[7]),
    .wdata (macro_wdata[7]),
    .rdata (macro_rdata[7])
  );

  // register read data beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done_q <= '0;
      read_bank_q <= '0;
    end else begin
      read_done_q <= read_grant;
      read_bank_q <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (read_done_q[s]) begin
        slice_q[s] <= read_bank_q[s] ? macro_rdata[4 + s] : macro_rdata[s];
      end
    end
  end

  // outputs
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      slot_pending[8*c +: 8] = slot_pending_q[c];
      slot_lap[8*c +: 8] = slot_lap_q[c];
    end
    for (int s = 0; s < 4; s++) begin
      slice_data[128*s +: 128] = slice_q[s];
    end
    payload_empty = empty_q;
  end

endmodule
