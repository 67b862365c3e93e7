// TLP aligner

module rxtl_aligner (
  input  logic          clk,
  input  logic          rst,

  // beats
  input  logic          beat_valid,
  input  logic [511:0]  beat_data,
  input  logic [63:0]   beat_mark,
  input  logic          beat_flush,

  // ECRC checker
  output logic [15:0]   crc_start,
  output logic          crc_valid1,
  output logic          crc_carried1,
  output logic          crc_nostart1,
  output logic          crc_open1,
  output logic [15:0]   crc_end0_1,
  input  logic [15:0]   crc_pos_ok,
  input  logic          crc_carried_ok,

  // header decoders
  output logic [639:0]  slot_hdr,
  output logic [39:0]   slot_count,
  output logic [4:0]    slot_gap,
  output logic [4:0]    slot_parity,
  output logic [4:0]    slot_cut,
  output logic [4:0]    slot_flush,
  output logic [4:0]    slot_ecrc_ok,
  input  logic [9:0]    dec_class,
  input  logic [4:0]    dec_drop,
  input  logic [19:0]   dec_err,
  input  logic [44:0]   dec_quads,

  // results
  output logic [3:0]    res_valid,
  output logic [511:0]  res_hdr,
  output logic [7:0]    res_class,
  output logic [3:0]    res_drop,
  output logic [15:0]   res_err,
  output logic [35:0]   res_quads,

  // payload streams
  output logic [2:0]    pay_rollback,
  output logic [11:0]   pay_count,
  output logic [3071:0] pay_data,
  output logic [2:0]    pay_commit,
  output logic [11:0]   pay_commit_count
);

  // Pieces of a beat: piece 0 is the TLP carried in from earlier beats,
  // pieces 1 to 4 are the TLPs started by the first four start marks.
  // Decoder slot k checks piece k. Five pieces can end in one beat, and the
  // output stage packs them into four result slots.

  function automatic logic [1:0] class_of(logic fmt1, logic [4:0] kind);
    if (kind[4:1] == 4'b0101) begin
      return 2'd2;
    end else if (kind[4:3] == 2'b10 || (kind == 5'b00000 && fmt1)) begin
      return 2'd0;
    end
    return 2'd1;
  endfunction

  function automatic logic [3:0] index_of(logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int p = 0; p < 16; p++) begin
      if (onehot[p]) begin
        index = index | 4'(p);
      end
    end
    return index;
  endfunction

  // A piece covers a run of dwords, so its last dword is where the run stops.
  function automatic logic [3:0] index_of_last(logic [15:0] run);
    return index_of(run & ~(run >> 1));
  endfunction

  // Start counts are thermometer codes, bit i set for more than i starts.
  function automatic logic [3:0] add_counts(logic [3:0] low, logic [3:0] high);
    logic [3:0] total;
    for (int i = 0; i < 4; i++) begin
      total[i] = low[i] | high[i];
      for (int j = 0; j < i; j++) begin
        total[i] = total[i] | (low[j] & high[i - 1 - j]);
      end
    end
    return total;
  endfunction

  // -------------------------------------------------------------------
  // Cycle 1: marks, starts and pieces

  logic [15:0] dw_valid;
  logic [15:0] dw_start;
  logic [15:0] dw_end;
  logic [15:0] dw_bad;
  logic [1:0]  dw_class [16];
  logic [15:0] start_at   [4];
  logic [15:0] piece_mask [5];
  logic [15:0] end_before;
  logic        ends_at  [5][16];
  logic [4:0]  exists;
  logic [15:0] in_tlp;
  logic [15:0] in_piece   [5];
  logic [4:0]  ended;
  logic [4:0]  cut;
  logic [4:0]  open;
  logic [4:0]  term;
  logic        flush_cut;
  logic [3:0]  last      [5];
  logic [3:0]  first     [5];
  logic [4:0]  busy;
  logic [2:0]  skip0;
  logic [4:0]  gap;
  logic [4:0]  parity;
  logic [4:0]  fmt1;
  logic [4:0]  hdr4;
  logic [4:0]  td;
  logic [1:0]  cls       [5];

  logic        any_start;
  logic [9:0]  start_length;
  logic        tail_open;
  logic [7:0]  tail_count;
  logic        tail_gap;
  logic        tail_parity;
  logic        tail_fmt1;
  logic        tail_hdr4;
  logic        tail_td;
  logic [1:0]  tail_class;

  logic        carried_open;
  logic [7:0]  carried_count;
  logic        carried_gap;
  logic        carried_parity;
  logic        carried_fmt1;
  logic        carried_hdr4;
  logic        carried_td;
  logic [1:0]  carried_class;

  // decode marks
  // Marks are taken as they stand, and beat_valid gates only the pieces and
  // the carried state, to keep it off the long paths.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      dw_valid[p] = beat_mark[4 * p];
      dw_start[p] = dw_valid[p] && beat_mark[4 * p + 1];
      dw_end[p] = dw_valid[p] && beat_mark[4 * p + 2];
      dw_bad[p] = dw_valid[p] && (beat_mark[4 * p + 3] ^ (^beat_data[32 * p +: 32]));
    end
  end

  // find the first four starts and the piece of every dword
  // Starts after the fourth open no piece. A beat that holds them is outside
  // the interface, and its last TLP gets no defined verdict.
  always_comb begin
    logic [3:0] seen [5][16];
    for (int p = 0; p < 16; p++) begin
      seen[0][p] = {3'b000, dw_start[p]};
    end
    // A count over dwords 0 to p never exceeds p + 1, so its upper bits are
    // cleared, which removes starts from offsets where they cannot occur.
    for (int level = 0; level < 4; level++) begin
      for (int p = 0; p < 16; p++) begin
        if (p >= (1 << level)) begin
          seen[level + 1][p] = add_counts(seen[level][(p + 16 - (1 << level)) % 16], seen[level][p]);
        end else begin
          seen[level + 1][p] = seen[level][p];
        end
        for (int i = 0; i < 4; i++) begin
          if (i > p) begin
            seen[level + 1][p][i] = 1'b0;
          end
        end
      end
    end
    for (int p = 0; p < 16; p++) begin
      logic [3:0] prior;
      logic [3:0] upto;
      prior = p > 0 ? seen[4][(p + 15) % 16] : 4'b0000;
      upto = seen[4][p];
      start_at[0][p] = dw_start[p] && !prior[0];
      start_at[1][p] = dw_start[p] && prior[0] && !prior[1];
      start_at[2][p] = dw_start[p] && prior[1] && !prior[2];
      start_at[3][p] = dw_start[p] && prior[2] && !prior[3];
      piece_mask[0][p] = !upto[0];
      piece_mask[1][p] = upto[0] && !upto[1];
      piece_mask[2][p] = upto[1] && !upto[2];
      piece_mask[3][p] = upto[2] && !upto[3];
      piece_mask[4][p] = upto[3];
    end
  end

  // mark the dwords up to the end of each piece
  // Ends are ORed from the latest start on, as a segmented prefix. Every
  // start mark cuts it, so that it runs beside the start count.
  always_comb begin
    logic cut_at   [5][16];
    for (int p = 0; p < 16; p++) begin
      cut_at[0][p] = dw_start[p];
      ends_at[0][p] = dw_end[p];
    end
    for (int level = 0; level < 4; level++) begin
      for (int p = 0; p < 16; p++) begin
        if (p >= (1 << level)) begin
          cut_at[level + 1][p] = cut_at[level][p] || cut_at[level][(p + 16 - (1 << level)) % 16];
          ends_at[level + 1][p] = ends_at[level][p] || (!cut_at[level][p] && ends_at[level][(p + 16 - (1 << level)) % 16]);
        end else begin
          cut_at[level + 1][p] = cut_at[level][p];
          ends_at[level + 1][p] = ends_at[level][p];
        end
      end
    end
    for (int p = 0; p < 16; p++) begin
      end_before[p] = p > 0 && !dw_start[p] && ends_at[4][(p + 15) % 16];
    end
  end

  assign exists[0] = carried_open;
  assign exists[1] = beat_valid && |start_at[0];
  assign exists[2] = beat_valid && |start_at[1];
  assign exists[3] = beat_valid && |start_at[2];
  assign exists[4] = beat_valid && |start_at[3];
  assign flush_cut = beat_flush && carried_open;

  // A dword past a start always has its piece, so only piece 0 needs the
  // carried state.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      in_tlp[p] = !end_before[p] && (carried_open || !piece_mask[0][p]);
    end
  end

  // terminate each piece
  // A piece has ended when the end prefix is set on the dword before the
  // next start, or on dword 15 for the last piece.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic next;
      next = k < 4 ? exists[(k + 1) % 5] : 1'b0;
      ended[k] = 1'b0;
      if (next) begin
        for (int p = 1; p < 16; p++) begin
          if (start_at[k % 4][p] && ends_at[4][p - 1]) begin
            ended[k] = 1'b1;
          end
        end
      end else begin
        ended[k] = ends_at[4][15];
      end
      ended[k] = ended[k] && exists[k] && beat_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic next;
      next = k < 4 ? exists[(k + 1) % 5] : 1'b0;
      in_piece[k] = beat_valid ? in_tlp & piece_mask[k] : 16'd0;
      cut[k] = exists[k] && !ended[k] && next;
      open[k] = exists[k] && !ended[k] && !next && !beat_flush;
      term[k] = ended[k] || cut[k];
      last[k] = index_of_last(in_piece[k]);
      gap[k] = |(in_piece[k] & ~dw_valid);
      parity[k] = |(in_piece[k] & dw_bad);
    end
    term[0] = term[0] || flush_cut;
    gap[0] = gap[0] || carried_gap;
    parity[0] = parity[0] || carried_parity;
  end

  // find the first and last dword of each piece
  always_comb begin
    first[0] = 4'd0;
    for (int k = 1; k < 5; k++) begin
      first[k] = index_of(start_at[k - 1]);
    end
    for (int k = 0; k < 5; k++) begin
      busy[k] = |in_piece[k];
    end
  end

  // find the header dwords of the carried TLP still to come
  always_comb begin
    logic [7:0] header_dwords;
    header_dwords = carried_hdr4 ? 8'd4 : 8'd3;
    if (carried_count >= header_dwords) begin
      skip0 = 3'd0;
    end else begin
      skip0 = 3'(header_dwords - carried_count);
    end
  end

  // classify every dword as a possible header dword 0
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      dw_class[p] = class_of(beat_data[32 * p + 30], beat_data[32 * p + 24 +: 5]);
    end
  end

  // select the fields of each header dword 0
  always_comb begin
    fmt1[0] = carried_fmt1;
    hdr4[0] = carried_hdr4;
    td[0] = carried_td;
    cls[0] = carried_class;
    for (int k = 1; k < 5; k++) begin
      logic [31:0] dword0;
      dword0 = '0;
      for (int p = 0; p < 16; p++) begin
        if (start_at[k - 1][p]) begin
          dword0 = dword0 | beat_data[32 * p +: 32];
        end
      end
      fmt1[k] = dword0[30];
      hdr4[k] = dword0[29];
      td[k] = dword0[15];
      cls[k] = '0;
      for (int p = 0; p < 16; p++) begin
        if (start_at[k - 1][p]) begin
          cls[k] = cls[k] | dw_class[p];
        end
      end
    end
  end

  // follow the TLP that stays open
  // This runs from the marks alone, apart from the pieces, to keep the loop
  // through the carried state short.
  always_comb begin
    logic [15:0] tail;
    logic [15:0] last_start;
    logic [31:0] dword0;
    logic [8:0]  total;
    for (int p = 0; p < 16; p++) begin
      tail[p] = !(|(dw_start & ~((16'd2 << p) - 16'd1)));
    end
    last_start = dw_start & tail;
    dword0 = '0;
    for (int p = 0; p < 16; p++) begin
      if (last_start[p]) begin
        dword0 = dword0 | beat_data[32 * p +: 32];
      end
    end
    any_start = |dw_start;
    start_length = dword0[9:0];
    tail_open = (any_start || carried_open) && !ends_at[4][15];
    total = {1'b0, carried_count} + 9'd16;
    if (any_start) begin
      tail_count = 8'd16 - {4'd0, index_of(last_start)};
      tail_gap = |(tail & ~dw_valid);
      tail_parity = |(tail & dw_bad);
      tail_fmt1 = dword0[30];
      tail_hdr4 = dword0[29];
      tail_td = dword0[15];
      tail_class = '0;
      for (int p = 0; p < 16; p++) begin
        if (last_start[p]) begin
          tail_class = tail_class | dw_class[p];
        end
      end
    end else begin
      tail_count = total[8] ? 8'hFF : total[7:0];
      tail_gap = carried_gap || !(&dw_valid);
      tail_parity = carried_parity || |dw_bad;
      tail_fmt1 = carried_fmt1;
      tail_hdr4 = carried_hdr4;
      tail_td = carried_td;
      tail_class = carried_class;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_open <= 1'b0;
    end else if (beat_valid) begin
      carried_open <= tail_open;
    end else if (beat_flush) begin
      carried_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && tail_open) begin
      carried_count <= tail_count;
      carried_gap <= tail_gap;
      carried_parity <= tail_parity;
      carried_fmt1 <= tail_fmt1;
      carried_hdr4 <= tail_hdr4;
      carried_td <= tail_td;
      carried_class <= tail_class;
    end
  end

  // The checker cuts at every start mark, which differs from the pieces only
  // in a beat with more than four starts.
  assign crc_start = dw_start;

  logic          valid1;
  logic          flush1;
  logic [511:0]  data1;
  logic [15:0]   dw_valid1;
  logic [15:0]   start_at1   [4];
  logic [15:0]   in_piece1   [5];
  logic [4:0]    has_end1;
  logic [1:0]    exists1;
  logic [4:0]    cut1;
  logic [4:0]    open1;
  logic [4:0]    term1;
  logic [2:0]    skip0_1;
  logic [4:0]    ecrc_end1;
  logic [4:0]    fmt1_1;
  logic [3:0]    first1      [5];
  logic [3:0]    last1       [5];
  logic [4:0]    busy1;
  logic [7:0]    count_before1;
  logic [4:0]    gap1;
  logic [4:0]    parity1;
  logic [4:0]    hdr4_1;
  logic [1:0]    cls1        [5];
  logic [2:0]    have1;
  logic [9:0]    start_length1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= beat_valid || beat_flush;
    end
  end

  always_ff @(posedge clk) begin
    flush1 <= flush_cut;
    data1 <= beat_data;
    dw_valid1 <= dw_valid;
    start_at1 <= start_at;
    in_piece1 <= in_piece;
    for (int k = 0; k < 5; k++) begin
      has_end1[k] <= |(in_piece[k] & dw_end);
    end
    exists1 <= exists[1:0];
    cut1 <= cut;
    open1 <= open;
    term1 <= term;
    skip0_1 <= skip0;
    for (int k = 0; k < 5; k++) begin
      ecrc_end1[k] <= ended[k] && td[k];
    end
    fmt1_1 <= fmt1;
    first1 <= first;
    last1 <= last;
    busy1 <= busy;
    count_before1 <= carried_count;
    gap1 <= gap;
    parity1 <= parity;
    hdr4_1 <= hdr4;
    cls1 <= cls;
    have1 <= carried_count > 8'd3 ? 3'd4 : carried_count[2:0];
    start_length1 <= start_length;
  end

  assign crc_valid1 = valid1;
  assign crc_carried1 = exists1[0];
  assign crc_nostart1 = !exists1[1];
  assign crc_open1 = |open1;
  // The end mark of a piece is always on its last dword, because the dwords
  // after an end belong to no piece.
  assign crc_end0_1 = has_end1[0] ? 16'd1 << last1[0] : 16'd0;

  // -------------------------------------------------------------------
  // Cycle 2: payload lengths and quads

  logic [7:0]  count     [5];
  logic [1:0]  carry_count;
  logic [1:0]  lane0;
  logic [4:0]  pay_len   [5];
  logic [4:0]  pay_first [5];
  logic [4:0]  pay_last  [5];
  logic [4:0]  pay_some;
  logic [4:0]  fill      [5];
  logic [5:0]  fill_up   [5];
  logic [2:0]  nquads    [5];
  logic [3:0]  quads01;
  logic [3:0]  quads23;
  logic [8:0]  start_credit;

  // count dwords, saturating
  always_comb begin
    logic [8:0] total;
    for (int k = 0; k < 5; k++) begin
      count[k] = busy1[k] ? {3'd0, {1'b0, last1[k]} - {1'b0, first1[k]} + 5'd1} : 8'd0;
    end
    total = {1'b0, count_before1} + {1'b0, count[0]};
    count[0] = total[8] ? 8'hFF : total[7:0];
  end

  assign lane0 = exists1[0] ? carry_count : 2'd0;

  // count the payload dwords of each piece
  // The payload runs from past the header to the last dword, or to the one
  // before it when that is the ECRC.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [5:0] span;
      logic [5:0] skip;
      logic [5:0] lane;
      skip = k == 0 ? {3'd0, skip0_1} : (hdr4_1[k] ? 6'd4 : 6'd3);
      lane = k == 0 ? {4'd0, lane0} : 6'd0;
      span = {2'b00, last1[k]} - {2'b00, first1[k]} + 6'd1 - skip - {5'd0, ecrc_end1[k]};
      if (busy1[k] && fmt1_1[k] && !span[5]) begin
        pay_len[k] = span[4:0];
      end else begin
        pay_len[k] = 5'd0;
      end
      // add the carry and round up in the same sum
      fill_up[k] = {2'b00, last1[k]} - {2'b00, first1[k]} + 6'd4 - skip - {5'd0, ecrc_end1[k]} + lane;
      if (!(busy1[k] && fmt1_1[k] && !span[5])) begin
        fill_up[k] = lane + 6'd3;
      end
      pay_first[k] = {1'b0, first1[k]} + skip[4:0];
      pay_last[k] = {1'b0, last1[k]} - {4'd0, ecrc_end1[k]};
      pay_some[k] = busy1[k] && fmt1_1[k] && !(last1[k] == 4'd0 && ecrc_end1[k]);
    end
  end

  // lay the pieces out in quads
  // The open piece sends whole quads only and keeps the rest as carry.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fill[k] = pay_len[k] + (k == 0 ? {3'd0, lane0} : 5'd0);
      if (open1[k]) begin
        nquads[k] = fill[k][4:2];
      end else begin
        nquads[k] = fill_up[k][4:2];
      end
    end
    quads01 = {1'b0, nquads[0]} + {1'b0, nquads[1]};
    quads23 = {1'b0, nquads[2]} + {1'b0, nquads[3]};
  end

  // work out the data credits of the TLP started last
  always_comb begin
    if (start_length1 == 10'd0) begin
      start_credit = 9'd256;
    end else begin
      start_credit = {1'b0, start_length1[9:2]} + {8'd0, start_length1[1:0] != 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      carry_count <= 2'd0;
      for (int k = 0; k < 5; k++) begin
        if (open1[k]) begin
          carry_count <= fill[k][1:0];
        end
      end
    end
  end

  logic          valid2;
  logic          flush2;
  logic [511:0]  data2;
  logic [15:0]   dw_valid2;
  logic [15:0]   start_at2   [4];
  logic [15:0]   in_piece2   [5];
  logic [4:0]    has_end2;
  logic [3:0]    last2       [5];
  logic          carried2;
  logic [4:0]    cut2;
  logic [4:0]    open2;
  logic [4:0]    term2;
  logic [7:0]    count2      [5];
  logic [4:0]    gap2;
  logic [4:0]    parity2;
  logic [4:0]    hdr4_2;
  logic [1:0]    cls2        [5];
  logic [2:0]    have2;
  logic [4:0]    pay_first2  [5];
  logic [4:0]    pay_last2   [5];
  logic [4:0]    pay_some2;
  logic [1:0]    lane0_2;
  logic [3:0]    quads01_2;
  logic [3:0]    quads23_2;
  logic [2:0]    nquads2     [5];
  logic [8:0]    start_credit2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    flush2 <= flush1;
    data2 <= data1;
    dw_valid2 <= dw_valid1;
    start_at2 <= start_at1;
    in_piece2 <= in_piece1;
    has_end2 <= has_end1;
    last2 <= last1;
    carried2 <= exists1[0];
    cut2 <= cut1;
    open2 <= open1;
    term2 <= term1;
    count2 <= count;
    gap2 <= gap1;
    parity2 <= parity1;
    hdr4_2 <= hdr4_1;
    cls2 <= cls1;
    have2 <= have1;
    pay_first2 <= pay_first;
    pay_last2 <= pay_last;
    pay_some2 <= pay_some;
    lane0_2 <= lane0;
    quads01_2 <= quads01;
    quads23_2 <= quads23;
    nquads2 <= nquads;
    start_credit2 <= start_credit;
  end

  // -------------------------------------------------------------------
  // Cycle 3: header windows, first half of the payload shifter

  logic [31:0]  window  [5][4];
  logic [31:0]  carried_hdr [4];
  logic [3:0]   quad_base2 [6];
  logic [4:0]   shift     [5];
  logic [15:0]  pay_pos;
  logic [4:0]   distance  [16];
  logic [4:0]   owner     [5];
  logic [4:0]   partial;
  logic         net_valid  [19];
  logic [31:0]  net_data   [19];
  logic [4:0]   net_dist   [19];
  logic         shift_valid [19];
  logic [31:0]  shift_data  [19];
  logic [4:0]   shift_dist  [19];
  logic [8:0]   credit_left;
  logic [8:0]   credit_open;
  logic [9:0]   credit_rest;
  logic [3:0]   open_base;
  logic [2:0]   open_quads;

  // cut the header windows
  // Gaps and dwords past the end of a piece read as zero, and so does
  // dword 3 of a three-dword header.
  always_comb begin
    for (int k = 1; k < 5; k++) begin
      for (int j = 0; j < 4; j++) begin
        window[k][j] = '0;
        for (int p = j; p < 16; p++) begin
          if (start_at2[k - 1][p - j] && in_piece2[k][p] && dw_valid2[p] && (j < 3 || hdr4_2[k])) begin
            window[k][j] = window[k][j] | data2[32 * p +: 32];
          end
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      window[0][j] = '0;
      if (3'(j) < have2) begin
        window[0][j] = carried_hdr[j];
      end
      for (int p = 0; p <= j; p++) begin
        if (3'(j - p) == have2 && in_piece2[0][p] && dw_valid2[p] && (j < 3 || hdr4_2[0])) begin
          window[0][j] = window[0][j] | data2[32 * p +: 32];
        end
      end
    end
  end

  // keep the header of the open TLP
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (valid2 && open2[k]) begin
        carried_hdr <= window[k];
      end
    end
  end

  // shift each piece to its first quad
  always_comb begin
    quad_base2[0] = 4'd0;
    quad_base2[1] = {1'b0, nquads2[0]};
    quad_base2[2] = quads01_2;
    quad_base2[3] = quads01_2 + {1'b0, nquads2[2]};
    quad_base2[4] = quads01_2 + quads23_2;
    quad_base2[5] = quad_base2[4] + {1'b0, nquads2[4]};
    for (int k = 0; k < 5; k++) begin
      shift[k] = 5'd3 + pay_first2[k] - {quad_base2[k][2:0], 2'b00} - (k == 0 ? {3'd0, lane0_2} : 5'd0);
    end
  end

  // mark payload dwords with their shift
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      pay_pos[p] = 1'b0;
      distance[p] = 5'd0;
      for (int k = 0; k < 5; k++) begin
        if (in_piece2[k][p]) begin
          pay_pos[p] = pay_some2[k] && 5'(p) >= pay_first2[k] && 5'(p) <= pay_last2[k];
          distance[p] = shift[k];
        end
      end
    end
  end

  // mark the owner of each combined quad
  always_comb begin
    partial = '0;
    for (int j = 0; j < 5; j++) begin
      for (int k = 0; k < 5; k++) begin
        owner[j][k] = quad_base2[k] <= 4'(j) && 4'(j) < quad_base2[k + 1];
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (open2[k]) begin
        for (int j = 0; j < 5; j++) begin
          partial[j] = quad_base2[k + 1] == 4'(j);
        end
      end
    end
  end

  // count the data credits of the open TLP
  // Only one TLP is open at a time, so one count serves every class. A TLP
  // that carries more dwords than its Length, or gaps, must not write past
  // the credits the link reserved for it, to avoid running over payload
  // queued ahead of it in the region.
  always_comb begin
    credit_open = open2[0] ? credit_left : start_credit2;
    open_base = 4'd0;
    open_quads = 3'd0;
    for (int k = 0; k < 5; k++) begin
      if (open2[k]) begin
        open_base = open_base | quad_base2[k];
        open_quads = open_quads | nquads2[k];
      end
    end
    credit_rest = {1'b0, credit_open} - {7'd0, open_quads};
  end

  always_ff @(posedge clk) begin
    if (valid2 && |open2) begin
      credit_left <= credit_rest[9] ? 9'd0 : credit_rest[8:0];
    end
  end

  // shift payload dwords by 1
  // Shifts never decrease along the beat, so no two dwords meet.
  always_comb begin
    for (int i = 0; i < 19; i++) begin
      net_valid[i] = i >= 3 ? pay_pos[(i + 13) % 16] : 1'b0;
      net_data[i] = i >= 3 ? data2[32 * ((i + 13) % 16) +: 32] : 32'd0;
      net_dist[i] = i >= 3 ? distance[(i + 13) % 16] : 5'd0;
    end
    for (int i = 0; i < 19; i++) begin
      logic stay;
      logic move;
      stay = net_valid[i] && !net_dist[i][0];
      move = i + 1 < 19 ? net_valid[(i + 1) % 19] && net_dist[(i + 1) % 19][0] : 1'b0;
      shift_valid[i] = stay || move;
      shift_data[i] = (stay ? net_data[i] : 32'd0) | (move ? net_data[(i + 1) % 19] : 32'd0);
      shift_dist[i] = (stay ? net_dist[i] : 5'd0) | (move ? net_dist[(i + 1) % 19] : 5'd0);
    end
  end

  logic          valid3;
  logic          carried3;
  logic [31:0]   slot_window3 [5][4];
  logic [4:0]    slot_valid3;
  logic [7:0]    slot_count3  [5];
  logic [4:0]    slot_gap3;
  logic [4:0]    slot_parity3;
  logic [4:0]    slot_cut3;
  logic          slot_flush3;
  logic [15:0]   slot_end3    [5];
  logic          shift_valid3 [19];
  logic [31:0]   shift_data3  [19];
  logic [3:0]    shift_dist3  [19];
  logic [4:0]    open3;
  logic [4:0]    term3;
  logic [1:0]    cls3         [5];
  logic [4:0]    owner3       [5];
  logic [4:0]    partial3;
  logic [2:0]    nquads3      [5];
  logic [3:0]    open_base3;
  logic [2:0]    open_room3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    carried3 <= carried2;
    slot_window3 <= window;
    slot_valid3 <= term2;
    slot_count3 <= count2;
    slot_gap3 <= gap2;
    slot_parity3 <= parity2;
    slot_cut3 <= cut2;
    slot_flush3 <= flush2;
    for (int k = 0; k < 5; k++) begin
      slot_end3[k] <= has_end2[k] ? 16'd1 << last2[k] : 16'd0;
    end
    for (int i = 0; i < 19; i++) begin
      shift_valid3[i] <= shift_valid[i];
      shift_data3[i] <= shift_data[i];
      shift_dist3[i] <= shift_dist[i][4:1];
    end
    open3 <= open2;
    term3 <= term2;
    cls3 <= cls2;
    owner3 <= owner;
    partial3 <= partial;
    nquads3 <= nquads2;
    open_base3 <= open_base;
    open_room3 <= credit_open[8:3] != 6'd0 ? 3'd7 : credit_open[2:0];
  end

  // -------------------------------------------------------------------
  // Cycle 4: second half of the shifter, carry, verdicts

  logic [31:0] merged [20];
  logic [31:0] carry  [3];
  logic [4:0]  accept;
  logic [4:0]  over_credit;

  // shift by 2, 4, 8 and 16, then merge the carry into quad 0
  always_comb begin
    logic        stage_valid [5][19];
    logic [31:0] stage_data  [5][19];
    logic [3:0]  stage_dist  [5][19];
    for (int i = 0; i < 19; i++) begin
      stage_valid[0][i] = shift_valid3[i];
      stage_data[0][i] = shift_data3[i];
      stage_dist[0][i] = shift_dist3[i];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 19; i++) begin
        logic stay;
        logic move;
        stay = stage_valid[level][i] && !stage_dist[level][i][level];
        move = i + (2 << level) < 19 ? stage_valid[level][(i + (2 << level)) % 19] && stage_dist[level][(i + (2 << level)) % 19][level] : 1'b0;
        stage_valid[level + 1][i] = stay || move;
        stage_data[level + 1][i] = (stay ? stage_data[level][i] : 32'd0) | (move ? stage_data[level][(i + (2 << level)) % 19] : 32'd0);
        stage_dist[level + 1][i] = (stay ? stage_dist[level][i] : 4'd0) | (move ? stage_dist[level][(i + (2 << level)) % 19] : 4'd0);
      end
    end
    for (int i = 0; i < 20; i++) begin
      merged[i] = i < 19 ? stage_data[4][i % 19] : 32'd0;
      if (i < 3 && carried3) begin
        merged[i] = merged[i] | carry[i % 3];
      end
    end
  end

  // keep the partial quad of the open TLP
  always_ff @(posedge clk) begin
    if (valid3 && |open3) begin
      for (int l = 0; l < 3; l++) begin
        carry[l] <= '0;
        for (int j = 0; j < 5; j++) begin
          if (partial3[j]) begin
            carry[l] <= merged[4 * j + l];
          end
        end
      end
    end
  end

  // header decoder inputs
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      slot_hdr[128 * k +: 128] = {slot_window3[k][0], slot_window3[k][1], slot_window3[k][2], slot_window3[k][3]};
      slot_count[8 * k +: 8] = slot_count3[k];
      if (k == 0) begin
        slot_ecrc_ok[k] = crc_carried_ok;
      end else begin
        slot_ecrc_ok[k] = |(crc_pos_ok & slot_end3[k]);
      end
    end
  end

  assign slot_gap = slot_gap3;
  assign slot_parity = slot_parity3;
  assign slot_cut = slot_cut3;
  assign slot_flush = {4'b0000, slot_flush3};

  assign accept = slot_valid3 & ~dec_drop;

  // find the quads of the open TLP past its data credits
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      over_credit[j] = |open3 && 4'(j) >= open_base3 + {1'b0, open_room3};
    end
  end

  logic          valid4;
  logic [4:0]    res_valid4;
  logic [639:0]  res_hdr4;
  logic [9:0]    res_class4;
  logic [4:0]    res_drop4;
  logic [19:0]   res_err4;
  logic [44:0]   res_quads4;
  logic [127:0]  quad4    [5];
  logic          carried4;
  logic [4:0]    term4;
  logic [4:0]    accept4;
  logic [1:0]    cls4     [5];
  logic [4:0]    owner4   [5];
  logic [4:0]    open4;
  logic [2:0]    nquads4  [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
      res_valid4 <= '0;
    end else begin
      valid4 <= valid3;
      res_valid4 <= valid3 ? slot_valid3 : 5'b00000;
    end
  end

  always_ff @(posedge clk) begin
    res_hdr4 <= slot_hdr;
    res_class4 <= dec_class;
    res_drop4 <= dec_drop;
    res_err4 <= dec_err;
    res_quads4 <= dec_quads;
    for (int j = 0; j < 5; j++) begin
      quad4[j] <= {merged[4 * j + 3], merged[4 * j + 2], merged[4 * j + 1], merged[4 * j]};
    end
    carried4 <= carried3;
    term4 <= term3;
    accept4 <= accept;
    cls4 <= cls3;
    for (int j = 0; j < 5; j++) begin
      owner4[j] <= over_credit[j] ? 5'd0 : owner3[j];
    end
    open4 <= open3;
    nquads4 <= nquads3;
  end

  // -------------------------------------------------------------------
  // Cycle 5: per-class streams and results

  logic [2:0]  rollback;
  logic [2:0]  commit;
  logic [3:0]  count_out  [3];
  logic [3:0]  commit_out [3];
  logic [2:0]  covered    [5];
  logic [127:0] lane_out  [3][5];
  logic [127:0] pay_quad  [3][5];
  logic [4:0]   take      [3];

  // pick the quads of each class
  // Quads of pieces that end dropped are left out, and those of the open
  // piece go ahead of its verdict, as far as its data credits reach. The
  // pick waits for the registered verdicts, which keeps the decoders off
  // this path.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 5; j++) begin
        take[c][j] = 1'b0;
        for (int k = 0; k < 5; k++) begin
          if (owner4[j][k] && cls4[k] == 2'(c) && (open4[k] || accept4[k])) begin
            take[c][j] = 1'b1;
          end
        end
      end
    end
  end

  // pack the quads of each class
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [3:0] seen;
      seen = 4'd0;
      for (int q = 0; q < 5; q++) begin
        lane_out[c][q] = '0;
      end
      for (int j = 0; j < 5; j++) begin
        for (int q = 0; q <= j; q++) begin
          if (take[c][j] && seen == 4'(q)) begin
            lane_out[c][q] = lane_out[c][q] | quad4[j];
          end
        end
        seen = seen + {3'd0, take[c][j]};
      end
      count_out[c] = valid4 ? seen : 4'd0;
    end
  end

  // roll back a dropped carried TLP, commit the accepted ones
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rollback[c] = valid4 && carried4 && term4[0] && !accept4[0] && cls4[0] == 2'(c);
      commit[c] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        covered[k] = valid4 && term4[k] && accept4[k] && cls4[k] == 2'(c) ? nquads4[k] : 3'd0;
        if (valid4 && term4[k] && accept4[k] && cls4[k] == 2'(c)) begin
          commit[c] = 1'b1;
        end
      end
      commit_out[c] = ({1'b0, covered[0]} + {1'b0, covered[1]}) + ({1'b0, covered[2]} + {1'b0, covered[3]}) + {1'b0, covered[4]};
    end
  end

  // pack five results into four slots
  // Only a cycle with five results leaves one held, and such a cycle ends
  // every piece, so the next cycle has no piece 0. The held result then
  // takes slot 0, at most one result is held again, and one entry is enough.
  // Its payload is committed one cycle ahead of it.
  logic         lead;
  logic         held_valid;
  logic [143:0] held;
  logic [143:0] result4 [5];
  logic [143:0] result  [4];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      result4[k] = {res_hdr4[128 * k +: 128], res_class4[2 * k +: 2], res_drop4[k], res_err4[4 * k +: 4], res_quads4[9 * k +: 9]};
    end
  end

  assign lead = held_valid || res_valid4[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= '0;
      held_valid <= 1'b0;
      pay_rollback <= '0;
      pay_commit <= '0;
      pay_count <= '0;
      pay_commit_count <= '0;
    end else begin
      res_valid <= lead ? {res_valid4[3:1], 1'b1} : res_valid4[4:1];
      held_valid <= lead && res_valid4[4];
      pay_rollback <= rollback;
      pay_commit <= commit;
      for (int c = 0; c < 3; c++) begin
        pay_count[4 * c +: 4] <= count_out[c];
        pay_commit_count[4 * c +: 4] <= commit_out[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      result[0] <= held;
    end else begin
      result[0] <= res_valid4[0] ? result4[0] : result4[1];
    end
    for (int r = 1; r < 4; r++) begin
      result[r] <= lead ? result4[r] : result4[r + 1];
    end
    held <= result4[4];
    pay_quad <= lane_out;
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      {res_hdr[128 * r +: 128], res_class[2 * r +: 2], res_drop[r], res_err[4 * r +: 4], res_quads[9 * r +: 9]} = result[r];
    end
  end

  // quads 5 to 7 of each class never fill
  always_comb begin
    pay_data = '0;
    for (int c = 0; c < 3; c++) begin
      for (int q = 0; q < 5; q++) begin
        pay_data[1024 * c + 128 * q +: 128] = pay_quad[c][q];
      end
    end
  end

endmodule
