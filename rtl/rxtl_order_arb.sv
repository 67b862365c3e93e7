// Header order arbiter

module rxtl_order_arb (
  input  logic         clk,
  input  logic         rst,

  // results
  input  logic [3:0]   res_valid,
  input  logic [511:0] res_hdr,
  input  logic [7:0]   res_class,
  input  logic [3:0]   res_drop,

  // fabric flow control and payload room
  input  logic         fab_ready_p,
  input  logic         fab_ready_np,
  input  logic         fab_ready_cpl,
  input  logic         issue_room,

  // header queues, class c in field c
  output logic [11:0]  push,
  output logic [2:0]   pop,
  input  logic [2:0]   head_valid,
  input  logic [383:0] head_hdr,
  input  logic [26:0]  head_ptr,
  input  logic [26:0]  tail_ptr,

  // issue
  output logic         issue_valid,
  output logic [1:0]   issue_class,
  output logic [127:0] issue_hdr,
  output logic [8:0]   issue_quads,
  output logic         free_hdr_valid,
  output logic [1:0]   free_hdr_class,
  output logic         hdr_empty
);

  // hash of the ID in dword 1 [31:16]
  function automatic logic [3:0] id_hash(input logic [127:0] hdr);
    return hdr[95:92] ^ hdr[91:88] ^ hdr[87:84] ^ hdr[83:80];
  endfunction

  // Length 0 means 1024 dwords, which the wrap of Length - 1 gives for free.
  function automatic logic [8:0] quads_of(input logic with_data, input logic [9:0] length);
    logic [9:0] last;
    last = length - 10'd1;
    return with_data ? {1'b0, last[9:2]} + 9'd1 : 9'd0;
  endfunction

  // register the ready inputs
  logic [2:0] ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 3'b000;
    end else begin
      ready <= {fab_ready_cpl, fab_ready_np, fab_ready_p};
    end
  end

  // sort the results by class
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++) begin
        push[4*c+k] = res_valid[k] && !res_drop[k] && (res_class[2*k +: 2] == 2'(c));
      end
    end
  end

  // count P arrivals ahead of each slot
  logic [2:0] p_before [5];
  logic [8:0] p_head;
  logic [8:0] p_tail;
  logic [8:0] p_count;
  logic [8:0] p_mark [4];

  always_comb begin
    p_before[0] = 3'd0;
    for (int k = 0; k < 4; k++) begin
      p_before[k+1] = p_before[k] + 3'(push[k]);
    end
    p_head = head_ptr[8:0];
    p_tail = tail_ptr[8:0];
    for (int k = 0; k < 4; k++) begin
      p_mark[k] = p_tail + 9'(p_before[k]);
    end
  end

  // Queued P entries, so that the window test needs no subtraction of
  // pointers in the pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      p_count <= 9'd0;
    end else begin
      p_count <= p_count + 9'(p_before[4]) - 9'(pop[0]);
    end
  end

  // count queued P entries per ID hash
  logic [3:0] p_head_hash;
  logic [2:0] hash_add [16];
  logic [8:0] hash_sum [16];
  logic [8:0] hash_count [16];
  logic       hash_zero [16];

  always_comb begin
    p_head_hash = id_hash(head_hdr[127:0]);
    for (int i = 0; i < 16; i++) begin
      hash_add[i] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        if (push[k] && (id_hash(res_hdr[128*k +: 128]) == 4'(i))) begin
          hash_add[i] = hash_add[i] + 3'd1;
        end
      end
      hash_sum[i] = hash_count[i] + 9'(hash_add[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        hash_count[i] <= 9'd0;
        hash_zero[i] <= 1'b1;
      end else if (pop[0] && (p_head_hash == 4'(i))) begin
        hash_count[i] <= hash_sum[i] - 9'd1;
        hash_zero[i] <= hash_sum[i] == 9'd1;
      end else begin
        hash_count[i] <= hash_sum[i];
        hash_zero[i] <= hash_sum[i] == 9'd0;
      end
    end
  end

  // ordering state of NP (x = 0) and Cpl (x = 1)
  // Each entry keeps the P tail at its arrival as its barrier. The entry is
  // satisfied when P entry barrier - 1 has left the window [p_head, p_tail),
  // that is when (barrier - 1 - p_head) mod 512 >= p_count.
  logic [8:0] barrier [2][256];
  logic [8:0] gap [2];
  logic [8:0] satisfied [2];
  logic       known [2];

  for (genvar x = 0; x < 2; x++) begin : g_order
    localparam int C = x + 1;

    logic [3:0] arrive;
    logic [8:0] tail;
    logic [8:0] head;
    logic [1:0] offset [4];
    logic [2:0] arrivals;
    logic [8:0] lane_mark [4];
    logic [255:0] at_tail;
    logic [7:0] head_next;
    logic [8:0] mark_head;
    logic [8:0] mark_next;
    logic [8:0] mark_check;
    logic [8:0] lag;
    logic       behind;
    logic [10:0] check_sum;
    logic       check_above;
    logic       check_fresh;
    logic       advance;
    logic [8:0] lead;
    logic       known_same;
    logic       known_pop;
    logic       known_step;

    // place arrivals
    always_comb begin
      arrive = push[4*C +: 4];
      tail = tail_ptr[9*C +: 9];
      head = head_ptr[9*C +: 9];
      offset[0] = 2'd0;
      for (int k = 1; k < 4; k++) begin
        offset[k] = offset[k-1] + 2'(arrive[k-1]);
      end
      arrivals = 3'(arrive[0]) + 3'(arrive[1]) + 3'(arrive[2]) + 3'(arrive[3]);
      for (int m = 0; m < 4; m++) begin
        lane_mark[m] = 9'd0;
        for (int k = 0; k < 4; k++) begin
          if (arrive[k] && ((tail[1:0] + offset[k]) == 2'(m))) begin
            lane_mark[m] = p_mark[k];
          end
        end
      end
      for (int i = 0; i < 256; i++) begin
        at_tail[i] = tail[7:0] == 8'(i);
      end
    end

    // Arrivals of one cycle have consecutive indices, so entry i takes the
    // value of lane i mod 4 when it is one of the next arrivals after tail.
    always_ff @(posedge clk) begin
      for (int i = 0; i < 256; i++) begin
        if ((at_tail[i] && arrivals > 3'd0) || (at_tail[(i+255)%256] && arrivals > 3'd1) || (at_tail[(i+254)%256] && arrivals > 3'd2) || (at_tail[(i+253)%256] && arrivals > 3'd3)) begin
          barrier[x][i] <= lane_mark[i%4];
        end
      end
    end

    // Keep head + 1 in a register of its own, so that no incrementer sits
    // in front of the barrier read.
    always_ff @(posedge clk) begin
      if (rst) begin
        head_next <= 8'd1;
      end else begin
        head_next <= head_next + 8'(pop[C]);
      end
    end

    // read the barriers
    always_comb begin
      mark_head = barrier[x][head[7:0]];
      mark_next = barrier[x][head_next];
      mark_check = barrier[x][satisfied[x][7:0]];
    end

    // Precompute the head test for the next cycle, selected late by the
    // pick: gap is barrier - 1 - p_head of the entry that will be at head.
    always_ff @(posedge clk) begin
      if (pop[C]) begin
        gap[x] <= mark_next + ~p_head;
      end else if (pop[0]) begin
        gap[x] <= mark_head + ~p_head - 9'd1;
      end else begin
        gap[x] <= mark_head + ~p_head;
      end
    end

    // step the satisfied pointer
    // The window test of the entry at the pointer is folded into one sum:
    // (barrier - 1 - p_head) mod 512 >= p_count exactly when
    // barrier + ~p_head + ~p_count + 1 reaches 512, or 1024 when the
    // barrier is above p_head.
    // A pointer that fell behind head (the head left on an exception) is
    // pulled up to head, because its slot may be reused after 256 arrivals.
    always_comb begin
      lag = head - satisfied[x];
      behind = (lag != 9'd0) && !lag[8];
      check_sum = {2'b00, mark_check} + {2'b00, ~p_head} + {2'b00, ~p_count} + 11'd1;
      check_above = mark_check > p_head;
      check_fresh = check_above ? check_sum[10] : (check_sum[10] || check_sum[9]);
      advance = !behind && (satisfied[x] != tail) && check_fresh;
      lead = satisfied[x] - head;
      known_same = (lead != 9'd0) && (lead <= 9'd256);
      known_pop = (lead != 9'd0) && (lead != 9'd1) && (lead <= 9'd257);
      known_step = lead <= 9'd255;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        satisfied[x] <= 9'd0;
        known[x] <= 1'b0;
      end else if (behind) begin
        satisfied[x] <= head;
        known[x] <= 1'b0;
      end else begin
        satisfied[x] <= satisfied[x] + 9'(advance);
        if (advance) begin
          known[x] <= pop[C] ? known_same : known_step;
        end else begin
          known[x] <= pop[C] ? known_pop : known_same;
        end
      end
    end
  end

  // test the heads
  logic [127:0] hdr [3];
  logic [2:0]   allowed;
  logic [2:0]   want;
  logic         fresh [2];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      hdr[c] = head_hdr[128*c +: 128];
    end
    for (int x = 0; x < 2; x++) begin
      fresh[x] = gap[x] >= p_count;
    end
    allowed[0] = 1'b1;
    allowed[1] = known[0] || fresh[0] || (hdr[1][114] && hash_zero[id_hash(hdr[1])]);
    allowed[2] = known[1] || fresh[1] || hdr[2][109] || (hdr[2][114] && hash_zero[id_hash(hdr[2])]);
    want = head_valid & ready & allowed & {3{issue_room && !rst}};
  end

  // pick round robin, starting after the class served last
  logic [1:0] last;
  logic [2:0] grant;

  always_comb begin
    case (last)
      2'd0: grant = want[1] ? 3'b010 : (want[2] ? 3'b100 : (want[0] ? 3'b001 : 3'b000));
      2'd1: grant = want[2] ? 3'b100 : (want[0] ? 3'b001 : (want[1] ? 3'b010 : 3'b000));
      default: grant = want[0] ? 3'b001 : (want[1] ? 3'b010 : (want[2] ? 3'b100 : 3'b000));
    endcase
    pop = grant;
  end

  // register the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_class <= 2'd0;
      last <= 2'd2;
    end else begin
      issue_valid <= grant != 3'b000;
      issue_class <= {grant[2], grant[1]};
      if (grant != 3'b000) begin
        last <= {grant[2], grant[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_hdr <= (grant[0] ? hdr[0] : 128'd0) | (grant[1] ? hdr[1] : 128'd0) | (grant[2] ? hdr[2] : 128'd0);
    issue_quads <= (grant[0] ? quads_of(hdr[0][126], hdr[0][105:96]) : 9'd0) | (grant[1] ? quads_of(hdr[1][126], hdr[1][105:96]) : 9'd0) | (grant[2] ? quads_of(hdr[2][126], hdr[2][105:96]) : 9'd0);
  end

  assign free_hdr_valid = issue_valid;
  assign free_hdr_class = issue_class;
  assign hdr_empty = (head_ptr == tail_ptr) && !issue_valid;

endmodule
