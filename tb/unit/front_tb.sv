// Receive path front testbench

`timescale 1ns/1ps

module front_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          beat_valid = 1'b0;
  logic [511:0]  beat_data = '0;
  logic [63:0]   beat_mark = '0;
  logic          beat_flush = 1'b0;
  logic [3:0]    res_valid;
  logic [511:0]  res_hdr;
  logic [7:0]    res_class;
  logic [3:0]    res_drop;
  logic [15:0]   res_err;
  logic [35:0]   res_quads;
  logic [2:0]    pay_rollback;
  logic [11:0]   pay_count;
  logic [3071:0] pay_data;
  logic [2:0]    pay_commit;
  logic [11:0]   pay_commit_count;

  rxtl_rx_front dut (.*);

  always #0.47 clk = ~clk;

  localparam int LATENCY = 5;

  // -------------------------------------------------------------------
  // ECRC reference, one byte at a time

  // Take bit 0 of each byte first, so the register holds the reflected
  // CRC-32 that zlib computes.
  function automatic logic [31:0] crc_byte(logic [31:0] r, logic [7:0] b);
    r = r ^ {24'd0, b};
    for (int i = 0; i < 8; i++) begin
      r = r[0] ? (r >> 1) ^ 32'hEDB8_8320 : r >> 1;
    end
    return r;
  endfunction

  // digest over the first count dwords, byte 0 in [31:24]
  // Type[0] and EP count as 1, and the complemented CRC is sent least
  // significant byte first.
  function automatic logic [31:0] ecrc_of(logic [31:0] dwords[$], int count);
    logic [31:0] r;
    logic [31:0] d;
    r = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      d = i == 0 ? dwords[i] | 32'h0100_4000 : dwords[i];
      for (int k = 3; k >= 0; k--) begin
        r = crc_byte(r, d[8 * k +: 8]);
      end
    end
    r = ~r;
    return {r[7:0], r[15:8], r[23:16], r[31:24]};
  endfunction

  // -------------------------------------------------------------------
  // stimulus items, one per core cycle

  typedef struct {
    bit           valid;
    bit           flush;
    logic [511:0] data;
    logic [63:0]  mark;
  } item_t;

  typedef struct {
    logic [31:0] data;
    bit          v;
    bit          st;
    bit          en;
    bit          bad;
  } dw_t;

  item_t items[$];
  dw_t   tq[$];

  // packer state
  logic [511:0] pk_data;
  logic [63:0]  pk_mark;
  int           pk_pos;
  int           pk_starts;
  int           pk_terms;
  bit           pk_open;
  int           idle_pct = 6;
  bit           five_ends = 0;

  // coverage
  int cov_four_starts;
  int cov_beats;
  int cov_offset[16];
  int cov_straddle_hdr;
  int cov_err[4];
  int cov_flush_drop;
  int cov_accept;
  int cov_ecrc_pass;
  int cov_rollback;
  int cov_max_slots;
  int cov_max_count[3];
  int cov_mixed;
  int cov_commit_after_drop;
  int cov_five_ends;
  int cov_held;
  int cov_held_run;

  task automatic emit_idle(int n);
    item_t it;
    it.valid = 0;
    it.flush = 0;
    it.data = '0;
    it.mark = '0;
    for (int i = 0; i < n; i++) begin
      items.push_back(it);
    end
  endtask

  task automatic emit_beat();
    item_t it;
    int starts;
    it.valid = 1;
    it.flush = 0;
    it.data = pk_data;
    it.mark = pk_mark;
    items.push_back(it);
    starts = 0;
    for (int p = 0; p < 16; p++) begin
      if (pk_mark[4 * p] && pk_mark[4 * p + 1]) begin
        starts++;
      end
    end
    cov_beats++;
    if (starts == 4) begin
      cov_four_starts++;
    end
    pk_data = '0;
    pk_mark = '0;
    pk_pos = 0;
    pk_starts = 0;
    pk_terms = 0;
    if (idle_pct > 0 && $urandom_range(99) < idle_pct) begin
      emit_idle($urandom_range(3, 1));
    end
  endtask

  task automatic put_gap();
    if (pk_pos == 16) begin
      emit_beat();
    end
    pk_data[32 * pk_pos +: 32] = $urandom();
    pk_mark[4 * pk_pos +: 4] = 4'($urandom_range(15)) & 4'b1110;
    pk_pos++;
  endtask

  task automatic finish_beat();
    if (pk_pos > 0) begin
      while (pk_pos < 16) begin
        put_gap();
      end
      emit_beat();
    end
  endtask

  task automatic pad_to(int offset);
    if (pk_pos > offset || pk_pos == 16) begin
      finish_beat();
    end
    while (pk_pos < offset) begin
      put_gap();
    end
  endtask

  // Keep at most four starts and four TLP ends in a beat.
  task automatic put_dword(dw_t d);
    if (pk_pos == 16) begin
      emit_beat();
    end
    if (d.v && d.st && (pk_starts == 4 || (!five_ends && pk_terms + int'(pk_open) + 1 > 4))) begin
      finish_beat();
    end
    pk_data[32 * pk_pos +: 32] = d.data;
    pk_mark[4 * pk_pos +: 4] = {d.bad ^ (^d.data), d.en, d.st, d.v};
    if (!d.v) begin
      pk_mark[4 * pk_pos +: 4] = 4'($urandom_range(15)) & 4'b1110;
    end
    if (d.v && d.st) begin
      if (pk_open) begin
        pk_terms++;
      end
      pk_open = 1;
      pk_starts++;
      cov_offset[pk_pos]++;
      if (pk_pos >= 13) begin
        cov_straddle_hdr++;
      end
    end
    if (d.v && d.en && pk_open) begin
      pk_terms++;
      pk_open = 0;
    end
    pk_pos++;
  endtask

  task automatic put_tlp();
    while (tq.size() > 0) begin
      put_dword(tq.pop_front());
    end
  endtask

  task automatic put_flush();
    item_t it;
    finish_beat();
    it.valid = 0;
    it.flush = 1;
    it.data = '0;
    it.mark = '0;
    items.push_back(it);
    pk_open = 0;
  endtask

  task automatic put_stray_end();
    dw_t d;
    d.data = $urandom();
    d.v = 1;
    d.st = 0;
    d.en = 1;
    d.bad = 0;
    put_dword(d);
  endtask

  // -------------------------------------------------------------------
  // TLP builder

  localparam int K_MRD3 = 0;
  localparam int K_MRD4 = 1;
  localparam int K_MWR3 = 2;
  localparam int K_MWR4 = 3;
  localparam int K_IORD = 4;
  localparam int K_IOWR = 5;
  localparam int K_CFGRD0 = 6;
  localparam int K_CFGRD1 = 7;
  localparam int K_CFGWR0 = 8;
  localparam int K_CFGWR1 = 9;
  localparam int K_MSG = 10;
  localparam int K_MSGD = 11;
  localparam int K_CPL = 12;
  localparam int K_CPLD = 13;
  localparam int K_BAD = 14;
  localparam int KINDS = 15;

  // errors to inject
  typedef struct {
    bit parity;
    bit gap;
    bit extra;
    bit missing;
    bit no_end;
    bit bad_len;
    bit bad_ecrc;
    bit overlong;
  } fault_t;

  function automatic bit ref_known(logic [2:0] fmt, logic [4:0] kind);
    if (kind == 5'b00000) return fmt inside {3'b000, 3'b001, 3'b010, 3'b011};
    if (kind inside {5'b00010, 5'b00100, 5'b00101, 5'b01010}) return fmt inside {3'b000, 3'b010};
    if (kind[4:3] == 2'b10) return fmt inside {3'b001, 3'b011};
    return 0;
  endfunction

  task automatic build_tlp(int kind, int len, bit td, bit ep, fault_t f);
    logic [2:0]  fmt;
    logic [4:0]  kind_code;
    logic [31:0] dword0;
    logic [31:0] covered[$];
    logic [9:0]  length_field;
    int          hdr;
    int          payload;
    dw_t         d;
    case (kind)
      K_MRD3:   begin fmt = 3'b000; kind_code = 5'b00000; end
      K_MRD4:   begin fmt = 3'b001; kind_code = 5'b00000; end
      K_MWR3:   begin fmt = 3'b010; kind_code = 5'b00000; end
      K_MWR4:   begin fmt = 3'b011; kind_code = 5'b00000; end
      K_IORD:   begin fmt = 3'b000; kind_code = 5'b00010; end
      K_IOWR:   begin fmt = 3'b010; kind_code = 5'b00010; end
      K_CFGRD0: begin fmt = 3'b000; kind_code = 5'b00100; end
      K_CFGRD1: begin fmt = 3'b000; kind_code = 5'b00101; end
      K_CFGWR0: begin fmt = 3'b010; kind_code = 5'b00100; end
      K_CFGWR1: begin fmt = 3'b010; kind_code = 5'b00101; end
      K_MSG:    begin fmt = 3'b001; kind_code = {2'b10, 3'($urandom_range(7))}; end
      K_MSGD:   begin fmt = 3'b011; kind_code = {2'b10, 3'($urandom_range(7))}; end
      K_CPL:    begin fmt = 3'b000; kind_code = 5'b01010; end
      K_CPLD:   begin fmt = 3'b010; kind_code = 5'b01010; end
      default: begin
        do begin
          fmt = 3'($urandom_range(7));
          kind_code = 5'($urandom_range(31));
        end while (ref_known(fmt, kind_code));
      end
    endcase
    if (kind == K_IOWR || kind == K_CFGWR0 || kind == K_CFGWR1) begin
      len = 1;
    end
    hdr = fmt[0] ? 4 : 3;
    payload = fmt[1] ? len : 0;
    length_field = fmt[1] ? 10'(len) : 10'($urandom_range(1023));
    if (f.bad_len && fmt[1]) begin
      if (kind == K_IOWR || kind == K_CFGWR0 || kind == K_CFGWR1) begin
        length_field = 10'($urandom_range(2, 5));
      end else if ($urandom_range(1) == 0) begin
        length_field = 10'd0;
      end else begin
        length_field = 10'($urandom_range(1023, 129));
      end
    end
    dword0 = $urandom();
    dword0[31:29] = fmt;
    dword0[28:24] = kind_code;
    dword0[15] = td;
    dword0[14] = ep;
    dword0[9:0] = length_field;
    tq.delete();
    d.v = 1;
    d.st = 0;
    d.en = 0;
    d.bad = 0;
    for (int i = 0; i < hdr + payload; i++) begin
      d.data = i == 0 ? dword0 : $urandom();
      d.st = i == 0;
      tq.push_back(d);
    end
    if (td) begin
      foreach (tq[i]) begin
        covered.push_back(tq[i].data);
      end
      d.data = ecrc_of(covered, covered.size());
      d.st = 0;
      if (f.bad_ecrc) begin
        d.data = d.data ^ (32'd1 << $urandom_range(31));
      end
      tq.push_back(d);
    end
    if (f.extra) begin
      d.data = $urandom();
      d.st = 0;
      tq.insert($urandom_range(tq.size(), 1), d);
    end
    if (f.overlong) begin
      d.st = 0;
      for (int i = 0; i < 256; i++) begin
        d.data = $urandom();
        tq.insert(hdr, d);
      end
    end
    if (f.missing && tq.size() > 1) begin
      tq.delete($urandom_range(tq.size() - 1, 1));
    end
    if (f.gap && tq.size() > 1) begin
      d.data = $urandom();
      d.v = 0;
      d.st = 0;
      tq.insert($urandom_range(tq.size() - 1, 1), d);
    end
    if (f.parity) begin
      int i;
      do begin
        i = $urandom_range(tq.size() - 1);
      end while (!tq[i].v);
      tq[i].bad = 1;
    end
    if (!f.no_end) begin
      tq[tq.size() - 1].en = 1;
    end
  endtask

  function automatic int random_len();
    int pick;
    pick = $urandom_range(99);
    if (pick < 50) return $urandom_range(8, 1);
    if (pick < 85) return $urandom_range(32, 1);
    return $urandom_range(128, 1);
  endfunction

  task automatic random_tlp(int fault_pct);
    fault_t f;
    int kind;
    f = '{default: 0};
    kind = $urandom_range(KINDS - 1);
    if ($urandom_range(99) < fault_pct) begin
      case ($urandom_range(7))
        0: f.parity = 1;
        1: f.gap = 1;
        2: f.extra = 1;
        3: f.missing = 1;
        4: f.no_end = 1;
        5: f.bad_len = 1;
        6: begin
          f.gap = 1;
          f.missing = 1;
        end
        default: f.bad_ecrc = 1;
      endcase
    end
    build_tlp(kind, random_len(), $urandom_range(2) == 0, $urandom_range(19) == 0, f);
    put_tlp();
  endtask

  // -------------------------------------------------------------------
  // reference parser

  typedef struct {
    int           edge_due;
    int           commit_edge;
    logic [127:0] hdr;
    logic [1:0]   cls;
    bit           drop;
    logic [3:0]   err;
    logic [8:0]   quads;
    int           committed;
  } result_t;

  typedef struct {
    int at_edge;
    int cls;
    int quads;
  } commit_t;

  result_t      expected[$];
  commit_t      commits[$];
  // Keep one queue per class, because arrays of queues lose entries in
  // the simulator release in use.
  logic [127:0] expected_p[$];
  logic [127:0] expected_np[$];
  logic [127:0] expected_cpl[$];

  task automatic push_quad(int c, logic [127:0] quad);
    case (c)
      0: expected_p.push_back(quad);
      1: expected_np.push_back(quad);
      default: expected_cpl.push_back(quad);
    endcase
  endtask

  function automatic int quads_left(int c);
    case (c)
      0: return expected_p.size();
      1: return expected_np.size();
      default: return expected_cpl.size();
    endcase
  endfunction

  task automatic pop_quad(int c, output logic [127:0] quad);
    if (c == 0) begin
      quad = expected_p[0];
      expected_p.delete(0);
    end else if (c == 1) begin
      quad = expected_np[0];
      expected_np.delete(0);
    end else begin
      quad = expected_cpl[0];
      expected_cpl.delete(0);
    end
  endtask
  int           tlp_count;

  logic [31:0]  open_dw[$];
  bit           open_gap_at[$];
  bit           ref_open;
  bit           ref_gap;
  bit           ref_parity;

  task automatic ref_finish(int t, bit cut, bit flush);
    result_t     r;
    logic [31:0] dword0;
    logic [2:0]  fmt;
    logic [4:0]  kind;
    logic [9:0]  length;
    int          n;
    int          hdr;
    int          size;
    bit          malformed;
    bit          td;
    bit          ecrc_bad;
    n = open_dw.size();
    dword0 = open_dw[0];
    fmt = dword0[31:29];
    kind = dword0[28:24];
    length = dword0[9:0];
    td = dword0[15];
    hdr = fmt[0] ? 4 : 3;
    r.hdr = '0;
    for (int j = 0; j < 4; j++) begin
      if (j < n && !open_gap_at[j] && (j < 3 || hdr == 4)) begin
        r.hdr[127 - 32 * j -: 32] = open_dw[j];
      end
    end
    if (kind == 5'b01010 || kind == 5'b01011) begin
      r.cls = 2;
    end else if (kind[4:3] == 2'b10 || (kind == 5'b00000 && fmt[1])) begin
      r.cls = 0;
    end else begin
      r.cls = 1;
    end
    if (!fmt[1]) begin
      r.quads = 0;
    end else begin
      r.quads = length == 0 ? 9'd256 : 9'((int'(length) + 3) / 4);
    end
    size = hdr + int'(td);
    malformed = !ref_known(fmt, kind) || ref_gap || cut;
    if (fmt[1]) begin
      if (kind == 5'b00010 || kind == 5'b00100 || kind == 5'b00101) begin
        malformed |= length != 1;
      end else begin
        malformed |= length == 0 || length > 128;
      end
      size += length == 0 ? 1024 : int'(length);
    end
    malformed |= n != size;
    ecrc_bad = 0;
    if (td && !malformed) begin
      ecrc_bad = ecrc_of(open_dw, n - 1) != open_dw[n - 1];
    end
    if (flush) begin
      r.err = 4'b0000;
    end else if (ref_parity) begin
      r.err = 4'b0100;
    end else if (malformed) begin
      r.err = 4'b0001;
    end else if (ecrc_bad) begin
      r.err = 4'b0010;
    end else if (dword0[14]) begin
      r.err = 4'b1000;
    end else begin
      r.err = 4'b0000;
    end
    r.drop = flush || r.err != 0;
    r.commit_edge = t + LATENCY;
    r.edge_due = r.commit_edge;
    r.committed = 0;
    if (!r.drop && fmt[1]) begin
      for (int q = 0; q < (int'(length) + 3) / 4; q++) begin
        logic [127:0] quad;
        quad = '0;
        for (int l = 0; l < 4; l++) begin
          if (4 * q + l < int'(length)) begin
            quad[32 * l +: 32] = open_dw[hdr + 4 * q + l];
          end
        end
        push_quad(int'(r.cls), quad);
      end
      r.committed = (int'(length) + 3) / 4;
    end
    if (!r.drop && td && !ecrc_bad) begin
      cov_ecrc_pass++;
    end
    if (flush) begin
      cov_flush_drop++;
    end
    for (int e = 0; e < 4; e++) begin
      if (r.err[e]) begin
        cov_err[e]++;
      end
    end
    if (!r.drop) begin
      commit_t c;
      c.at_edge = r.commit_edge;
      c.cls = int'(r.cls);
      c.quads = r.committed;
      commits.push_back(c);
      cov_accept++;
    end
    expected.push_back(r);
    tlp_count++;
    ref_open = 0;
  endtask

  task automatic ref_parse(int t, item_t it);
    int starts;
    int ends_before;
    if (it.flush && ref_open) begin
      ref_finish(t, 0, 1);
    end
    if (!it.valid) begin
      return;
    end
    ends_before = tlp_count;
    starts = 0;
    for (int p = 0; p < 16; p++) begin
      logic [31:0] d;
      bit v;
      bit st;
      bit en;
      d = it.data[32 * p +: 32];
      v = it.mark[4 * p];
      st = v && it.mark[4 * p + 1] && starts < 4;
      en = v && it.mark[4 * p + 2];
      if (v && it.mark[4 * p + 1]) begin
        starts++;
      end
      if (st) begin
        if (ref_open) begin
          ref_finish(t, 1, 0);
        end
        ref_open = 1;
        ref_gap = 0;
        ref_parity = 0;
        open_dw.delete();
        open_gap_at.delete();
      end
      if (ref_open) begin
        open_dw.push_back(v ? d : 32'd0);
        open_gap_at.push_back(!v);
        if (!v) begin
          ref_gap = 1;
        end else if (it.mark[4 * p + 3] != ^d) begin
          ref_parity = 1;
        end
        if (en) begin
          ref_finish(t, 0, 0);
        end
      end
    end
    if (tlp_count - ends_before == 5) begin
      cov_five_ends++;
    end
  endtask

  // Place the results in order, four per edge at most, each on its commit
  // edge or later. The front holds one result, so none may slip by two.
  task automatic schedule_results();
    int last_edge;
    int used;
    int held_edge;
    int held_run;
    last_edge = -1000;
    used = 0;
    held_edge = -1000;
    held_run = 0;
    foreach (expected[i]) begin
      int due;
      due = expected[i].commit_edge;
      if (due < last_edge) begin
        due = last_edge;
      end
      if (due == last_edge && used == 4) begin
        due++;
      end
      if (due != last_edge) begin
        used = 0;
      end
      used++;
      last_edge = due;
      if (due > expected[i].commit_edge) begin
        held_run = held_edge == due - 1 ? held_run + 1 : 1;
        held_edge = due;
        cov_held++;
        if (held_run > cov_held_run) begin
          cov_held_run = held_run;
        end
      end
      if (due > expected[i].commit_edge + 1) begin
        fail($sformatf("stimulus needs a result %0d edges late at edge %0d", due - expected[i].commit_edge, due));
      end
      expected[i].edge_due = due;
    end
  endtask

  // -------------------------------------------------------------------
  // test sections

  task automatic section_single();
    fault_t f;
    f = '{default: 0};
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int td = 0; td < 2; td++) begin
        for (int len = 1; len <= 9; len += 4) begin
          pad_to(0);
          build_tlp(kind, len, td[0], 0, f);
          put_tlp();
          finish_beat();
          emit_idle(2);
        end
      end
    end
  endtask

  task automatic put_raw(logic [31:0] dwords[$]);
    dw_t d;
    d.v = 1;
    d.bad = 0;
    foreach (dwords[i]) begin
      d.data = dwords[i];
      d.st = i == 0;
      d.en = i == dwords.size() - 1;
      put_dword(d);
    end
  endtask

  // Send the MRd example with its PCIe digest, which must pass, and the
  // same MRd at 0x2000 with a digest in CRC-32/BZIP2 order, which must not.
  task automatic section_ecrc_order();
    logic [31:0] good[$];
    logic [31:0] wrong[$];
    good = '{32'h0000_8001, 32'h0100_000F, 32'h0000_1000, 32'hFC15_8C8B};
    wrong = '{32'h0000_8001, 32'h0100_000F, 32'h0000_2000, 32'h0240_C897};
    if (ecrc_of(wrong, 3) == wrong[3]) begin
      fail("ECRC reference takes the MSB-first digest");
    end
    for (int offset = 0; offset < 16; offset++) begin
      pad_to(offset);
      put_raw(good);
      put_raw(wrong);
    end
    finish_beat();
  endtask

  task automatic section_four_starts();
    fault_t f;
    f = '{default: 0};
    for (int round = 0; round < 40; round++) begin
      pad_to(0);
      for (int i = 0; i < 4; i++) begin
        int kinds[4] = '{K_MRD3, K_CPL, K_IORD, K_MWR3};
        pad_to(4 * i);
        build_tlp(round < 10 ? K_MRD3 : kinds[(i + round) % 4], 1, 0, 0, f);
        put_tlp();
      end
    end
    finish_beat();
  endtask

  task automatic section_offsets();
    fault_t f;
    int lens[9] = '{1, 2, 3, 4, 5, 13, 17, 33, 128};
    f = '{default: 0};
    for (int offset = 0; offset < 16; offset++) begin
      for (int i = 0; i < 9; i++) begin
        for (int td = 0; td < 2; td++) begin
          pad_to(offset);
          build_tlp(i % 2 == 0 ? K_MWR4 : K_CPLD, lens[i], td[0], 0, f);
          put_tlp();
          pad_to(offset);
          build_tlp(i % 3 == 0 ? K_MRD4 : K_MSGD, lens[i], td[0], 0, f);
          put_tlp();
        end
      end
    end
    finish_beat();
  endtask

  task automatic section_mixed();
    fault_t f;
    f = '{default: 0};
    for (int round = 0; round < 60; round++) begin
      build_tlp(K_MWR3, $urandom_range(6, 1), $urandom_range(1), 0, f);
      put_tlp();
      build_tlp(K_CPLD, $urandom_range(6, 1), $urandom_range(1), 0, f);
      put_tlp();
      build_tlp(K_CFGWR0, 1, 0, 0, f);
      put_tlp();
      build_tlp(K_MSGD, $urandom_range(3, 1), 0, 0, f);
      put_tlp();
    end
    finish_beat();
  endtask

  task automatic section_errors();
    fault_t f;
    for (int round = 0; round < 30; round++) begin
      for (int e = 0; e < 7; e++) begin
        f = '{default: 0};
        case (e)
          0: f.parity = 1;
          1: f.gap = 1;
          2: f.extra = 1;
          3: f.missing = 1;
          4: f.no_end = 1;
          5: f.bad_len = 1;
          default: f.bad_ecrc = 1;
        endcase
        build_tlp(round % 2 == 0 ? K_MWR4 : K_CPLD, $urandom_range(20, 1), e == 6 || $urandom_range(1) == 0, round % 5 == 0, f);
        put_tlp();
        if (round % 3 == 0) begin
          put_stray_end();
        end
      end
      // priority pairs
      f = '{default: 0};
      f.parity = 1;
      f.extra = 1;
      build_tlp(K_MWR3, 4, 1, 1, f);
      put_tlp();
      f = '{default: 0};
      f.missing = 1;
      f.bad_ecrc = 1;
      build_tlp(K_MWR3, 4, 1, 1, f);
      put_tlp();
      f = '{default: 0};
      f.bad_ecrc = 1;
      build_tlp(K_CPLD, 4, 1, 1, f);
      put_tlp();
      // a gap in place of a dword, so only the gap is wrong
      f = '{default: 0};
      f.gap = 1;
      f.missing = 1;
      build_tlp(K_CPLD, $urandom_range(9, 1), $urandom_range(1), 0, f);
      put_tlp();
      // 256 dwords too many, so the count only differs past eight bits
      if (round % 6 == 0) begin
        f = '{default: 0};
        f.overlong = 1;
        build_tlp(K_MWR3, 4, 0, 0, f);
        put_tlp();
      end
      f = '{default: 0};
      build_tlp(K_BAD, 2, 0, 1, f);
      put_tlp();
      build_tlp(K_MSGD, 3, 0, 1, f);
      put_tlp();
    end
    finish_beat();
  endtask

  // A failing TLP next to a passing one of the same class, both orders.
  task automatic section_rollback();
    fault_t good;
    fault_t bad;
    good = '{default: 0};
    for (int round = 0; round < 60; round++) begin
      bad = '{default: 0};
      case (round % 4)
        0: bad.bad_ecrc = 1;
        1: bad.parity = 1;
        2: bad.extra = 1;
        default: bad.no_end = 1;
      endcase
      pad_to(round % 8);
      build_tlp(K_MWR3, $urandom_range(round % 3 == 0 ? 40 : 5, 1), 1, 0, bad);
      put_tlp();
      build_tlp(K_MWR3, $urandom_range(5, 1), 1, 0, good);
      put_tlp();
      build_tlp(K_MWR4, $urandom_range(5, 1), 0, 0, good);
      put_tlp();
      build_tlp(K_MWR3, $urandom_range(3, 1), 1, 0, bad);
      put_tlp();
      build_tlp(K_MWR3, $urandom_range(30, 1), 0, 0, good);
      put_tlp();
    end
    finish_beat();
  endtask

  // Malformed TLPs with more dwords than their data credits cover, each
  // behind two TLPs of its class.
  task automatic section_bound();
    fault_t f;
    fault_t good;
    dw_t    d;
    int     kind;
    bit     td;
    good = '{default: 0};
    for (int round = 0; round < 16; round++) begin
      f = '{default: 0};
      kind = round < 8 ? K_CPLD : K_MWR3;
      td = round % 8 >= 4;

      // queue two TLPs of the class
      build_tlp(kind, 128, 0, 0, good);
      put_tlp();
      build_tlp(kind, 64, 0, 0, good);
      put_tlp();

      // send the malformed one
      pad_to(round % 16);
      case (round % 4)
        0: begin
          // give Length 4 to 200 payload dwords
          build_tlp(kind, 200, td, 0, f);
          tq[0].data[9:0] = 10'd4;
          put_tlp();
        end
        1: begin
          // insert 300 gap dwords after the header
          build_tlp(kind, 4, td, 0, f);
          d.data = '0;
          d.v = 0;
          d.st = 0;
          d.en = 0;
          d.bad = 0;
          repeat (300) begin
            tq.insert(3, d);
          end
          put_tlp();
        end
        2: begin
          // leave it open over 43 gap beats, then start an MRd
          f.no_end = 1;
          build_tlp(kind, 4, td, 0, f);
          put_tlp();
          repeat (43 * 16) begin
            put_gap();
          end
          build_tlp(K_MRD3, 1, 0, 0, good);
          put_tlp();
        end
        default: begin
          // append 200 dwords to a TLP without payload
          build_tlp(kind == K_CPLD ? K_CPL : K_MRD3, 1, td, 0, f);
          tq[tq.size() - 1].en = 0;
          d.v = 1;
          d.st = 0;
          d.en = 0;
          d.bad = 0;
          repeat (200) begin
            d.data = $urandom();
            tq.push_back(d);
          end
          tq[tq.size() - 1].en = 1;
          put_tlp();
        end
      endcase

      // follow with a good TLP
      build_tlp(kind, $urandom_range(12, 1), 0, 0, good);
      put_tlp();
    end
    finish_beat();
  endtask

  task automatic section_flush();
    fault_t f;
    f = '{default: 0};
    for (int round = 0; round < 40; round++) begin
      pad_to(round % 16);
      build_tlp(round % 2 == 0 ? K_MWR4 : K_CPLD, $urandom_range(60, 4), round % 3 == 0, 0, f);
      repeat ($urandom_range(tq.size() - 1, 1)) begin
        put_dword(tq.pop_front());
      end
      put_flush();
      if (round % 4 == 0) begin
        put_flush();
      end
      emit_idle($urandom_range(3));
      build_tlp(K_MWR3, $urandom_range(9, 1), 1, 0, f);
      put_tlp();
    end
    finish_beat();
  endtask

  // A carried TLP ends, then four TLPs start and end in the same beat:
  // three one-dword malformed TLPs and a well-formed MRd3.
  task automatic section_five_ends();
    fault_t f;
    dw_t    d;
    f = '{default: 0};
    five_ends = 1;
    for (int round = 0; round < 20; round++) begin
      pad_to(4);
      build_tlp(K_MWR3, 12, 0, 0, f);
      put_tlp();
      for (int i = 0; i < 3; i++) begin
        put_gap();
        d.data = $urandom();
        d.v = 1;
        d.st = 1;
        d.en = 1;
        d.bad = 0;
        put_dword(d);
      end
      put_gap();
      build_tlp(K_MRD3, 1, 0, 0, f);
      put_tlp();
      finish_beat();
    end
    five_ends = 0;
  endtask

  // Put a well-formed TLP that starts here and ends on dword last of the
  // next beat, or of the one after when it would be too short.
  task automatic put_carried(int kind, int last, bit td, fault_t f);
    int size;
    int hdr;
    if (pk_pos == 16) begin
      emit_beat();
    end
    hdr = kind == K_MWR4 ? 4 : 3;
    size = 16 - pk_pos + last + 1;
    if (size < hdr + 1 + int'(td)) begin
      size += 16;
    end
    build_tlp(kind, size - hdr - int'(td), td, 0, f);
    put_tlp();
  endtask

  // Put a TLP of one or two dwords, malformed because it is too short.
  task automatic put_stub(int dwords);
    dw_t d;
    d.v = 1;
    d.bad = 0;
    for (int i = 0; i < dwords; i++) begin
      d.data = $urandom();
      d.st = i == 0;
      d.en = i == dwords - 1;
      put_dword(d);
    end
  endtask

  // Put a short TLP that fits after a carried end: 0 a one-dword stub,
  // 1 a two-dword stub, 2 an MRd3, 3 an MWr3 with one or two dwords of
  // payload, 4 a CplD with one dword, 5 an MWr3 with bad parity.
  task automatic put_short(int what);
    fault_t f;
    int     kind;
    int     len;
    f = '{default: 0};
    if (what < 2) begin
      put_stub(what + 1);
    end else begin
      kind = what == 2 ? K_MRD3 : (what == 4 ? K_CPLD : K_MWR3);
      len = what == 3 ? $urandom_range(2, 1) : 1;
      f.parity = what == 5;
      build_tlp(kind, len, 0, 0, f);
      put_tlp();
    end
  endtask

  function automatic int short_size(int what);
    case (what)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 5;
      4: return 4;
      default: return 4;
    endcase
  endfunction

  // Put a beat in which the carried TLP ends on dword last and four more
  // TLPs start and end, with gaps between them where there is room.
  // The short TLPs come from queues walked by foreach, because the simulator
  // unrolls fixed loops and copies the TLP builder into each step, which
  // makes the bench very slow to compile.
  task automatic put_five_ends(int last, int what[$]);
    int room;
    room = 15 - last;
    foreach (what[i]) begin
      room -= short_size(what[i]);
    end
    foreach (what[i]) begin
      if (room > 0 && $urandom_range(1) == 1) begin
        put_gap();
        room--;
      end
      put_short(what[i]);
    end
  endtask

  // Put a beat of four TLPs that start and end in it, or three that end
  // and a fourth that ends on dword last of the next beat.
  task automatic put_four_ends(bit spill, int last);
    fault_t f;
    int     what[$];
    int     used;
    f = '{default: 0};
    used = 0;
    while (what.size() < (spill ? 3 : 4)) begin
      what.push_back($urandom_range(5));
      if (used + short_size(what[$]) > (what.size() < 4 ? 12 : 16)) begin
        what[$] = 0;
      end
      used += short_size(what[$]);
    end
    pad_to(0);
    foreach (what[i]) begin
      put_short(what[i]);
    end
    if (spill) begin
      put_carried($urandom_range(1) == 1 ? K_CPLD : K_MWR3, last, 1'($urandom_range(1)), f);
    end
  endtask

  // Put a beat of three short TLPs and a fourth that is still open at its
  // end, then a flush.
  task automatic put_cut_by_flush();
    fault_t f;
    int     what[$];
    f = '{default: 0};
    what = '{0, 1, 2};
    what.shuffle();
    pad_to(0);
    foreach (what[i]) begin
      put_short(what[i]);
    end
    build_tlp(K_MWR3, 20, 0, 0, f);
    while (pk_pos < 16) begin
      put_dword(tq.pop_front());
    end
    put_flush();
  endtask

  // More patterns around a beat with five ends: 0 four stubs after the
  // carried TLP, 1 three one-dword stubs and a last TLP with payload,
  // 2 a dropped carried TLP and mixed short TLPs.
  task automatic section_five_patterns();
    fault_t f;
    int     what[$];
    int     kind;
    int     last;
    bit     td;
    five_ends = 1;
    for (int round = 0; round < 72; round++) begin
      f = '{default: 0};
      what.delete();
      case (round / 24)
        0: begin
          pad_to(round % 12);
          last = round % 4;
          kind = round % 3 == 0 ? K_CPLD : K_MWR3;
          td = round % 2 == 1;
          repeat (4) begin
            what.push_back($urandom_range(1));
          end
        end
        1: begin
          pad_to(round % 10);
          last = round % 3;
          kind = round % 2 == 0 ? K_MWR4 : K_MWR3;
          td = round % 3 == 0;
          what = '{0, 0, 0, 3};
          if (round % 4 == 3) begin
            what[3] = 4;
          end
        end
        default: begin
          f.bad_ecrc = 1;
          pad_to(round % 8);
          last = round % 2;
          kind = K_MWR3;
          td = 1;
          repeat (4) begin
            what.push_back(what.size() == 2 ? 0 : $urandom_range(5));
          end
          if (short_size(what[0]) + short_size(what[1]) + short_size(what[2]) + short_size(what[3]) > 15 - last) begin
            what[0] = 0;
            what[1] = 2;
          end
        end
      endcase
      put_carried(kind, last, td, f);
      put_five_ends(last, what);
      finish_beat();
    end
    five_ends = 0;
  endtask

  // Beats back to back without idle cycles: a beat with five ends, up to
  // three beats with four ends that keep one result held, a beat that
  // carries a TLP out, and the next beat with five ends again.
  task automatic section_five_run();
    int what[$];
    int plan[$];

    // plan the beats: 0 five ends, 1 four ends, 2 four ends and a carried
    // TLP, 3 a flush, 4 a TLP cut by a flush
    plan.push_back(2);
    for (int round = 0; round < 40; round++) begin
      plan.push_back(0);
      repeat (round % 4) begin
        plan.push_back(1);
      end
      if (round % 5 == 1) begin
        plan.push_back(3);
      end else if (round % 5 == 2) begin
        plan.push_back(4);
      end
      plan.push_back(2);
    end

    five_ends = 1;
    pad_to(0);
    foreach (plan[i]) begin
      case (plan[i])
        0: begin
          what = '{0, 0, 2, 0};
          what[1] = $urandom_range(1);
          what[2] = i % 2 == 0 ? 3 : 2;
          what[3] = i % 3 == 0 ? 3 : 0;
          put_five_ends(0, what);
          finish_beat();
        end
        1, 2: begin
          put_four_ends(plan[i] == 2, 0);
          if (plan[i] == 1) begin
            finish_beat();
          end
        end
        3: put_flush();
        default: put_cut_by_flush();
      endcase
    end
    finish_beat();
    five_ends = 0;
  endtask

  task automatic section_random(int tlps);
    for (int i = 0; i < tlps; i++) begin
      if ($urandom_range(99) < 4) begin
        pad_to($urandom_range(15));
      end
      random_tlp(20);
      case ($urandom_range(99))
        0: put_stray_end();
        1: put_flush();
        2, 3, 4: begin
          dw_t d;
          d.data = $urandom();
          d.v = 0;
          d.st = 0;
          d.en = 0;
          d.bad = 0;
          put_dword(d);
        end
        default: ;
      endcase
    end
    finish_beat();
  endtask

  // -------------------------------------------------------------------
  // monitor and payload store

  int           edge_count;
  int           base_edge;
  bit           running;
  int           errors;
  int           checked;
  localparam int STORE_SPAN = 1 << 24;
  logic [127:0] store[int];
  int           write_ptr[3];
  int           commit_ptr[3];

  // class and data credits of the TLP left open by each item
  int           open_cls[$];
  int           open_credit[$];
  int           before_cls = -1;
  int           before_credit;

  task automatic track_open();
    logic [31:0] dword0;
    if (!ref_open) begin
      open_cls.push_back(-1);
      open_credit.push_back(0);
      return;
    end
    dword0 = open_dw[0];
    if (dword0[28:25] == 4'b0101) begin
      open_cls.push_back(2);
    end else if (dword0[28:27] == 2'b10 || (dword0[28:24] == 5'b00000 && dword0[30])) begin
      open_cls.push_back(0);
    end else begin
      open_cls.push_back(1);
    end
    if (!dword0[30]) begin
      open_credit.push_back(0);
    end else if (dword0[9:0] == 10'd0) begin
      open_credit.push_back(256);
    end else begin
      open_credit.push_back((int'(dword0[9:0]) + 3) / 4);
    end
  endtask

  int           drive_index;
  bit           driving;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // drive one item per edge; the edge of item 0 is edge 0 of the run
  always @(posedge clk) begin
    if (driving) begin
      if (drive_index == 0) begin
        base_edge <= edge_count;
        running <= 1;
      end
      if (drive_index < items.size()) begin
        beat_valid <= items[drive_index].valid;
        beat_flush <= items[drive_index].flush;
        beat_data <= items[drive_index].valid ? items[drive_index].data : {16{32'hDEAD_BEEF}};
        beat_mark <= items[drive_index].valid ? items[drive_index].mark : 64'hFFFF_FFFF_FFFF_FFFF;
        drive_index <= drive_index + 1;
      end else begin
        beat_valid <= 0;
        beat_flush <= 0;
        driving <= 0;
      end
    end
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at edge %0d: %s", edge_count - 1 - base_edge, what);
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      int now;
      int due_commit[3];
      bit due_flag[3];
      int slots;
      int classes_with_quads;
      int item;
      int left_cls;
      int left_credit;
      now = edge_count - 1 - base_edge;

      // find the TLP left open by the item whose payload is out now
      item = now - LATENCY;
      if (item < 0 || open_cls.size() == 0) begin
        left_cls = before_cls;
        left_credit = before_credit;
      end else if (item >= open_cls.size()) begin
        left_cls = open_cls[$];
        left_credit = open_credit[$];
      end else begin
        left_cls = open_cls[item];
        left_credit = open_credit[item];
      end
      due_commit = '{0, 0, 0};
      due_flag = '{0, 0, 0};
      slots = 0;
      for (int r = 0; r < 4; r++) begin
        if (res_valid[r]) begin
          result_t e;
          slots++;
          if (r > 0 && !res_valid[r - 1]) begin
            fail("result slots are not a prefix");
          end
          if (expected.size() == 0) begin
            fail($sformatf("slot %0d holds a result that nobody expects", r));
          end else begin
            e = expected.pop_front();
            checked++;
            if (e.edge_due != now) begin
              fail($sformatf("slot %0d result due at edge %0d", r, e.edge_due));
            end
            if (res_hdr[128 * r +: 128] !== e.hdr) begin
              fail($sformatf("slot %0d header %h, expected %h", r, res_hdr[128 * r +: 128], e.hdr));
            end
            if (res_class[2 * r +: 2] !== e.cls || res_drop[r] !== e.drop || res_err[4 * r +: 4] !== e.err || res_quads[9 * r +: 9] !== e.quads) begin
              fail($sformatf("slot %0d class %0d drop %0d err %b quads %0d, expected %0d %0d %b %0d (header %h)", r, res_class[2 * r +: 2], res_drop[r], res_err[4 * r +: 4], res_quads[9 * r +: 9], e.cls, e.drop, e.err, e.quads, e.hdr));
            end
          end
        end
      end
      // Commits follow the end of the TLP, not its result, which can be
      // held for one edge.
      while (commits.size() > 0 && commits[0].at_edge <= now) begin
        if (commits[0].at_edge < now) begin
          fail($sformatf("class %0d commit due at edge %0d was not checked", commits[0].cls, commits[0].at_edge));
        end else begin
          due_commit[commits[0].cls] += commits[0].quads;
          due_flag[commits[0].cls] = 1;
        end
        void'(commits.pop_front());
      end
      if (slots > cov_max_slots) begin
        cov_max_slots = slots;
      end
      if (expected.size() > 0 && expected[0].edge_due < now) begin
        fail($sformatf("result due at edge %0d is missing", expected[0].edge_due));
        void'(expected.pop_front());
      end
      classes_with_quads = 0;
      for (int c = 0; c < 3; c++) begin
        int count;
        int commit_count;
        int after_rollback;
        int old_commit;
        count = int'(pay_count[4 * c +: 4]);
        commit_count = int'(pay_commit_count[4 * c +: 4]);
        if (count > 0) begin
          classes_with_quads++;
        end
        if (count > cov_max_count[c]) begin
          cov_max_count[c] = count;
        end
        if (count > 8 || commit_count > count) begin
          fail($sformatf("class %0d count %0d commit count %0d", c, count, commit_count));
        end
        old_commit = commit_ptr[c];
        if (pay_rollback[c]) begin
          write_ptr[c] = commit_ptr[c];
          cov_rollback++;
        end
        after_rollback = write_ptr[c];
        for (int q = 0; q < count; q++) begin
          store[c * STORE_SPAN + write_ptr[c]] = pay_data[1024 * c + 128 * q +: 128];
          write_ptr[c]++;
        end
        if (pay_commit[c]) begin
          commit_ptr[c] = after_rollback + commit_count;
          if (pay_rollback[c]) begin
            cov_commit_after_drop++;
          end
        end else if (commit_count != 0) begin
          fail($sformatf("class %0d commit count %0d without commit", c, commit_count));
        end
        if (pay_commit[c] != due_flag[c]) begin
          fail($sformatf("class %0d commit %0d, expected %0d", c, pay_commit[c], due_flag[c]));
        end
        if (commit_ptr[c] - old_commit != due_commit[c]) begin
          fail($sformatf("class %0d committed %0d quads, expected %0d", c, commit_ptr[c] - old_commit, due_commit[c]));
        end
        for (int a = old_commit; a < commit_ptr[c]; a++) begin
          if (quads_left(c) == 0) begin
            fail($sformatf("class %0d commits a quad that nobody expects", c));
          end else begin
            logic [127:0] quad;
            pop_quad(c, quad);
            if (store[c * STORE_SPAN + a] !== quad) begin
              fail($sformatf("class %0d quad %0d is %h, expected %h", c, a, store[c * STORE_SPAN + a], quad));
            end
          end
          store.delete(c * STORE_SPAN + a);
        end

        // check the open TLP against its data credits
        // Quads past the commit point belong to the open TLP alone. More
        // than its data credits would run over payload queued ahead of it.
        if (write_ptr[c] - commit_ptr[c] > (left_cls == c ? left_credit : 0)) begin
          fail($sformatf("class %0d open TLP has written %0d quads, data credits %0d", c, write_ptr[c] - commit_ptr[c], left_cls == c ? left_credit : 0));
        end
      end
      if (classes_with_quads > 1) begin
        cov_mixed++;
      end
    end
  end

  // -------------------------------------------------------------------
  // run

  task automatic drive_all(string name);
    int first;
    int first_checked;
    int done;
    first = tlp_count;
    first_checked = checked;
    for (int i = 0; i < items.size(); i++) begin
      ref_parse(i, items[i]);
      track_open();
    end
    schedule_results();
    $display("front_tb: %s, %0d cycles, %0d TLPs", name, items.size(), tlp_count - first);
    drive_index = 0;
    driving = 1;
    wait (!driving);
    repeat (LATENCY + 3) @(posedge clk);
    @(negedge clk);
    running = 0;
    if (expected.size() != 0) begin
      fail($sformatf("%0d results never came", expected.size()));
      expected.delete();
    end
    if (commits.size() != 0) begin
      fail($sformatf("%0d commits never checked", commits.size()));
      commits.delete();
    end
    if (checked - first_checked != tlp_count - first) begin
      fail($sformatf("%0d results for %0d TLPs", checked - first_checked, tlp_count - first));
    end
    for (int c = 0; c < 3; c++) begin
      if (quads_left(c) != 0) begin
        fail($sformatf("class %0d: %0d payload quads never committed", c, quads_left(c)));
      end
    end
    done = checked;
    $display("front_tb: %s done, %0d results checked so far, %0d errors", name, done, errors);
    items.delete();
    before_cls = open_cls[$];
    before_credit = open_credit[$];
    open_cls.delete();
    open_credit.delete();
  endtask

  // Run a beat with five ends twice. Without a reset the fifth result
  // leaves one edge after the other four. With a reset asserted at that
  // edge nothing leaves, because the reset drops the held result.
  task automatic check_reset_held();
    fault_t  f;
    int      what[$];
    f = '{default: 0};
    what = '{0, 0, 0, 2};
    idle_pct = 0;
    for (int pass = 0; pass < 2; pass++) begin
      int  edges;
      bit  seen;
      five_ends = 1;
      pad_to(4);
      put_carried(K_MWR3, 0, 0, f);
      put_five_ends(0, what);
      finish_beat();
      five_ends = 0;
      if (pass == 0) begin
        $display("front_tb: held result without a reset");
      end else begin
        $display("front_tb: held result with a core reset at its edge");
      end
      for (int i = 0; i < items.size(); i++) begin
        @(posedge clk);
        beat_valid <= items[i].valid;
        beat_flush <= items[i].flush;
        beat_data <= items[i].data;
        beat_mark <= items[i].mark;
      end
      @(posedge clk);
      beat_valid <= 0;
      beat_flush <= 0;
      items.delete();
      seen = 0;
      edges = 0;
      while (!seen && edges < 12) begin
        @(negedge clk);
        edges++;
        if (res_valid == 4'b1111) begin
          seen = 1;
        end else if (res_valid != 4'b0000) begin
          fail($sformatf("reset check: slots %b before the four results", res_valid));
        end
      end
      if (!seen) begin
        fail("reset check: the four results never came");
      end
      if (pass == 1) begin
        rst = 1;
      end
      @(negedge clk);
      if (pass == 0 && res_valid !== 4'b0001) begin
        fail($sformatf("reset check: slots %b where the held result is due", res_valid));
      end
      if (pass == 1 && res_valid !== 4'b0000) begin
        fail($sformatf("reset check: slots %b after the core reset", res_valid));
      end
      @(negedge clk);
      rst = 0;
      repeat (8) begin
        @(negedge clk);
        if (res_valid !== 4'b0000) begin
          fail($sformatf("reset check: slots %b with no beats", res_valid));
        end
      end
    end
    idle_pct = 6;
    $display("front_tb: held result checks done, %0d errors", errors);
  endtask

  // Check the reference against the zlib check value and the MRd example
  // whose digest bytes are FC 15 8C 8B.
  task automatic check_crc_reference();
    logic [31:0] crc;
    logic [31:0] example[$];
    string       text;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++) begin
      crc = crc_byte(crc, text[i]);
    end
    if (~crc != 32'hCBF4_3926) begin
      fail($sformatf("CRC reference gives %h for the check string", ~crc));
    end
    example = '{32'h0000_8001, 32'h0100_000F, 32'h0000_1000};
    if (ecrc_of(example, 3) != 32'hFC15_8C8B) begin
      fail($sformatf("ECRC reference gives %h for the MRd example", ecrc_of(example, 3)));
    end
    $display("front_tb: ECRC reference checked");
  endtask

  initial begin
    int seed;
    int tlps;
    string only;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("tlps=%d", tlps)) begin
      tlps = 3000;
    end
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    void'($urandom(seed));
    pk_data = '0;
    pk_mark = '0;
    check_crc_reference();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 0;
    repeat (2) @(posedge clk);

    if (only == "" || only == "single") begin
      section_single();
      finish_beat();
      drive_all("single TLPs of every kind");
    end
    if (only == "" || only == "ecrc") begin
      section_ecrc_order();
      drive_all("ECRC byte order");
    end
    if (only == "" || only == "four") begin
      section_four_starts();
      drive_all("four starts per beat");
    end
    if (only == "" || only == "offsets") begin
      idle_pct = 0;
      section_offsets();
      drive_all("every start offset, back to back");
      idle_pct = 6;
    end
    if (only == "" || only == "mixed") begin
      section_mixed();
      drive_all("several classes per beat");
    end
    if (only == "" || only == "errors") begin
      section_errors();
      drive_all("error classes and priority");
    end
    if (only == "" || only == "rollback") begin
      section_rollback();
      drive_all("rollback beside passing TLPs");
    end
    if (only == "" || only == "bound") begin
      section_bound();
      drive_all("malformed TLPs longer than their data credits");
    end
    if (only == "" || only == "flush") begin
      section_flush();
      drive_all("flush inside a TLP");
    end
    if (only == "" || only == "five") begin
      section_five_ends();
      drive_all("a carried end and four starts in one beat");
      section_five_patterns();
      idle_pct = 0;
      section_five_run();
      idle_pct = 6;
      drive_all("five ends in one beat, more patterns and back to back");
      check_reset_held();
    end
    if (only == "" || only == "random") begin
      idle_pct = 6;
      section_random(tlps);
      drive_all("random stream");
      idle_pct = 0;
      section_random(tlps / 4);
      drive_all("random stream, no idle cycles");
    end

    $display("front_tb: %0d beats, %0d with four starts, %0d headers across beats", cov_beats, cov_four_starts, cov_straddle_hdr);
    $display("front_tb: start offsets %p", cov_offset);
    $display("front_tb: accepted %0d, ECRC passed %0d, flushed %0d", cov_accept, cov_ecrc_pass, cov_flush_drop);
    $display("front_tb: errors malformed %0d, ecrc %0d, parity %0d, poisoned %0d", cov_err[0], cov_err[1], cov_err[2], cov_err[3]);
    $display("front_tb: rollbacks %0d (%0d with a commit), most slots %0d, most quads per class %p, cycles with two classes %0d", cov_rollback, cov_commit_after_drop, cov_max_slots, cov_max_count, cov_mixed);
    $display("front_tb: beats with five ends %0d, held results %0d, most edges in a row with a held result %0d", cov_five_ends, cov_held, cov_held_run);
    $display("front_tb: latency %0d cycles for %0d results, %0d for the %0d held ones", LATENCY, checked - cov_held, LATENCY + 1, cov_held);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
