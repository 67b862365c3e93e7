// RXTL top-level testbench

`timescale 1ns/1ps

module rxtl_tb;
  import rxtl_tb_pkg::*;

  // limits of the bench
  localparam real   LANE_PERIOD    = 1.0;
  localparam real   HCLK_PERIOD    = 4.0;
  localparam real   SCAN_PERIOD    = 10.0;
  localparam int    LAT_LIMIT      = 12;
  localparam int    SURE_QUEUED    = 16;
  localparam int    AHEAD_SLACK    = 12;
  localparam real   RESTART_MARGIN = 8.0;
  localparam string REF_CASES      = "tests/cases/ref_tlps.hex";

  // run selection
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 0.94117;
  bit          started;
  bit          outputs_defined = 0;
  bit          trace;
  bit          failed;

  // clocks and resets
  logic       core_clk = 0;
  logic       hclk = 0;
  logic       scan_clk = 0;
  logic       ref_clk = 0;
  logic       fclk[4];
  real        lane_offset[4];
  real        lane_slip[4] = '{0.0, 0.0, 0.0, 0.0};
  real        hclk_offset;
  logic       core_rst_n = 0;
  logic       hresetn = 0;
  logic       rx_rst_n[4];

  // lane pins
  logic [127:0] lane_data[4];
  logic [15:0]  lane_mark[4];
  logic         lane_valid[4];

  // credit pins
  logic [8:0] cr_ph, cr_nph, cr_cplh;
  logic [9:0] cr_pd, cr_npd, cr_cpld;
  logic       cr_ready;

  // fabric pins
  logic         fab_hdr_valid;
  logic [127:0] fab_hdr;
  logic [1:0]   fab_hdr_type;
  logic [511:0] fab_data;
  logic [3:0]   fab_data_qvalid;
  logic [3:0]   fab_data_qstart;
  logic [3:0]   fab_data_qend;
  logic [7:0]   fab_data_dwend;
  logic         fab_ready[3];

  // register port pins
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_hready;
  logic [15:0] scan_out;

  // HREADY comes from the bus while another slave owns the data phase
  bit hready_from_bus;
  assign ahb_hready = hready_from_bus ? 1'b1 : ahb_hreadyout;

  rxtl dut (
    .rx_fclk0(fclk[0]), .rx_rst0_n(rx_rst_n[0]), .rx_lane0_data(lane_data[0]),
    .rx_lane0_mark(lane_mark[0]), .rx_lane0_valid(lane_valid[0]),
    .rx_fclk1(fclk[1]), .rx_rst1_n(rx_rst_n[1]), .rx_lane1_data(lane_data[1]),
    .rx_lane1_mark(lane_mark[1]), .rx_lane1_valid(lane_valid[1]),
    .rx_fclk2(fclk[2]), .rx_rst2_n(rx_rst_n[2]), .rx_lane2_data(lane_data[2]),
    .rx_lane2_mark(lane_mark[2]), .rx_lane2_valid(lane_valid[2]),
    .rx_fclk3(fclk[3]), .rx_rst3_n(rx_rst_n[3]), .rx_lane3_data(lane_data[3]),
    .rx_lane3_mark(lane_mark[3]), .rx_lane3_valid(lane_valid[3]),
    .cr_ph(cr_ph), .cr_nph(cr_nph), .cr_cplh(cr_cplh),
    .cr_pd(cr_pd), .cr_npd(cr_npd), .cr_cpld(cr_cpld), .cr_ready(cr_ready),
    .fab_hdr_valid(fab_hdr_valid), .fab_hdr(fab_hdr), .fab_hdr_type(fab_hdr_type),
    .fab_data(fab_data), .fab_data_qvalid(fab_data_qvalid), .fab_data_qstart(fab_data_qstart),
    .fab_data_qend(fab_data_qend), .fab_data_dwend(fab_data_dwend),
    .fab_ready_p(fab_ready[0]), .fab_ready_np(fab_ready[1]), .fab_ready_cpl(fab_ready[2]),
    .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_clk(scan_clk), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // reporting

  function automatic void fail(string msg);
    if (!failed) $display("BENCH FAIL: %s (time %0.3f ns, core edge %0d)", msg, $realtime, edge_no);
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string msg);
    if (!failed) $display("[%0.1f ns] %s", $realtime, msg);
  endfunction

  // ------------------------------------------------------------------
  // clocks

  longint edge_no;

  initial begin
    wait (started);
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) edge_no <= edge_no + 1;

  initial begin
    wait (started);
    #(hclk_offset);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // The scan clock runs at its shift period but is never selected, because
  // test_mode stays low in every run.
  initial begin
    wait (started);
    forever begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
  end

  initial begin
    wait (started);
    forever begin
      ref_clk = 1'b1;
      #(LANE_PERIOD / 2.0) ref_clk = 1'b0;
      #(LANE_PERIOD / 2.0);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_fclk
    initial begin
      real slip;
      fclk[n] = 1'b0;
      rx_rst_n[n] = 1'b0;
      lane_valid[n] = 1'b0;
      lane_data[n] = '0;
      lane_mark[n] = '0;
      on_pins[n].valid = 1'b0;
      on_pins[n].beat = -1;
      wait (started);
      #(lane_offset[n]);
      forever begin
        fclk[n] = 1'b1;
        #(LANE_PERIOD / 2.0) fclk[n] = 1'b0;
        slip = lane_slip[n];
        lane_slip[n] = 0.0;
        #(LANE_PERIOD / 2.0 + slip);
      end
    end
  end

  // ------------------------------------------------------------------
  // lane drivers

  lane_fifo   lane_q[4];
  int         lane_hold[4];
  lane_word_t on_pins[4];
  int         beat_caps[int];
  longint     beat_cap_edge[int];

  function automatic lane_word_t idle_word();
    lane_word_t w;
    w.data  = {rnd32(), rnd32(), rnd32(), rnd32()};
    w.mark  = 16'(rnd32());
    w.valid = 1'b0;
    w.beat  = -1;
    return w;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always @(posedge fclk[n]) begin
      lane_word_t w;
      if (on_pins[n].valid && on_pins[n].beat >= 0) capture(on_pins[n].beat);
      if (lane_hold[n] > 0) begin
        lane_hold[n]--;
        w = idle_word();
      end else if (lane_q[n].size() > 0) begin
        w = lane_q[n].pop();
      end else begin
        w = idle_word();
      end
      on_pins[n] = w;
      #0.2;
      lane_data[n]  = w.data;
      lane_mark[n]  = w.mark;
      lane_valid[n] = w.valid;
    end
  end

  // ------------------------------------------------------------------
  // scoreboard state

  tlp_list pend[3];
  tlp_c   await_c0[$];
  tlp_c   log_cands[$];
  int     exp_min[4];
  int     exp_max[4];
  longint freed_h[3];
  longint freed_q[3];
  longint stored_q[3];
  bit     credit_exact = 1;
  int     left_count[3];
  int     lost_count[3];
  int     drop_count;
  int     seq_next;
  longint window_tlps;
  longint window_dwords;
  longint window_quads;
  longint window_gaps;
  longint quads_seen;
  int     max_latency = -1;
  bit     measure_latency;
  bit     window_open;
  bit     restart_allowed;
  int     restarts_seen;
  bit     core_in_reset;

  typedef struct {
    bit [127:0] data;
    bit         first;
    bit         last;
    bit [1:0]   dwend;
    int         cls;
    tlp_c       owner;
  } quad_t;

  quad_t  pq[$];
  int     ahead_limit = 16;
  int     max_ahead;
  int     ahead_unstarted;
  int     ahead_incomplete;

  // ordering groups of NP and Cpl
  localparam int GROUP_LIMIT = 16;
  tlp_group youngest[3];
  tlp_group youngest_run[3];
  int       live_groups[3];
  int       last_p_seq = -1;

  // capture of a beat on one lane; cycle 0 once all four have it
  function automatic void capture(int beat);
    longint c0;
    if (!beat_caps.exists(beat)) begin
      beat_caps[beat] = 0;
      beat_cap_edge[beat] = 0;
    end
    beat_caps[beat]++;
    if (edge_no > beat_cap_edge[beat]) beat_cap_edge[beat] = edge_no;
    if (beat_caps[beat] < 4) return;
    c0 = beat_cap_edge[beat] + 3;
    beat_caps.delete(beat);
    beat_cap_edge.delete(beat);
    while (await_c0.size() > 0 && await_c0[0].last_beat <= beat) begin
      tlp_c t = await_c0.pop_front();
      if (t.last_beat == beat) begin
        t.cycle0 = c0;
        t.sure_edge = c0 + SURE_QUEUED;
      end
    end
  endfunction

  function automatic int err_index(int err);
    case (err)
      ERR_MALF: return 0;
      ERR_ECRC: return 1;
      ERR_PAR:  return 2;
      default:  return 3;
    endcase
  endfunction

  // a TLP whose last dword went into a beat
  function automatic void register_tlp(tlp_c t, int beat);
    t.seq = seq_next++;
    t.last_beat = beat;
    t.sent_time = $realtime;
    t.optional = window_open;
    if (trace) note($sformatf("sent: %s in beat %0d%s", t.describe(), beat, t.optional ? ", optional" : ""));
    if (measuring) begin
      window_tlps++;
      window_dwords += t.dw.size();
      window_quads += (t.payload.size() + 3) / 4;
    end
    if (t.optional) credit_exact = 0;
    if (t.err == ERR_NONE) begin
      stored_q[t.cls] += (t.payload.size() + 3) / 4;
      pend[t.cls].push(t);
      await_c0.push_back(t);
      if (t.cls == CLS_P) last_p_seq = int'(t.seq);
      else join_group(t);
    end else begin
      int k = err_index(t.err);
      if (t.cls == CLS_NP && t.dcred > 0) np_drop_seen(t);
      exp_max[k]++;
      if (!t.optional) exp_min[k]++;
      freed_h[t.cls] += 1;
      freed_q[t.cls] += t.dcred;
      log_cands.push_back(t);
      drop_count++;
    end
  endfunction

  // A run is a stretch of TLPs with no P between them. Runs are counted
  // from the time they are sent until their last header is seen, so
  // live_groups never falls below the group count in the block. Whenever
  // that count may have reached 16, a new run also joins the youngest
  // barrier group and raises its barrier, as a merge in the block would.
  // Every TLP then waits for the latest barrier that the block may use.
  function automatic void join_group(tlp_c t);
    tlp_group g = youngest[t.cls];
    tlp_group r = youngest_run[t.cls];
    if (r != null && r.members > 0 && last_p_seq < r.last_seq) begin
      r.members++;
      r.last_seq = int'(t.seq);
      g.members++;
      g.last_seq = int'(t.seq);
    end else begin
      r = new();
      r.members = 1;
      r.last_seq = int'(t.seq);
      r.barrier = int'(t.seq);
      youngest_run[t.cls] = r;
      if (g != null && g.members > 0 && live_groups[t.cls] >= GROUP_LIMIT) begin
        g.members++;
        g.last_seq = int'(t.seq);
        g.barrier = int'(t.seq);
      end else begin
        g = new();
        g.members = 1;
        g.last_seq = int'(t.seq);
        g.barrier = int'(t.seq);
        youngest[t.cls] = g;
      end
      live_groups[t.cls]++;
    end
    t.grp = g;
    t.run = r;
  endfunction

  function automatic void leave_group(tlp_c t);
    if (t.grp == null) return;
    t.grp.members--;
    t.run.members--;
    if (t.run.members == 0) live_groups[t.cls]--;
    t.grp = null;
    t.run = null;
  endfunction

  function automatic void forget_pending();
    for (int c = 0; c < 3; c++) begin
      lost_count[c] += pend[c].size();
      for (int i = 0; i < pend[c].size(); i++) begin
        pend[c].at(i).state = ST_LOST;
        leave_group(pend[c].at(i));
      end
      pend[c].clear();
    end
  endfunction

  // every TLP sent shortly before a restart may be lost or may still leave
  function automatic void mark_recent_optional(real margin);
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < pend[c].size(); i++)
        if (pend[c].at(i).sent_time > $realtime - margin && !pend[c].at(i).optional) begin
          pend[c].at(i).optional = 1;
          credit_exact = 0;
        end
    foreach (log_cands[i])
      if (log_cands[i].sent_time > $realtime - margin && !log_cands[i].optional) begin
        log_cands[i].optional = 1;
        exp_min[err_index(log_cands[i].err)]--;
      end
  endfunction

  function automatic int pending_required();
    int n = 0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < pend[c].size(); i++) if (!pend[c].at(i).optional) n++;
    return n;
  endfunction

  function automatic void flush_scoreboard();
    forget_pending();
    pq.delete();
    ahead_unstarted = 0;
    ahead_incomplete = 0;
    await_c0.delete();
    for (int k = 0; k < 4; k++) begin
      exp_min[k] = 0;
      exp_max[k] = 0;
    end
    log_cands.delete();
  endfunction

  // ------------------------------------------------------------------
  // fabric readiness

  int ready_mode[3];
  int ready_pct = 80;
  int throttle_pct;
  string throttle_mix;

  always @(posedge core_clk) begin
    #0.1;
    for (int c = 0; c < 3; c++) begin
      case (ready_mode[c])
        0: fab_ready[c] = 1'b0;
        1: fab_ready[c] = 1'b1;
        3: fab_ready[c] = (edge_no % 100) >= throttle_pct;
        default: if (chance(20)) fab_ready[c] = chance(ready_pct);
      endcase
    end
  end

  // ------------------------------------------------------------------
  // fabric monitor

  bit [15:0] ready_hist[3];
  int        no_hdr_streak;
  realtime   core_fall_time = 0;
  int        edges_since_fall;

  // Attr[2] is reserved on I/O and configuration requests, so among NP TLPs only an MRd takes IDO
  function automatic bit ido_applies(tlp_c t);
    return t.ido && !(t.cls == CLS_NP && t.dw[0][28:24] != 5'b00000);
  endfunction

  function automatic bit blocks(tlp_c p, tlp_c t);
    if (p.seq > t.seq) return 0;
    if (t.cls == CLS_CPL && t.ro) return 0;
    if (ido_applies(t) && id_hash(p.id) != id_hash(t.id)) return 0;
    return 1;
  endfunction

  // Eligible as rule 5 defines it: every P older than its group's barrier
  // has left, or a Cpl with RO, or IDO with no queued P of the same hash,
  // older or younger.
  function automatic bit may_leave(tlp_c t);
    bit older_p = 0;
    bit same_hash = 0;
    int barrier;
    if (t.cls == CLS_P) return 1;
    if (t.cls == CLS_CPL && t.ro) return 1;
    barrier = (t.grp != null) ? t.grp.barrier : int'(t.seq);
    for (int i = 0; i < pend[CLS_P].size(); i++) begin
      if (int'(pend[CLS_P].at(i).seq) < barrier) older_p = 1;
      if (id_hash(pend[CLS_P].at(i).id) == id_hash(t.id)) same_hash = 1;
    end
    if (!older_p) return 1;
    if (ido_applies(t) && !same_hash) return 1;
    return 0;
  endfunction

  function automatic void header_seen();
    int   c = int'(fab_hdr_type);
    tlp_c t;
    bit   allowed = 0;
    if (fab_hdr_type == 2'd3) begin
      fail($sformatf("header class 3, header %032h", fab_hdr));
      return;
    end
    for (int k = 1; k <= 4; k++) if (ready_hist[c][k]) allowed = 1;
    if (!allowed) fail($sformatf("class %0d header four or more cycles after ready fell", c));

    // find it, oldest first
    while (1) begin
      if (pend[c].size() == 0) begin
        string why = "no TLP of this class expected";
        for (int o = 0; o < 3; o++)
          for (int i = 0; i < pend[o].size(); i++) if (pend[o].at(i).hdr == fab_hdr) why = $sformatf("wrong class, expected %0d", o);
        fail($sformatf("unexpected header %032h class %0d (%s)", fab_hdr, c, why));
        return;
      end
      t = pend[c].at(0);
      if (t.hdr == fab_hdr) break;
      if (!t.optional) begin
        string why = "";
        for (int i = 0; i < pend[c].size(); i++) if (pend[c].at(i).hdr == fab_hdr) why = $sformatf(", it is #%0d, out of order", pend[c].at(i).seq);
        fail($sformatf("header %032h class %0d, expected %s%s", fab_hdr, c, t.describe(), why));
        return;
      end
      t.state = ST_LOST;
      lost_count[c]++;
      leave_group(t);
      void'(pend[c].pop());
    end
    void'(pend[c].pop());
    leave_group(t);
    if (cr_rise_time > cr_fall_time && cr_fall_time >= 0 && t.sent_time < cr_fall_time)
      fail($sformatf("%s sent before cr_ready fell at %0.1f ns left after it rose at %0.1f ns",
                     t.describe(), cr_fall_time, cr_rise_time));

    // rules 2 and 3
    if (c != CLS_P) begin
      for (int i = 0; i < pend[CLS_P].size(); i++) begin
        tlp_c p = pend[CLS_P].at(i);
        if (p.seq > t.seq) break;
        if (!blocks(p, t)) continue;
        if (!p.optional)
          fail($sformatf("%s left before earlier P %s", t.describe(), p.describe()));
        p.state = ST_LOST;
        lost_count[CLS_P]++;
        pend[CLS_P].remove(i);
        i--;
      end
    end

    t.state = ST_LEFT;
    t.left_edge = edge_no;
    if (trace) note($sformatf("left: %s", t.describe()));
    left_count[c]++;
    freed_h[c]++;
    if (measure_latency && t.cycle0 >= 0) begin
      int lat = int'(edge_no - t.cycle0);
      note($sformatf("latency %0d cycles for %s", lat, kind_name(t.kind)));
      if (lat > max_latency) max_latency = lat;
      if (lat > LAT_LIMIT) fail($sformatf("header latency %0d cycles above %0d for %s", lat, LAT_LIMIT, t.describe()));
    end
    if (t.payload.size() > 0) begin
      int nq = (t.payload.size() + 3) / 4;
      for (int q = 0; q < nq; q++) begin
        quad_t e;
        e.data = '0;
        for (int d = 0; d < 4; d++)
          if (4*q + d < t.payload.size()) e.data[32*d +: 32] = t.payload[4*q + d];
        e.first = (q == 0);
        e.last  = (q == nq - 1);
        e.dwend = e.last ? 2'((t.payload.size() - 1) % 4) : 2'd0;
        e.cls   = c;
        e.owner = t;
        pq.push_back(e);
      end
      ahead_unstarted++;
      ahead_incomplete++;
    end
  endfunction

  function automatic void payload_seen();
    int valid_quads = 0;
    for (int q = 0; q < 4; q++) if (fab_data_qvalid[q]) valid_quads = q + 1;
    for (int q = 0; q < 4; q++) begin
      bit [127:0] d  = fab_data[128*q +: 128];
      bit         s  = fab_data_qstart[q];
      bit         e  = fab_data_qend[q];
      bit [1:0]   de = fab_data_dwend[2*q +: 2];
      if (q >= valid_quads) begin
        if (d != 0 || s || e || de != 0)
          fail($sformatf("quad %0d not valid but data %032h start %0d end %0d dwend %0d", q, d, s, e, de));
        continue;
      end
      if (!fab_data_qvalid[q]) fail($sformatf("valid quads not a prefix: %04b", fab_data_qvalid));
      if (pq.size() == 0) begin
        fail($sformatf("payload quad %0d with no header ahead of it: %032h", q, d));
        return;
      end
      begin
        quad_t x = pq.pop_front();
        if (d != x.data)
          fail($sformatf("payload quad %0d is %032h, expected %032h of %s", q, d, x.data, x.owner.describe()));
        if (s != x.first || e != x.last || de != x.dwend)
          fail($sformatf("quad %0d flags start %0d end %0d dwend %0d, expected %0d %0d %0d of %s",
                         q, s, e, de, x.first, x.last, x.dwend, x.owner.describe()));
        freed_q[x.cls]++;
        quads_seen++;
        if (x.first) ahead_unstarted--;
        if (x.last) ahead_incomplete--;
      end
    end
  endfunction

  // rule 5: no three idle header cycles while something may leave
  function automatic void check_progress();
    bit waiting = 0;
    if (ahead_incomplete >= AHEAD_SLACK) begin
      no_hdr_streak = 0;
      return;
    end
    for (int c = 0; c < 3; c++) begin
      tlp_c h;
      if (pend[c].size() == 0) continue;
      h = pend[c].at(0);
      if (h.optional || h.sure_edge < 0 || edge_no < h.sure_edge) continue;
      if (ready_hist[c][2:0] != 3'b111) continue;
      if (!may_leave(h)) continue;
      waiting = 1;
    end
    if (waiting && !fab_hdr_valid) begin
      no_hdr_streak++;
      if (no_hdr_streak >= 3) begin
        for (int c = 0; c < 3; c++)
          if (pend[c].size() > 0)
            note($sformatf("class %0d head %s cycle0 %0d ready %016b", c, pend[c].at(0).describe(),
                           pend[c].at(0).cycle0, ready_hist[c]));
        note($sformatf("%0d headers ahead of the payload stream, %0d not started, %0d quads due",
                       ahead_incomplete, ahead_unstarted, pq.size()));
        fail("three cycles without a header while a queued TLP may leave");
      end
    end else begin
      no_hdr_streak = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (started && !failed) begin
      for (int c = 0; c < 3; c++) ready_hist[c] = {ready_hist[c][14:0], fab_ready[c]};

      // Check no output before the first core reset has acted on its fourth
      // edge. Until then every register may hold any value.
      if (edges_since_fall >= 4) outputs_defined = 1;
    end

    if (outputs_defined && !failed) begin
      if (fab_hdr_valid) header_seen();
      else if (fab_hdr != 0 || fab_hdr_type != 0)
        fail($sformatf("header outputs not zero while not valid: %032h type %0d", fab_hdr, fab_hdr_type));

      payload_seen();
      // A header counts as ahead until the last quad of its payload has left.
      if (ahead_incomplete > ahead_limit)
        fail($sformatf("%0d headers ahead of the payload stream (%0d with no quad out yet)",
                       ahead_incomplete, ahead_unstarted));
      if (ahead_incomplete > max_ahead) max_ahead = ahead_incomplete;
      check_progress();
    end

    if (started && !failed) begin
      // core reset: outputs idle and everything lost from the fourth edge
      if (core_fall_time >= 0) begin
        if ($realtime > core_fall_time) edges_since_fall++;
        if (edges_since_fall == 4) begin
          flush_scoreboard();
          note("core reset: scoreboard flushed");
        end
        if (edges_since_fall > 4 && !core_rst_n && cr_ready) fail("cr_ready high during core reset");
      end
    end
  end

  // Record the fall before driving it. A fall in the same time step as a
  // core_clk edge then never counts that edge, whatever the process order.
  function automatic void core_reset_falls();
    core_fall_time = $realtime;
    edges_since_fall = 0;
    core_rst_n = 0;
  endfunction

  // the load before cr_ready rises sets every counter to its limit
  realtime cr_fall_time = -1.0;
  bit      overflow_possible;
  localparam real OVERFLOW_MARGIN = 14.0;
  realtime cr_rise_time = -1.0;
  bit      link_lost;

  always @(posedge cr_ready iff outputs_defined) begin
    if (trace) note("cr_ready rose");
    if (!failed) begin
      if (pq.size() > 0)
        fail($sformatf("cr_ready rose with %0d payload quads of %s still to leave", pq.size(), pq[0].owner.describe()));
      check_limits_loaded();
    end
    cr_rise_time = $realtime;
    for (int c = 0; c < 3; c++) begin
      freed_h[c] = 0;
      freed_q[c] = 0;
      stored_q[c] = 0;
    end
    credit_exact = 1;
  end

  // an unplanned restart shows as cr_ready falling
  always @(negedge cr_ready iff outputs_defined) begin
    if (overflow_possible && !window_open) begin
      restart_allowed = 1;
      window_open = 1;
      mark_recent_optional(OVERFLOW_MARGIN);
    end
    if (started && !failed && !restart_allowed && !core_in_reset) fail("cr_ready fell with no restart expected");
    restarts_seen++;
    cr_fall_time = $realtime;
    link_lost = 1;
    if (trace) note("cr_ready fell");
  end

  // ------------------------------------------------------------------
  // link layer model

  tlp_c   send_q[$];
  sdw_t   stream[$];
  tlp_c   stream_owner[$];
  int     cc_h[3];
  int     cc_d[3];
  bit     link_up;
  bit     link_manual;
  int     beat_no;
  int     link_pause_pct;
  int     link_pause;
  int     pause_inside;
  bit     link_tlp_open;
  int     link_start_dword;
  int     link_gap_policy;
  bit     measuring;
  longint stall_cycles;
  longint link_cycles;
  longint beats_sent;
  int     hdr_limit_loaded[3] = '{256, 256, 256};
  int     region_loaded[3] = '{1024, 64, 960};

  function automatic bit [8:0] cr_h_of(int c);
    case (c)
      CLS_P:   return gray_to_bin9(cr_ph);
      CLS_NP:  return gray_to_bin9(cr_nph);
      default: return gray_to_bin9(cr_cplh);
    endcase
  endfunction

  function automatic bit [9:0] cr_d_of(int c);
    case (c)
      CLS_P:   return gray_to_bin10(cr_pd);
      CLS_NP:  return gray_to_bin10(cr_npd);
      default: return gray_to_bin10(cr_cpld);
    endcase
  endfunction

  function automatic bit credit_ok(tlp_c t);
    int c = class_of(t.dw[0]);
    int need = data_credits_of(t.dw[0]);
    int lim_h = int'(cr_h_of(c));
    int lim_d = 4 * int'(cr_d_of(c));
    if (t.kind == K_COUNT && t.dw.size() == 0) return 1;
    if (((lim_h - (cc_h[c] + 1)) & 511) > 256) return 0;
    if (need > 0 && ((lim_d - (cc_d[c] + need)) & 4095) > 2048) return 0;
    return 1;
  endfunction

  function automatic sdw_t gap_dword();
    sdw_t g;
    g.data  = rnd32();
    g.par   = rnd32() & 1;
    g.stop  = rnd32() & 1;
    g.start = rnd32() & 1;
    g.valid = 1'b0;
    return g;
  endfunction

  // put a TLP's dwords, with its framing gaps, into the stream
  function automatic void commit(tlp_c t);
    int lead;
    int trail;
    if (t.dw.size() == 0) begin
      // a stray end: one valid dword with no TLP open
      sdw_t s;
      s.data = rnd32();
      s.par = ^s.data;
      s.start = 0;
      s.stop = 1;
      s.valid = 1;
      stream.push_back(gap_dword());
      stream_owner.push_back(null);
      stream.push_back(s);
      stream_owner.push_back(null);
      stream.push_back(gap_dword());
      stream_owner.push_back(null);
      return;
    end
    // two framing gaps per TLP, or one before it for tight packing
    case (link_gap_policy)
      0: lead = rnd(0, 2);
      1: lead = 2;
      2: lead = 0;
      default: lead = 1;
    endcase
    trail = (link_gap_policy == 3) ? 0 : 2 - lead;
    for (int i = 0; i < lead; i++) begin
      stream.push_back(gap_dword());
      stream_owner.push_back(null);
    end
    for (int i = 0; i < t.dw.size(); i++) begin
      sdw_t s;
      s.data  = t.dw[i];
      s.par   = (^t.dw[i]) ^ t.bad_par[i];
      s.start = (i == 0);
      s.stop  = (i == t.dw.size() - 1) && !t.no_end;
      s.valid = 1'b1;
      stream.push_back(s);
      stream_owner.push_back((i == t.dw.size() - 1) ? t : null);
      if (i == t.gap_after) begin
        stream.push_back(gap_dword());
        stream_owner.push_back(null);
      end
    end
    for (int i = 0; i < trail; i++) begin
      stream.push_back(gap_dword());
      stream_owner.push_back(null);
    end
  endfunction

  function automatic void push_idle();
    for (int n = 0; n < 4; n++) lane_q[n].push(idle_word());
  endfunction

  function automatic void push_beat(sdw_t b[16], int number);
    for (int n = 0; n < 4; n++) begin
      lane_word_t w;
      for (int d = 0; d < 4; d++) begin
        sdw_t s = b[4*n + d];
        w.data[32*d +: 32] = s.data;
        w.mark[4*d +: 4]   = {s.par, s.stop, s.start, s.valid};
      end
      w.valid = 1'b1;
      w.beat = number;
      lane_q[n].push(w);
    end
  endfunction

  // Empty the lane queues. A lane whose clock is a whole period or more
  // behind the link clock keeps that word of lag only while its queue holds
  // an extra word, so hold it for one edge to get it back.
  function automatic void lanes_realign();
    for (int n = 0; n < 4; n++) begin
      lane_q[n].clear();
      lane_hold[n] = (lane_offset[n] >= LANE_PERIOD) ? 1 : 0;
    end
  endfunction

  // drop everything in flight when cr_ready falls
  function automatic void link_down();
    link_up = 0;
    for (int c = 0; c < 3; c++) begin
      cc_h[c] = 0;
      cc_d[c] = 0;
    end
    stream.delete();
    stream_owner.delete();
    link_tlp_open = 0;
    link_pause = 0;
    lanes_realign();
    foreach (await_c0[i]) await_c0[i].optional = 1;
    await_c0.delete();
    beat_caps.delete();
    beat_cap_edge.delete();
    credit_exact = 0;
  endfunction

  always @(posedge ref_clk) begin
    if (started && !failed) link_step();
  end

  task automatic link_step();
    bit   blocked = 0;
    sdw_t beat[16];
    int   starts = 0;
    int   fill = 0;

    // a directed part drives the lanes itself
    if (link_manual) return;

    // clear the consumed counts on every fall, even one shorter than a link cycle
    if (link_lost) begin
      link_lost = 0;
      link_down();
    end
    if (!cr_ready || !outputs_defined) begin
      push_idle();
      return;
    end
    if (link_pause > 0) begin
      link_pause--;
      push_idle();
      return;
    end
    if (!link_up) begin
      link_up = 1;
      if (window_open) begin
        window_open = 0;
        restart_allowed = 0;
      end
    end
    link_cycles++;

    // pull credited TLPs into the stream
    while (stream.size() < 16 && send_q.size() > 0) begin
      tlp_c t = send_q[0];
      if (!credit_ok(t)) begin
        blocked = 1;
        break;
      end
      if (t.dw.size() > 0) begin
        int c = class_of(t.dw[0]);
        cc_h[c] = (cc_h[c] + 1) & 511;
        cc_d[c] = (cc_d[c] + data_credits_of(t.dw[0])) & 4095;
      end
      commit(t);
      void'(send_q.pop_front());
    end
    if (blocked && measuring) stall_cycles++;

    if (stream.size() == 0 || (link_pause_pct > 0 && chance(link_pause_pct))) begin
      push_idle();
      return;
    end

    // one beat, four starts at most
    for (int d = 0; d < 16; d++) begin
      if (stream.size() == 0 || (stream[0].valid && stream[0].start && starts == 4)) begin
        beat[d] = gap_dword();
        if (measuring) window_gaps++;
        continue;
      end
      beat[d] = stream.pop_front();
      if (measuring && !beat[d].valid) window_gaps++;
      if (beat[d].valid && beat[d].start) begin
        starts++;
        link_start_dword = d;
      end
      if (beat[d].valid) link_tlp_open = !beat[d].stop;
      begin
        tlp_c owner = stream_owner.pop_front();
        if (owner != null) begin
          owner.start_dword = link_start_dword;
          register_tlp(owner, beat_no);
        end
      end
    end
    push_beat(beat, beat_no);
    beat_no++;
    beats_sent++;
    // hold the link for a while inside an open TLP
    if (pause_inside > 0 && link_tlp_open) link_pause = pause_inside;
  endtask

  // ------------------------------------------------------------------
  // credit counter sampling

  bit     cr_tracking;
  int     cr_init[6];
  int     cr_prev[6];
  longint cr_total[6];
  realtime cr_prev_time;

  function automatic int cr_value(int i);
    case (i)
      0: return int'(gray_to_bin9(cr_ph));
      1: return int'(gray_to_bin9(cr_nph));
      2: return int'(gray_to_bin9(cr_cplh));
      3: return int'(gray_to_bin10(cr_pd));
      4: return int'(gray_to_bin10(cr_npd));
      default: return int'(gray_to_bin10(cr_cpld));
    endcase
  endfunction

  // limit sets of which a restart may load any one
  typedef int limit_set_t[5];
  limit_set_t load_choices[$];
  int         loaded_choice;

  function automatic void pick_loaded_set();
    foreach (load_choices[k]) begin
      bit match = 1;
      for (int i = 0; i < 6; i++) begin
        int lim;
        if (i < 3) lim = load_choices[k][i] & 511;
        else if (i < 5) lim = (load_choices[k][i] / 4) & 1023;
        else lim = ((2048 - load_choices[k][3] - load_choices[k][4]) / 4) & 1023;
        if (cr_value(i) != lim) match = 0;
      end
      if (match) begin
        for (int c = 0; c < 3; c++) hdr_limit_loaded[c] = load_choices[k][c];
        region_loaded = '{load_choices[k][3], load_choices[k][4], 2048 - load_choices[k][3] - load_choices[k][4]};
        loaded_choice = k;
        load_choices.delete();
        return;
      end
    end
    fail($sformatf("credit counters after restart %0d %0d %0d %0d %0d %0d match no programmed set of limits",
                   cr_value(0), cr_value(1), cr_value(2), cr_value(3), cr_value(4), cr_value(5)));
  endfunction

  function automatic void check_limits_loaded();
    if (load_choices.size() > 0) pick_loaded_set();
    for (int i = 0; i < 6; i++) begin
      int lim = (i < 3) ? (hdr_limit_loaded[i] & 511) : ((region_loaded[i-3] / 4) & 1023);
      if (cr_value(i) != lim)
        fail($sformatf("credit counter %0d is %0d as cr_ready rises, expected %0d", i, cr_value(i), lim));
    end
  endfunction

  function automatic void cr_sample();
    realtime now = $realtime;
    if (!cr_ready || core_in_reset) begin
      cr_tracking = 0;
      return;
    end
    if (!cr_tracking) begin
      // first look after a restart: every counter at its limit
      if (load_choices.size() > 0) pick_loaded_set();
      for (int i = 0; i < 6; i++) begin
        int lim = (i < 3) ? (hdr_limit_loaded[i] & 511) : ((region_loaded[i-3] / 4) & 1023);
        int v = cr_value(i);
        if (v != lim)
          fail($sformatf("credit counter %0d is %0d after restart, expected %0d", i, v, lim));
        cr_init[i] = v;
        cr_prev[i] = v;
        cr_total[i] = 0;
      end
      cr_tracking = 1;
      cr_prev_time = now;
      return;
    end
    for (int i = 0; i < 6; i++) begin
      int modulus = (i < 3) ? 512 : 1024;
      int v = cr_value(i);
      int delta = (v - cr_prev[i] + modulus) % modulus;
      int steps = int'((now - cr_prev_time) / core_period) + 1;
      if (delta > steps)
        fail($sformatf("credit counter %0d moved %0d codes in %0d cycles (%0d to %0d)",
                       i, delta, steps, cr_prev[i], v));
      cr_total[i] += delta;
      cr_prev[i] = v;
      // frees on the outputs now are counted at the next edge, and the counter may already show them
      if (i < 3 && cr_total[i] > freed_h[i] + (fab_hdr_valid && fab_hdr_type == 2'(i)))
        fail($sformatf("header counter %0d returned %0d credits, only %0d freed", i, cr_total[i], freed_h[i]));
      if (i >= 3 && 4 * cr_total[i] > freed_q[i-3] + $countones(fab_data_qvalid))
        fail($sformatf("data counter %0d returned %0d quads, only %0d freed", i - 3, 4 * cr_total[i], freed_q[i-3]));
    end
    cr_prev_time = now;
  endfunction

  initial begin
    wait (started);
    forever begin
      #(0.05 + 0.001 * rnd(0, 1200));
      if (!failed) cr_sample();
    end
  end

  // every freed credit has come back once the block is idle
  function automatic bit credits_settled();
    for (int c = 0; c < 3; c++)
      if (cr_total[c] != freed_h[c] || cr_total[c+3] != freed_q[c] / 4) return 0;
    return 1;
  endfunction

  // served by one process, as the AHB transfers are
  bit credits_req;
  bit credits_ack;

  initial begin
    forever begin
      wait (credits_req != credits_ack);
      check_credits_run();
      credits_ack = credits_req;
    end
  end

  task automatic check_credits_returned();
    credits_req = !credits_ack;
    wait (credits_ack == credits_req);
  endtask

  task automatic check_credits_run();
    int waited = 0;
    repeat (20) @(posedge core_clk);
    #0.3;
    cr_sample();
    // the counters step once a cycle, so a backlog of freed credits takes a while
    while (cr_tracking && credit_exact && !credits_settled() && waited < 600) begin
      repeat (5) @(posedge core_clk);
      #0.3;
      cr_sample();
      waited++;
    end
    if (!cr_tracking) fail("credit counters not valid at the end of the test");
    if (!credit_exact) return;
    for (int c = 0; c < 3; c++) begin
      if (cr_total[c] != freed_h[c])
        fail($sformatf("class %0d header credits returned %0d, freed %0d", c, cr_total[c], freed_h[c]));
      if (cr_total[c+3] != freed_q[c] / 4)
        fail($sformatf("class %0d data credits returned %0d units, freed %0d quads", c, cr_total[c+3], freed_q[c]));
    end
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master

  localparam bit [1:0] HT_IDLE = 2'd0, HT_BUSY = 2'd1, HT_NONSEQ = 2'd2, HT_SEQ = 2'd3;

  localparam bit [11:0] A_ID = 12'h000, A_STATUS = 12'h004;
  localparam bit [11:0] A_HLIM_P = 12'h010, A_HLIM_NP = 12'h014, A_HLIM_CPL = 12'h018;
  localparam bit [11:0] A_REG_P = 12'h020, A_REG_NP = 12'h024, A_REG_CPL = 12'h028;
  localparam bit [11:0] A_ERR_MALF = 12'h100, A_ERR_ECRC = 12'h104, A_ERR_PAR = 12'h108;
  localparam bit [11:0] A_ERR_POIS = 12'h10C, A_ERR_OVF = 12'h110;
  localparam bit [11:0] A_LOG_ST = 12'h120, A_LOG_HDR0 = 12'h124;

  bit     ahb_dphase;
  bit     ahb_dread;
  bit     ahb_check;
  int     ahb_out_of_reset;
  int     ahb_waits;
  bit     ahb_abandoned;
  realtime hresetn_rise_time = -1000.0;

  int     prog_hlim[3] = '{256, 256, 256};
  int     prog_region[2] = '{1024, 64};

  // hrdata is zero unless read data is returned
  always @(posedge hclk) begin
    if (started && !failed) begin
      // the slave's own reset synchronizer may hold it for two cycles after hresetn rises
      if (ahb_check && hresetn && ahb_out_of_reset >= 3) begin
        automatic bit returning = ahb_dphase && ahb_dread && ahb_hreadyout && !ahb_hresp;
        if (!returning && ahb_hrdata != 0) fail($sformatf("hrdata %08h with no read data returned", ahb_hrdata));
        if (!ahb_dphase && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end
      if (!hresetn) begin
        ahb_dphase = 0;
        ahb_check = 0;
        ahb_out_of_reset = 0;
      end else begin
        if (ahb_hreadyout || !ahb_dphase) begin
          ahb_dphase = ahb_hsel && ahb_htrans[1] && ahb_hready;
          ahb_dread = !ahb_hwrite;
        end
        ahb_check = 1;
        if (ahb_out_of_reset < 3) ahb_out_of_reset++;
      end
    end
  end

  // Run every transfer in one process. Verilator copies a task with timing
  // into each caller, and with hundreds of register accesses the bench
  // would take far longer to compile.
  bit        xfer_req;
  bit        xfer_ack;
  bit        xfer_write;
  bit [11:0] xfer_addr;
  bit [31:0] xfer_wdata;
  bit [31:0] xfer_rdata;
  bit        xfer_err;
  bit [2:0]  xfer_size;
  bit [1:0]  xfer_trans;
  bit        xfer_early;

  initial begin
    forever begin
      wait (xfer_req != xfer_ack);
      ahb_xfer_run(xfer_write, xfer_addr, xfer_wdata, xfer_rdata, xfer_err, xfer_size, xfer_trans, xfer_early);
      xfer_ack = xfer_req;
    end
  end

  // one single transfer; returns at the edge that ends it
  task automatic ahb_xfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit err,
                          input bit [2:0] size = 3'd2, input bit [1:0] trans = HT_NONSEQ,
                          input bit early = 0);
    xfer_write = write;
    xfer_addr = addr;
    xfer_wdata = wdata;
    xfer_size = size;
    xfer_trans = trans;
    xfer_early = early;
    xfer_req = !xfer_ack;
    wait (xfer_ack == xfer_req);
    rdata = xfer_rdata;
    err = xfer_err;
  endtask

  task automatic ahb_xfer_run(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit err,
                              input bit [2:0] size, input bit [1:0] trans, input bit early);
    err = 0;
    rdata = 0;
    ahb_abandoned = 0;
    if (!early) begin
      @(posedge hclk);
      #0.3;
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);

    // hold the address phase while the slave leaves its reset
    while (!ahb_hreadyout && hresetn) begin
      if ($realtime - hresetn_rise_time > 3 * HCLK_PERIOD)
        fail($sformatf("address phase of %03h with hready low", addr));
      @(posedge hclk);
    end
    #0.3;
    ahb_hsel   = 1'b0;
    ahb_htrans = HT_IDLE;
    ahb_haddr  = 12'(rnd32());
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : rnd32();
    ahb_waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_abandoned = 1;
        break;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp) fail($sformatf("one-cycle ERROR response at %03h", addr));
        rdata = ahb_hrdata;
        break;
      end
      if (ahb_hresp) begin
        @(posedge hclk);
        if (!hresetn) begin
          ahb_abandoned = 1;
          break;
        end
        if (!(ahb_hreadyout && ahb_hresp)) fail($sformatf("ERROR response at %03h not two cycles", addr));
        err = 1;
        break;
      end
      ahb_waits++;
      if (ahb_waits > 400) fail($sformatf("AHB access to %03h never ends", addr));
    end
    #0.3;
    ahb_hwdata = 32'h0;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] value, input bit want_err = 0);
    bit err;
    ahb_xfer(0, addr, 0, value, err);
    if (err != want_err)
      fail($sformatf("read of %03h got %s", addr, err ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] value, input bit want_err = 0);
    bit [31:0] unused;
    bit err;
    ahb_xfer(1, addr, value, unused, err);
    if (err != want_err)
      fail($sformatf("write of %08h to %03h got %s", value, addr, err ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] got;
    reg_read(addr, got);
    if (got != value) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, got, value));
  endtask

  // ------------------------------------------------------------------
  // resets and restarts

  task automatic pulse_core_reset(real len = 20.0);
    if (trace) note($sformatf("core reset for %0.1f ns", len));
    core_in_reset = 1;
    restart_allowed = 1;
    window_open = 1;
    core_reset_falls();
    #(len);
    core_rst_n = 1;
    hdr_limit_loaded = prog_hlim;
    region_loaded[0] = prog_region[0];
    region_loaded[1] = prog_region[1];
    region_loaded[2] = 2048 - prog_region[0] - prog_region[1];
    core_in_reset = 0;
  endtask

  task automatic pulse_lane_reset(int n, real len = 10.0);
    expect_restart();
    rx_rst_n[n] = 0;
    #(len);
    rx_rst_n[n] = 1;
  endtask

  task automatic pulse_hreset(real len = 20.0);
    hresetn = 0;
    #(len);
    hresetn = 1;
    hresetn_rise_time = $realtime;
    prog_hlim = '{256, 256, 256};
    prog_region = '{1024, 64};
  endtask

  function automatic void expect_restart();
    restart_allowed = 1;
    window_open = 1;
    mark_recent_optional(RESTART_MARGIN);
    hdr_limit_loaded = prog_hlim;
    region_loaded[0] = prog_region[0];
    region_loaded[1] = prog_region[1];
    region_loaded[2] = 2048 - prog_region[0] - prog_region[1];
  endfunction

  task automatic wait_ready(real limit_ns = 3000.0);
    realtime t0 = $realtime;
    while (!(cr_ready && link_up && !window_open)) begin
      @(posedge ref_clk);
      if ($realtime - t0 > limit_ns) fail("cr_ready did not come back");
    end
  endtask

  task automatic wait_restart(real limit_ns = 3000.0);
    realtime t0 = $realtime;
    while (cr_ready) begin
      @(posedge core_clk);
      if ($realtime - t0 > limit_ns) fail("cr_ready did not fall for the restart");
    end
    wait_ready(limit_ns);
  endtask

  // ------------------------------------------------------------------
  // traffic helpers

  int gen_mode;
  bit gen_on;
  int gen_state;
  int gen_err_pct;
  int gen_classes = 7;

  function automatic void send(tlp_c t);
    send_q.push_back(t);
  endfunction

  task automatic wait_sent(real limit_ns = 20000.0);
    realtime t0 = $realtime;
    while (send_q.size() > 0 || stream.size() > 0) begin
      @(posedge ref_clk);
      if ($realtime - t0 > limit_ns) fail($sformatf("link could not send %0d TLPs", send_q.size()));
    end
  endtask

  // every expected TLP out and every payload quad seen
  bit  drain_req;
  bit  drain_ack;
  real drain_limit;

  initial begin
    forever begin
      wait (drain_req != drain_ack);
      drain_run(drain_limit);
      drain_ack = drain_req;
    end
  end

  task automatic drain(real limit_ns = 20000.0);
    drain_limit = limit_ns;
    drain_req = !drain_ack;
    wait (drain_ack == drain_req);
  endtask

  task automatic drain_run(real limit_ns);
    realtime t0 = $realtime;
    for (int c = 0; c < 3; c++) ready_mode[c] = 1;
    wait_sent(limit_ns);
    repeat (8) @(posedge ref_clk);
    while (pending_required() > 0 || pq.size() > 0) begin
      @(posedge core_clk);
      if ($realtime - t0 > limit_ns) begin
        for (int c = 0; c < 3; c++) if (pend[c].size() > 0) note($sformatf("still waiting for %s", pend[c].at(0).describe()));
        fail($sformatf("%0d TLPs and %0d payload quads never left", pending_required(), pq.size()));
      end
    end
    repeat (30) @(posedge core_clk);
    forget_pending();
    if (pq.size() > 0) fail("payload left over after the drain");
  endtask

  task automatic check_errors(string where);
    bit [31:0] v;
    bit [11:0] addr[4] = '{A_ERR_MALF, A_ERR_ECRC, A_ERR_PAR, A_ERR_POIS};
    string     names[4] = '{"malformed", "ecrc", "parity", "poisoned"};
    for (int k = 0; k < 4; k++) begin
      int lo = exp_min[k] > 16'hFFFF ? 16'hFFFF : exp_min[k];
      int hi = exp_max[k] > 16'hFFFF ? 16'hFFFF : exp_max[k];
      reg_read(addr[k], v);
      if (int'(v) < lo || int'(v) > hi)
        fail($sformatf("%s: ERR_%s is %0d, expected %0d to %0d", where, names[k], v, lo, hi));
    end
    check_log(where);
  endtask

  task automatic check_log(string where);
    bit [31:0] st;
    bit [31:0] h[4];
    bit        match = 0;
    reg_read(A_LOG_ST, st);
    if (log_cands.size() == 0) begin
      if (st[0]) fail($sformatf("%s: log valid with no dropped TLP", where));
      return;
    end
    if (!st[0]) begin
      foreach (log_cands[i]) if (!log_cands[i].optional) fail($sformatf("%s: log not valid after a drop", where));
      return;
    end
    for (int i = 0; i < 4; i++) reg_read(A_LOG_HDR0 + 12'(4*i), h[i]);
    foreach (log_cands[i]) begin
      tlp_c t = log_cands[i];
      bit ok = (st[7:4] == 4'(t.err));
      bit [31:0] slot[$];

      // count dword slots from the start, a gap reading 0
      foreach (t.dw[d]) begin
        slot.push_back(t.dw[d]);
        if (d == t.gap_after) slot.push_back(32'h0);
      end
      for (int k = 0; k < 4; k++) begin
        int        size = t.dw[0][29] ? 4 : 3;
        bit [31:0] want = (k < slot.size() && k < size) ? slot[k] : 32'h0;
        if (h[k] != want) ok = 0;
      end
      if (ok) begin
        match = 1;
        break;
      end
      if (!t.optional) break;
    end
    if (!match)
      fail($sformatf("%s: log holds class %04b header %08h %08h %08h %08h, expected %s",
                     where, st[7:4], h[0], h[1], h[2], h[3], log_cands[0].describe()));
  endtask

  task automatic clear_errors();
    bit [11:0] addr[5] = '{A_ERR_MALF, A_ERR_ECRC, A_ERR_PAR, A_ERR_POIS, A_ERR_OVF};
    foreach (addr[k]) reg_write(addr[k], rnd32());
    reg_write(A_LOG_ST, 32'h1);
    for (int k = 0; k < 4; k++) begin
      exp_min[k] = 0;
      exp_max[k] = 0;
    end
    log_cands.delete();
  endtask

  // background traffic
  function automatic tlp_c gen_next();
    tlp_c t;
    int   r;
    case (gen_mode)
      // workload: mixed classes, long writes and completions
      0: begin
        r = rnd(0, 99);
        if (r < 40)      t = make_tlp(chance(50) ? K_MWR3 : K_MWR4, rnd(12, 64));
        else if (r < 60) t = make_tlp(K_CPLD, rnd(12, 64));
        else if (r < 80) t = make_tlp(chance(50) ? K_MRD3 : K_MRD4);
        else             t = make_tlp(random_kind(), rnd(1, 16));
      end
      // mix a: 3DW reads and 4DW writes of 32 dwords
      1: begin
        gen_state++;
        t = (gen_state % 2) ? make_tlp(K_MRD3) : make_tlp(K_MWR4, 32);
      end
      // mix b: writes of 20 dwords
      2: t = make_tlp(chance(50) ? K_MWR3 : K_MWR4, 20);
      // mix c: 64-byte payloads with a few reads
      3: begin
        gen_state++;
        case (gen_state % 5)
          0, 1: t = make_tlp(K_MWR4, 16);
          2, 3: t = make_tlp(K_CPLD, 16);
          default: t = make_tlp(K_MRD4);
        endcase
      end
      // mix d: one 512-byte write then seven reads, 3-dword headers and no ECRC
      4: begin
        gen_state++;
        t = (gen_state % 8 == 1) ? make_tlp(K_MWR3, 128, 0) : make_tlp(K_MRD3, -1, 0);
      end
      // mix e: posted writes and completions of 17 dwords, 22 dwords each on the link
      5: begin
        gen_state++;
        t = (gen_state % 2) ? make_tlp(K_MWR3, 17, 0) : make_tlp(K_CPLD, 17, 0);
      end
      // payload in every class
      7: begin
        case (rnd(0, 4))
          0: t = make_tlp(chance(50) ? K_MWR3 : K_MWR4, rnd(1, 64));
          1: t = make_tlp(K_MSGD, rnd(1, 16));
          2: t = make_tlp(chance(50) ? K_IOWR : (chance(50) ? K_CFGWR0 : K_CFGWR1), 1);
          3: t = make_tlp(K_CPLD, rnd(1, 64));
          default: t = make_tlp(random_kind(), rnd(1, 8));
        endcase
        if (chance(gen_err_pct)) inject_random_error(t);
      end
      // mix f: completions of 16 dwords
      8: t = make_tlp(K_CPLD, 13);
      // mix g: 512-byte writes and completions, the most payload the link can carry
      12: begin
        gen_state++;
        t = (gen_state % 2) ? make_tlp(K_MWR3, 128, 0) : make_tlp(K_CPLD, 128, 0);
      end
      // one-quad payloads of every class, packed
      9: begin
        case (rnd(0, 2))
          0: t = make_tlp(chance(50) ? K_MWR3 : K_MWR4, rnd(1, 4), 0);
          1: t = make_tlp(chance(50) ? K_IOWR : K_CFGWR1, 1, 0);
          default: t = make_tlp(K_CPLD, rnd(1, 4), 0);
        endcase
      end
      // medium posted and completion payloads between one-quad NP payloads
      10: begin
        case (rnd(0, 2))
          0: t = make_tlp(chance(50) ? K_MWR3 : K_MWR4, rnd(12, 48), 0);
          1: t = make_tlp(chance(50) ? K_IOWR : K_CFGWR0, 1, 0);
          default: t = make_tlp(K_CPLD, rnd(12, 48), 0);
        endcase
      end
      // IDO reads of ID 0x0012 (hash 3) past held writes of ID 0x2200 (hash 0)
      11: begin
        gen_state++;
        t = (gen_state % 16 == 0) ? make_tlp(K_MWR3, rnd(1, 8), 0, 0, 0, 16'h2200)
                                  : make_tlp(K_MRD3, -1, 0, 1, 0, 16'h0012);
      end
      // random classes, sizes and errors
      default: begin
        kind_e k;
        do k = random_kind(); while (!gen_classes[class_of_kind(k)]);
        t = make_tlp(k, has_data(k) && chance(60) ? rnd(1, 24) : -1);
        if (chance(gen_err_pct)) inject_random_error(t);
      end
    endcase
    return t;
  endfunction

  function automatic int class_of_kind(kind_e k);
    tlp_c t = make_tlp(k, 1, 0);
    return t.cls;
  endfunction

  initial begin
    wait (started);
    forever begin
      @(posedge ref_clk);
      while (gen_on && send_q.size() < 6) send_error(gen_next());
    end
  end

  // ------------------------------------------------------------------
  // error injection

  typedef enum int {
    E_PARITY, E_BAD_TYPE, E_BAD_LEN, E_SHORT, E_LONG, E_GAP, E_CUT, E_ECRC, E_POISON, E_COUNT
  } err_kind_e;

  // malformed Fmt and Type pairs
  function automatic bit [7:0] bad_fmt_type();
    bit [7:0] pairs[10] = '{
      {3'b000, 5'b00001}, {3'b010, 5'b01011}, {3'b001, 5'b00010}, {3'b011, 5'b00100},
      {3'b000, 5'b10000}, {3'b100, 5'b00000}, {3'b001, 5'b01010}, {3'b010, 5'b10011},
      {3'b000, 5'b11011}, {3'b011, 5'b00101}};
    return pairs[rnd(0, 9)];
  endfunction

  // turn t into a dropped TLP of the given kind
  function automatic void make_error(tlp_c t, err_kind_e e);
    int verdict = ERR_MALF;
    int size = t.dw.size();
    int td = t.dw[0][15];
    case (e)
      E_PARITY: begin
        t.finish(ERR_PAR);
        t.bad_par[rnd(0, t.dw.size() - 1)] = 1;
        return;
      end
      E_BAD_TYPE: begin
        bit [7:0] ft = bad_fmt_type();
        t.dw[0][31:24] = ft;
        // keep the size honest so that only the type is wrong
        if (td) void'(t.dw.pop_back());
        while (t.dw.size() > (ft[5] ? 4 : 3) + (ft[6] ? t.dw[0][9:0] : 0)) void'(t.dw.pop_back());
        if (ft[6] && t.dw[0][9:0] == 0) t.dw[0][9:0] = 1;
        while (t.dw.size() < (ft[5] ? 4 : 3) + (ft[6] ? int'(t.dw[0][9:0]) : 0)) t.dw.push_back(rnd32());
        if (td) begin
          t.dw[0][15] = 0;
          t.add_ecrc();
        end
      end
      E_BAD_LEN: begin
        // a payload length out of range, with a size that matches it
        bit [31:0] h[$];
        int hd;
        int len;
        case (rnd(0, 3))
          0: begin t.dw[0][31:24] = 8'b010_00000; len = rnd(129, 200); end
          1: begin t.dw[0][31:24] = {3'b010, 5'b00010}; len = chance(50) ? rnd(2, 8) : 0; end
          2: begin t.dw[0][31:24] = {3'b010, 5'b01010}; len = chance(50) ? rnd(129, 180) : 0; end
          default: begin t.dw[0][31:24] = {3'b010, 5'b00100}; len = rnd(2, 40); end
        endcase
        hd = 3;
        t.dw[0][15] = 0;
        t.dw[0][9:0] = 10'(len);
        for (int i = 0; i < hd; i++) h.push_back(t.dw[i]);
        for (int i = 0; i < ((len == 0) ? 1024 : len); i++) h.push_back(rnd32());
        t.dw = h;
        if (td) t.add_ecrc();
      end
      E_SHORT: begin
        int cut = rnd(1, size - 1);
        while (t.dw.size() > cut) void'(t.dw.pop_back());
      end
      E_LONG: begin
        int extra = rnd(1, 5);
        for (int i = 0; i < extra; i++) t.dw.push_back(rnd32());
      end
      E_GAP: t.gap_after = rnd(0, size - 2);
      E_CUT: begin
        int cut = rnd(1, size);
        while (t.dw.size() > cut) void'(t.dw.pop_back());
        t.no_end = 1;
      end
      E_ECRC: begin
        int last;
        if (!td) t.add_ecrc();
        last = t.dw.size() - 1;
        t.dw[last] = t.dw[last] ^ (32'(1) << rnd(0, 31));
        verdict = ERR_ECRC;
      end
      default: begin
        t.dw[0][14] = 1;
        if (td) begin
          void'(t.dw.pop_back());
          t.add_ecrc();
        end
        verdict = ERR_POIS;
      end
    endcase
    t.finish(verdict);
  endfunction

  // leave out TLPs that need more data credits than their region holds
  function automatic bit sendable(tlp_c t);
    int c;
    if (t.dw.size() == 0) return 1;
    c = class_of(t.dw[0]);
    return data_credits_of(t.dw[0]) <= region_loaded[c];
  endfunction

  function automatic void inject_random_error(tlp_c t);
    tlp_c keep = make_raw(t.dw, t.err);
    do begin
      t.dw = keep.dw;
      t.bad_par.delete();
      t.gap_after = -1;
      t.no_end = 0;
      t.finish(ERR_NONE);
      make_error(t, err_kind_e'(rnd(0, int'(E_COUNT) - 1)));
    end while (!sendable(t));
  endfunction

  // a start while the TLP is open needs a TLP behind it
  function automatic void send_error(tlp_c t);
    send(t);
    if (t.no_end) send(make_tlp(random_kind(), -1, 0));
  endfunction

  // ------------------------------------------------------------------
  // tests

  task automatic bring_up();
    core_in_reset = 1;
    restart_allowed = 1;
    window_open = 1;
    core_reset_falls();
    hresetn = 0;
    for (int n = 0; n < 4; n++) rx_rst_n[n] = 0;
    #30;
    for (int n = 0; n < 4; n++) rx_rst_n[n] = 1;
    hresetn = 1;
    hresetn_rise_time = $realtime;
    core_rst_n = 1;
    core_in_reset = 0;
    wait_ready();
    note("cr_ready up");
  endtask

  task automatic settle(int cycles = 20);
    repeat (cycles) @(posedge core_clk);
  endtask

  // One measured stretch of background traffic. The east side must keep up
  // within the window itself: a block that falls 20% short builds a backlog
  // of hundreds of TLPs there, long before the link runs out of credits.
  localparam int BACKLOG_TLPS  = 40;
  localparam int BACKLOG_QUADS = 320;

  task automatic line_rate(int mode, string name, real warm_ns, real window_ns, bit need_no_stall);
    longint beats0, cycles0, left0, quads0, edges0;
    longint left_now, backlog_tlps, backlog_quads;
    gen_mode = mode;
    gen_state = 0;
    gen_on = 1;
    #(warm_ns);
    stall_cycles = 0;
    window_tlps = 0;
    window_dwords = 0;
    window_quads = 0;
    window_gaps = 0;
    beats0 = beats_sent;
    cycles0 = link_cycles;
    left0 = left_count[0] + left_count[1] + left_count[2];
    quads0 = quads_seen;
    edges0 = edge_no;
    // +throttle_pct holds every ready input low for that share of each 100 cycles, to show that the check below fails
    if (throttle_pct > 0 && (throttle_mix == "" || {"mix ", throttle_mix} == name)) ready_mode = '{3, 3, 3};
    measuring = 1;
    #(window_ns);
    measuring = 0;
    gen_on = 0;
    left_now = left_count[0] + left_count[1] + left_count[2];
    backlog_tlps = window_tlps - (left_now - left0);
    backlog_quads = window_quads - (quads_seen - quads0);
    note($sformatf("%s: %0d beats in %0d link cycles, %0d TLPs of %0.2f dwords and %0.2f gap dwords on average, %0d credit stall cycles",
                   name, beats_sent - beats0, link_cycles - cycles0, window_tlps,
                   real'(window_dwords) / real'(window_tlps), real'(window_gaps) / real'(window_tlps), stall_cycles));
    note($sformatf("%s: %0.2f core cycles per TLP on the link, %0d headers and %0d quads out against %0d and %0d in, backlog grew by %0d TLPs and %0d quads",
                   name, real'(edge_no - edges0) / real'(window_tlps), left_now - left0, quads_seen - quads0,
                   window_tlps, window_quads, backlog_tlps, backlog_quads));
    if (window_dwords < 16 * window_tlps) fail($sformatf("%s: TLPs average below 16 dwords", name));
    if (beats_sent - beats0 < link_cycles - cycles0 - stall_cycles - 2)
      fail($sformatf("%s: the link did not send at line rate", name));
    if (need_no_stall && stall_cycles != 0)
      fail($sformatf("%s: %0d credit stall cycles at line rate", name, stall_cycles));
    if (need_no_stall && (backlog_tlps > BACKLOG_TLPS || backlog_quads > BACKLOG_QUADS))
      fail($sformatf("%s: the east ports fell behind the link by %0d TLPs and %0d quads in the window",
                     name, backlog_tlps, backlog_quads));
    ready_mode = '{1, 1, 1};
    drain();
    check_credits_returned();
  endtask

  // ------------------------------------------------------------------

  task automatic test_workload();
    bring_up();
    link_gap_policy = 0;
    line_rate(0, "workload", 300.0, 4500.0, 0);
    check_errors("workload");
    $display("FIGURE credit_stall_cycles %0d", stall_cycles);
    $display("FIGURE cycles %0d", edge_no);
  endtask

  task automatic test_latency();
    bring_up();
    measure_latency = 1;
    for (int k = 0; k < int'(K_COUNT); k++) begin
      for (int td = 0; td < 2; td++) begin
        for (int rep = 0; rep < 2; rep++) begin
          kind_e kind = kind_e'(k);
          tlp_c t = make_tlp(kind, has_data(kind) && kind != K_IOWR && kind != K_CFGWR0 && kind != K_CFGWR1
                                   ? (rep ? 128 : rnd(1, 12)) : -1, td);
          link_gap_policy = rnd(0, 2);
          send(t);
          drain();
          if (t.state != ST_LEFT) fail($sformatf("%s never left", t.describe()));
          settle(rnd(3, 9));
        end
      end
    end
    measure_latency = 0;
    if (max_latency < 0) fail("no latency measured");
    $display("FIGURE hdr_latency_cycles %0d", max_latency);
    check_credits_returned();
    check_errors("latency");
  endtask

  task automatic test_mixes();
    bring_up();
    link_gap_policy = 0;
    line_rate(1, "mix a", 150.0, 1000.0, 1);
    line_rate(2, "mix b", 150.0, 1000.0, 1);
    line_rate(3, "mix c", 150.0, 1000.0, 1);
    line_rate(4, "mix d", 150.0, 1200.0, 1);
    mix_shape("mix d", 19.0, 2.0, 168.0 / 16.0 / core_period);

    // P pointer at quad 0, Cpl pointer at quad 1026
    reg_write(A_REG_P, 984);
    reg_write(A_REG_NP, 40);
    prog_region = '{984, 40};
    pulse_core_reset();
    wait_ready();
    send(make_tlp(K_CPLD, rnd(5, 8)));
    drain();
    if (region_loaded[CLS_P] != 984 || region_loaded[CLS_CPL] != 1024 || freed_q[CLS_P] != 0 || freed_q[CLS_CPL] != 2)
      fail($sformatf("mix e set-up: P at quad %0d of %0d, Cpl at quad %0d of %0d", freed_q[CLS_P], region_loaded[CLS_P],
                     region_base(CLS_CPL) + freed_q[CLS_CPL], region_loaded[CLS_CPL]));
    note($sformatf("mix e starts with the P pointer at quad 0 and the Cpl pointer at quad %0d",
                   region_base(CLS_CPL) + freed_q[CLS_CPL]));
    line_rate(5, "mix e", 150.0, 1200.0, 1);
    mix_shape("mix e", 20.0, 2.0, 2.0 * 22.0 / 16.0 / core_period);
    line_rate(8, "mix f", 150.0, 1200.0, 1);
    line_rate(12, "mix g", 150.0, 1000.0, 1);
    check_errors("mixes");
    region_rates();
  endtask

  // Mix e from the first TLP, with the regions that a write of p and np
  // leaves. The link must never wait for credits, and the TLPs sent but not
  // yet out must stay within QUEUED_BOUND. The count includes the TLPs on
  // the lanes and in the receive path, and settles at 11 to 21 with regions
  // in steps of eight quads. A block that falls behind by one TLP in thirty
  // crosses the bound within about 1,000 TLPs.
  localparam int QUEUED_BOUND = 24;

  task automatic region_rate(int p, int np, int tlps);
    bit [31:0] unused;
    bit        refused[2];
    bit [31:0] held[3];
    int        want[2] = prog_region;
    bit        want_refused[2];
    int        first;
    int        most = 0;
    longint    beats0;
    longint    cycles0;
    string     name;

    // write the regions and load what the registers hold
    ahb_xfer(1, A_REG_P, p, unused, refused[0]);
    ahb_xfer(1, A_REG_NP, np, unused, refused[1]);
    reg_read(A_REG_P, held[0]);
    reg_read(A_REG_NP, held[1]);
    reg_read(A_REG_CPL, held[2]);
    name = $sformatf("regions %0d/%0d/%0d written as %0d/%0d", held[0], held[1], held[2], p, np);
    prog_region = '{int'(held[0]), int'(held[1])};
    pulse_lane_reset(rnd(0, 3));
    wait_restart();

    // move the Cpl pointer on by two quads
    send(make_tlp(K_CPLD, 8, 0));
    drain();
    if (freed_q[CLS_P] != 0 || freed_q[CLS_CPL] != 2)
      fail($sformatf("%s set-up: P pointer at quad %0d, Cpl pointer at quad %0d", name, freed_q[CLS_P],
                     region_base(CLS_CPL) + freed_q[CLS_CPL]));

    // MWr and CplD of 17 dwords in turn at line rate
    link_gap_policy = 0;
    gen_mode = 5;
    gen_state = 0;
    stall_cycles = 0;
    beats0 = beats_sent;
    cycles0 = link_cycles;
    first = seq_next;
    measuring = 1;
    gen_on = 1;
    while (seq_next - first < tlps) begin
      int queued = pend[CLS_P].size() + pend[CLS_NP].size() + pend[CLS_CPL].size();
      @(posedge core_clk);
      if (queued > most) most = queued;
      if (stall_cycles != 0)
        fail($sformatf("%s: the link waited for credits after %0d TLPs, %0d P and %0d Cpl TLPs queued",
                       name, seq_next - first, pend[CLS_P].size(), pend[CLS_CPL].size()));
      if (queued > QUEUED_BOUND)
        fail($sformatf("%s: %0d TLPs queued after %0d, %0d P and %0d Cpl, the east ports fall behind the link",
                       name, queued, seq_next - first, pend[CLS_P].size(), pend[CLS_CPL].size()));
    end
    gen_on = 0;
    measuring = 0;
    if (beats_sent - beats0 < link_cycles - cycles0 - 2)
      fail($sformatf("%s: the link did not send at line rate", name));
    drain();
    check_credits_returned();
    note($sformatf("%s: %0d TLPs at line rate with no credit wait, at most %0d queued", name, tlps, most));

    // Check the registers after the stream, so that a design that takes an
    // odd boundary shows its rate loss first.
    for (int i = 0; i < 2; i++) begin
      int value = (i == 0) ? p : np;
      int trimmed = value & 32'hFF8;
      int rest = 2048 - trimmed - want[1 - i];
      want_refused[i] = value[31:12] != 0 || trimmed < 40 || rest < 40;
      if (!want_refused[i]) want[i] = trimmed;
    end
    if (refused[0] != want_refused[0] || refused[1] != want_refused[1] || held[0] != want[0] || held[1] != want[1] ||
        held[2] != 2048 - want[0] - want[1])
      fail($sformatf("%s: writes %s and %s, expected regions %0d/%0d/%0d with the writes %s and %s",
                     name, refused[0] ? "refused" : "taken", refused[1] ? "refused" : "taken",
                     want[0], want[1], 2048 - want[0] - want[1],
                     want_refused[0] ? "refused" : "taken", want_refused[1] ? "refused" : "taken"));
  endtask

  task automatic region_rates();
    region_rate(988, 36, 2000);
    region_rate(1024, 60, 2000);
    region_rate(984, 40, 2000);
    region_rate(1000, 64, 2000);
    region_rate(1024, 72, 2000);
    note("P and Cpl TLPs in turn at line rate at every region setting");
  endtask

  // the measured window must hold whole groups of the intended shape
  function automatic void mix_shape(string name, real dwords, real gaps, real group_cycles);
    real avg_dw = real'(window_dwords) / real'(window_tlps);
    real avg_gap = real'(window_gaps) / real'(window_tlps);
    if (avg_dw < dwords - 0.2 || avg_dw > dwords + 0.2 || avg_gap < gaps - 0.05 || avg_gap > gaps + 0.1)
      fail($sformatf("%s: window holds TLPs of %0.2f dwords and %0.2f gap dwords, expected %0.1f and %0.1f",
                     name, avg_dw, avg_gap, dwords, gaps));
    note($sformatf("%s: a group takes %0.2f core cycles of link time", name, group_cycles));
  endfunction

  // ------------------------------------------------------------------

  task automatic test_errors();
    string names[9] = '{"parity", "bad type", "bad length", "short", "long", "gap", "start while open",
                        "ecrc", "poisoned"};
    bring_up();
    ecrc_example();

    // each class alone between good TLPs
    for (int e = 0; e < int'(E_COUNT); e++) begin
      for (int rep = 0; rep < 4; rep++) begin
        tlp_c t;
        link_gap_policy = rnd(0, 2);
        send(make_tlp(random_kind()));
        do begin
          t = make_tlp(random_kind(), -1, rep % 2);
          make_error(t, err_kind_e'(e));
        end while (!sendable(t));
        send_error(t);
        send(make_tlp(random_kind()));
      end
      drain();
      check_errors({"alone: ", names[e]});
      check_credits_returned();
      clear_errors();
    end

    // a stray end
    begin
      tlp_c s = new();
      send(make_tlp(K_MRD3));
      send(s);
      send(make_tlp(K_MWR3, 4));
      drain();
      check_errors("stray end");
    end

    // priority between classes
    for (int rep = 0; rep < 3; rep++) begin
      tlp_c t;

      t = make_tlp(K_MWR3, rnd(4, 20), 1);
      make_error(t, E_SHORT);
      t.bad_par[rnd(0, t.dw.size() - 1)] = 1;
      t.err = ERR_PAR;
      send(t);

      t = make_tlp(K_CPLD, rnd(4, 20), 1);
      t.flip_last(32'h10);
      t.gap_after = 1;
      t.finish(ERR_MALF);
      send(t);

      t = make_tlp(K_MRD4, -1, 1);
      t.dw[0][14] = 1;
      t.flip_last(32'h8000_0000);
      t.finish(ERR_ECRC);
      send(t);

      t = make_tlp(K_MSGD, rnd(1, 9), 0);
      t.dw[0][14] = 1;
      t.dw.push_back(rnd32());
      t.finish(ERR_MALF);
      send(t);

      t = make_tlp(K_IOWR, 1, 1);
      t.dw[0][14] = 1;
      t.flip_last(32'h1);
      t.bad_par[2] = 1;
      t.finish(ERR_PAR);
      send(t);

      // EP set after the ECRC: EP counts as 1, so only poisoned
      t = make_tlp(K_MWR4, rnd(1, 9), 1);
      t.dw[0][14] = 1;
      t.finish(ERR_POIS);
      send(t);

      // Type[0] counts as 1 as well
      t = make_tlp(K_CFGRD1, -1, 1);
      send(t);
    end
    drain();
    check_errors("priority");
    clear_errors();

    // a failing TLP sharing a beat with passing ones
    link_gap_policy = 1;
    for (int rep = 0; rep < 8; rep++) begin
      tlp_c t = make_tlp(K_MRD3, -1, 0);
      send(make_tlp(K_CPL, -1, 0));
      make_error(t, rep % 2 ? E_PARITY : E_POISON);
      send(t);
      send(make_tlp(K_IORD, -1, 0));
    end
    drain();
    check_errors("shared beat");
    check_credits_returned();
    clear_errors();

    five_ends();
    check_errors("five ends in one beat");
    check_credits_returned();
    clear_errors();

    // mixed with good traffic at line rate
    link_gap_policy = 0;
    gen_err_pct = 25;
    gen_classes = 7;
    gen_mode = 6;
    gen_on = 1;
    #1500;
    gen_on = 0;
    drain();
    check_errors("mixed");
    check_credits_returned();

    // long payloads dropped while the fabric holds
    clear_errors();
    gen_err_pct = 30;
    held_traffic("drops behind a held fabric", 1500.0);
    check_errors("held");
    malformed_overrun();
  endtask

  // payload of every class while the ready inputs fall and rise at random
  task automatic held_traffic(string name, real ns);
    ready_pct = 50;
    ready_mode = '{2, 2, 2};
    gen_mode = 7;
    gen_on = 1;
    #(ns);
    gen_on = 0;
    drain();
    check_credits_returned();
    note({name, ": checked"});
  endtask

  // Five TLPs end in one beat: one carried in from the beat before, three
  // malformed 1-dword TLPs and one whole 3-dword TLP. With two gaps after
  // each TLP, a 17-dword TLP sent alone ends in dword 0 of the second beat.
  // The 1-dword TLPs declare payload, so their data credits come back from
  // every result slot.
  task automatic five_ends();
    bit [31:0] heads[3] = '{32'h4000_0000, 32'h4400_0000, 32'h4A00_0000};
    link_gap_policy = 2;
    for (int rep = 0; rep < 6; rep++) begin
      tlp_c ends[$];
      ends.push_back(make_tlp(rep % 2 ? K_CPLD : K_MWR3, 14, 0));
      for (int i = 0; i < 3; i++) begin
        bit [31:0] dws[$];
        dws.push_back(heads[(rep + i) % 3] | (rnd32() & 32'h00FF_3C00) | 32'(rnd(1, 12)));
        ends.push_back(make_raw(dws, ERR_MALF));
      end
      ends.push_back(make_tlp(rep % 3 == 0 ? K_MRD3 : rep % 3 == 1 ? K_CPL : K_CFGRD0, -1, 0));
      foreach (ends[i]) send(ends[i]);
      wait_sent();
      foreach (ends[i])
        if (ends[i].last_beat != ends[0].last_beat)
          fail($sformatf("five ends set-up: TLP %0d ended in beat %0d, not %0d", i, ends[i].last_beat, ends[0].last_beat));
      drain();
      if (ends[0].state != ST_LEFT) fail($sformatf("five ends: %s carried into the beat never left", ends[0].describe()));
      if (ends[4].state != ST_LEFT) fail($sformatf("five ends: %s, the fifth end, never left", ends[4].describe()));
    end
    link_gap_policy = 0;
    note("five TLP ends in one beat checked");
  endtask

  // ------------------------------------------------------------------

  task automatic hold_check(int c, real ns);
    int count_before;
    ready_mode[c] = 0;

    // Start counting once ready has been sampled low at four edges in a row.
    // A header seen at the fourth of them is still within the three allowed
    // cycles, and the monitor counts it at that edge, so look 0.2 ns later.
    do begin
      @(posedge core_clk);
      #0.2;
    end while (ready_hist[c][3:0] != 4'b0000);
    count_before = left_count[c];
    #(ns);
    if (left_count[c] != count_before) fail($sformatf("class %0d headers left while its ready was low", c));
    ready_mode[c] = 1;
  endtask

  task automatic test_ordering();
    bit [15:0] id_a, id_b, id_c;
    bring_up();
    link_gap_policy = 0;
    gen_err_pct = 0;
    gen_classes = 7;
    gen_mode = 6;

    // each ready held low in turn
    gen_on = 1;
    for (int c = 0; c < 3; c++) begin
      hold_check(c, 250.0);
      #100;
    end
    ready_mode = '{2, 2, 2};
    ready_pct = 60;
    #800;
    ready_mode = '{1, 1, 1};
    gen_on = 0;
    drain();

    // relaxed ordering completions pass held writes
    ready_mode[CLS_P] = 0;
    for (int i = 0; i < 6; i++) send(make_tlp(K_MWR3, rnd(1, 8)));
    for (int i = 0; i < 6; i++) send(make_tlp(chance(50) ? K_CPL : K_CPLD, rnd(1, 8), -1, 0, 1));
    for (int i = 0; i < 3; i++) send(make_tlp(K_CPLD, rnd(1, 8), -1, 0, 0));
    wait_sent();
    #150;
    if (pend[CLS_CPL].size() != 3 || pend[CLS_P].size() != 6)
      fail($sformatf("RO completions: %0d Cpl and %0d P still queued", pend[CLS_CPL].size(), pend[CLS_P].size()));
    drain();

    // ID-based ordering: N1 from B must wait for P2 from B
    id_a = 16'h1200;
    id_b = 16'h3400;
    id_c = 16'h0081;
    ready_mode[CLS_P] = 0;
    send(make_tlp(K_MWR3, 4, -1, 0, 0, id_a));
    send(make_tlp(K_MWR3, 4, -1, 0, 0, id_b));
    send(make_tlp(K_MRD4, -1, -1, 1, 0, id_c));
    send(make_tlp(K_MRD3, -1, -1, 1, 0, id_b));
    send(make_tlp(K_CPL, -1, -1, 1, 0, id_c));
    send(make_tlp(K_CPLD, 2, -1, 1, 0, id_a));
    wait_sent();
    #150;
    if (pend[CLS_NP].size() != 1 || pend[CLS_CPL].size() != 1)
      fail("IDO: TLPs with another ID did not pass, or same-ID ones did");
    drain();

    // a colliding hash only delays
    ready_mode[CLS_P] = 0;
    send(make_tlp(K_MWR4, 3, -1, 0, 0, 16'h1234));
    send(make_tlp(K_MRD3, -1, -1, 1, 0, 16'h4000));
    send(make_tlp(K_CPL, -1, -1, 1, 0, 16'h0400));
    wait_sent();
    #100;
    if (pend[CLS_NP].size() != 1 || pend[CLS_CPL].size() != 1) fail("hash collision: a TLP passed");
    drain();

    // more than 256 posted TLPs pass held non-posted ones
    ready_mode[CLS_NP] = 0;
    ready_mode[CLS_CPL] = 0;
    for (int i = 0; i < 8; i++) send(make_tlp(kind_of_class(CLS_NP)));
    for (int i = 0; i < 4; i++) send(make_tlp(kind_of_class(CLS_CPL), 4, -1, 0, 0));
    begin
      int p0 = left_count[CLS_P];
      for (int i = 0; i < 300; i++) send(make_tlp(chance(80) ? K_MWR3 : K_MSG, rnd(1, 8), 0));
      wait_sent();
      for (int i = 0; i < 2000 && left_count[CLS_P] - p0 < 300; i++) @(posedge core_clk);
      settle(10);
      if (left_count[CLS_P] - p0 != 300) fail($sformatf("only %0d of 300 posted TLPs passed", left_count[CLS_P] - p0));
      if (pend[CLS_NP].size() != 8) fail("non-posted TLPs left with ready low");
    end
    drain();

    split_beat_groups();
    ido_every_hash();
    np_burst_after_backlog();
    backlogs();
    many_groups();
    long_cpl_then_posted();
    read_conflicts();
    ido_reserved();
    check_errors("ordering");
    check_credits_returned();
  endtask

  // a P inside one beat splits the NP or Cpl TLPs around it into two groups
  task automatic split_beat_groups();
    link_gap_policy = 2;
    for (int c = CLS_NP; c <= CLS_CPL; c++) begin
      kind_e k = (c == CLS_NP) ? K_MRD3 : K_CPL;
      tlp_c  first = make_tlp(k, -1, 0, 0, 0);
      tlp_c  wall = make_tlp(K_MWR3, 1, 0);
      tlp_c  second = make_tlp(k, -1, 0, 0, 0);
      ready_mode[CLS_P] = 0;
      send(first);
      send(wall);
      send(second);
      wait_sent();
      if (first.last_beat != second.last_beat)
        fail($sformatf("split beat set-up: beats %0d and %0d", first.last_beat, second.last_beat));
      #80;
      if (pend[c].size() != 1 || first.state != ST_LEFT)
        fail($sformatf("split beat: class %0d has %0d queued, the first group must leave", c, pend[c].size()));
      drain();
      note($sformatf("class %0d groups split inside one beat", c));
    end
    link_gap_policy = 0;
  endtask

  // IDO TLPs pass a held P of another hash and wait for one of their own
  task automatic ido_every_hash();
    for (int h = 0; h < 16; h++) begin
      bit [15:0] id_p = 16'(h << 12);
      bit [15:0] id_same = 16'(((h ^ 5) << 8) | 16'h0050);
      ready_mode[CLS_P] = 0;
      send(make_tlp(K_MWR3, rnd(1, 4), 0, 0, 0, id_p));
      for (int b = 0; b < 4; b++) begin
        bit [15:0] id_other = 16'((h ^ (1 << b)) << 4);
        send(make_tlp(b % 2 ? K_MRD4 : K_MRD3, -1, 0, 1, 0, id_other));
        send(make_tlp(b % 2 ? K_CPLD : K_CPL, 2, 0, 1, 0, id_other));
      end

      // last, because each class leaves in order
      send(make_tlp(K_MRD3, -1, 0, 1, 0, id_same));
      send(make_tlp(K_CPL, -1, 0, 1, 0, id_same));
      wait_sent();
      #60;
      if (pend[CLS_NP].size() != 1 || pend[CLS_CPL].size() != 1)
        fail($sformatf("IDO with P hash %0d held: %0d NP and %0d Cpl queued, expected 1 and 1",
                       h, pend[CLS_NP].size(), pend[CLS_CPL].size()));
      drain();
      ido_behind_several(h);
    end
    note("IDO checked against all 16 hash values");
  endtask

  // Two to four held P TLPs, the first from the same requester and the
  // others of the same hash, leave a few at a time, and the IDO TLPs behind
  // them wait until the last has gone. With no P of that hash left, IDO TLPs
  // of it pass a held P of another hash again.
  task automatic ido_behind_several(int h);
    bit [15:0] id_same = 16'(((h ^ 9) << 4) | 16'h9000);
    bit [15:0] id_other;
    for (int held = 2; held <= 4; held++) begin
      ready_mode[CLS_P] = 0;
      for (int i = 0; i < held; i++) begin
        bit [15:0] id_p = (i == 0) ? id_same : 16'(((h ^ i) << 12) | (i << 8));
        send(make_tlp(i % 2 ? K_MSGD : K_MWR3, rnd(1, 3), 0, 0, 0, id_p));
      end
      send(make_tlp(held % 2 ? K_MRD4 : K_MRD3, -1, 0, 1, 0, id_same));
      send(make_tlp(held % 2 ? K_CPLD : K_CPL, 1, 0, 1, 0, id_same));
      wait_sent();
      #40;
      for (int i = 0; i < 2 * held && pend[CLS_P].size() > 0; i++) begin
        if (pend[CLS_NP].size() != 1 || pend[CLS_CPL].size() != 1)
          fail($sformatf("IDO behind %0d P TLPs of hash %0d: left with %0d of them queued",
                         held, h, pend[CLS_P].size()));
        ready_mode[CLS_P] = 1;
        settle(1);
        ready_mode[CLS_P] = 0;
        #(8 + 3 * i);
      end
      drain();

      // nothing of this hash is queued now
      id_other = 16'(((h ^ 1) << 12) | (held << 4));
      ready_mode[CLS_P] = 0;
      send(make_tlp(K_MWR3, rnd(1, 4), 0, 0, 0, id_other));
      send(make_tlp(K_MRD4, -1, 0, 1, 0, id_same));
      send(make_tlp(K_CPL, -1, 0, 1, 0, id_same));
      wait_sent();
      #60;
      if (pend[CLS_NP].size() != 0 || pend[CLS_CPL].size() != 0)
        fail($sformatf("IDO of hash %0d held behind a P of hash %0d after %0d P TLPs of its own left",
                       h, id_hash(id_other), held));
      drain();
    end
  endtask

  // A held NP backlog is released as a burst of 3-dword reads arrives at
  // the full link rate, so the queue turns from its macros back to staging
  // while the burst lands there. The backlog size sweeps the turn across the
  // burst. Every read must leave once, in order and intact.
  task automatic np_burst_after_backlog();
    link_gap_policy = 2;
    for (int trial = 0; trial < 36; trial++) begin
      int backlog = 4 + trial;
      ready_mode[CLS_NP] = 0;
      for (int i = 0; i < backlog; i++) send(make_tlp(K_MRD3, -1, 0, 0, 0));
      wait_sent();
      settle(24 + trial % 3);
      for (int i = 0; i < 28; i++) send(make_tlp(i % 4 == 3 ? K_CFGRD0 : K_MRD3, -1, 0, 0, 0));
      ready_mode[CLS_NP] = 1;
      drain();
    end
    link_gap_policy = 0;
    note("NP bursts behind released backlogs checked");
  endtask

  // a deep queue of one class leaves at the full header rate
  task automatic backlogs();
    kind_e kinds[3] = '{K_MSG, K_MRD3, K_CPL};
    for (int c = 0; c < 3; c++) begin
      ready_mode[c] = 0;
      for (int i = 0; i < 160; i++) send(make_tlp(kinds[c], -1, 0, 0, 0));
      wait_sent();
      settle(40);
      if (pend[c].size() != 160) fail($sformatf("backlog: class %0d left with its ready low", c));
      ready_mode[c] = 1;
      drain();
      note($sformatf("class %0d backlog of 160 drained", c));
    end
  endtask

  // Completion payloads of 30 and 31 quads, each followed in the payload
  // order by a posted payload, queue behind low ready inputs and leave
  // together, so that the headers run up to the bound of 16 ahead of the
  // payload stream while a long completion is being sent. The posted
  // payloads are six quads long in the first trials and one quad in the
  // later ones. The completion lengths repeat every three pairs, so the
  // completion sixteen TLPs behind another is often of another length.
  task automatic long_cpl_then_posted();
    for (int trial = 0; trial < 8; trial++) begin
      ready_mode[CLS_P] = 0;
      ready_mode[CLS_CPL] = 0;
      for (int i = 0; i < (trial < 4 ? 12 : 20); i++) begin
        int cpl_len = ((i + trial) % 3 == 0) ? 124 - trial % 4 : 117 + trial % 4;
        if (trial < 4) begin
          send(make_tlp(chance(50) ? K_MWR3 : K_MSGD, 22, 0));
          send(make_tlp(K_CPLD, cpl_len, 0, 0, 0));
        end else begin
          send(make_tlp(K_CPLD, cpl_len, 0, 0, 0));
          send(make_tlp(chance(50) ? K_MWR3 : K_MSGD, 1 + (i + trial) % 4, 0));
        end
      end
      wait_sent();
      settle(30);
      @(posedge core_clk);
      ready_mode[CLS_P] = 1;
      ready_mode[CLS_CPL] = 1;
      drain();
    end
    note("long completions with posted payloads behind them checked");
  endtask

  // Queue payloads of one class, then send a short payload of another class
  // that leaves at once, and release the queued class a swept number of
  // cycles after it. The late quad is written while the queued quads stream
  // past it, so several slices read into the same lane in one cycle.
  task automatic read_conflicts();
    for (int trial = 0; trial < 120; trial++) begin
      int   held = (trial % 2) ? CLS_CPL : CLS_P;
      int   offset = 2 + (trial / 2) % 14;
      int   quads = 0;
      tlp_c late;

      // queue the held class
      ready_mode[held] = 0;
      while (quads < 12 + rnd(0, 12)) begin
        int len = rnd(1, 24);
        send(held == CLS_P ? make_tlp(K_MWR3, len, 0) : make_tlp(K_CPLD, len, 0, 0, 0));
        quads += (len + 3) / 4;
      end
      wait_sent();
      settle(20);

      // a relaxed-order completion passes held writes, a write or NP passes completions
      if (held == CLS_P) late = make_tlp(K_CPLD, rnd(1, 12), 0, 0, 1);
      else if (chance(50)) late = make_tlp(K_MWR3, rnd(1, 12), 0);
      else late = make_tlp(chance(50) ? K_IOWR : K_CFGWR0, 1, 0);
      send(late);
      wait_sent();
      while (late.cycle0 < 0) @(posedge core_clk);
      while (edge_no < late.cycle0 + offset) @(posedge core_clk);
      ready_mode[held] = 1;
      drain();
    end
    note("late payloads read beside released queues");
  endtask

  // beyond 16 groups the newcomers join the youngest group
  task automatic many_groups();
    ready_mode[CLS_P] = 0;
    for (int i = 0; i < 24; i++) begin
      send(make_tlp(K_MWR3, rnd(1, 4), 0));
      send(make_tlp(kind_of_class(CLS_NP), -1, 0, 0, 0));
      send(make_tlp(K_CPL, -1, 0, 0, 0));
    end
    wait_sent();
    #80;
    if (pend[CLS_NP].size() != 24 || pend[CLS_CPL].size() != 24)
      fail($sformatf("groups: %0d NP and %0d Cpl queued behind held P, expected 24 each",
                     pend[CLS_NP].size(), pend[CLS_CPL].size()));

    // release the P TLPs a few at a time
    for (int i = 0; i < 20 && pend[CLS_P].size() > 0; i++) begin
      ready_mode[CLS_P] = 1;
      settle(1);
      ready_mode[CLS_P] = 0;
      #50;
      if (trace) note($sformatf("groups: %0d P, %0d NP, %0d Cpl queued", pend[CLS_P].size(), pend[CLS_NP].size(), pend[CLS_CPL].size()));
    end
    drain();
    note("24 groups per class queued and released");
  endtask

  // ------------------------------------------------------------------

  task automatic set_regions(int p, int np);
    reg_write(A_REG_P, p);
    reg_write(A_REG_NP, np);
    prog_region = '{p, np};
    reg_expect(A_REG_CPL, 2048 - p - np, "REGION_CPL");
    pulse_core_reset();
    wait_ready();
  endtask

  // payload that goes round every region at least once
  task automatic wrap_regions(string name);
    longint sent_q[3] = '{0, 0, 0};
    int rounds = 0;
    while (sent_q[0] < 2 * region_loaded[0] || sent_q[1] < 2 * region_loaded[1] ||
           sent_q[2] < region_loaded[2] + 40) begin
      tlp_c t;
      case (rnd(0, 3))
        0: t = make_tlp(chance(50) ? K_MWR3 : K_MSGD, rnd(1, 128));
        1: t = make_tlp(chance(50) ? K_IOWR : K_CFGWR1, 1);
        2: t = make_tlp(K_CPLD, rnd(60, 128));
        default: t = make_tlp(random_kind(), rnd(1, 20));
      endcase
      if (!sendable(t)) continue;
      sent_q[t.cls] += t.dcred;
      send(t);
      if (send_q.size() > 16) wait_sent();
      rounds++;
    end
    drain();
    note($sformatf("%s: %0d TLPs, %0d/%0d/%0d payload quads", name, rounds, sent_q[0], sent_q[1], sent_q[2]));
    check_credits_returned();
  endtask

  task automatic test_regions();
    bring_up();
    link_gap_policy = 0;
    region_minimum();

    set_regions(88, 40);
    wrap_regions("regions 88/40/1920");
    set_regions(1496, 480);
    wrap_regions("regions 1496/480/72");

    // three one-quad payloads ending in one beat, tails equal in Q[2:0]
    set_regions(64, 40);
    for (int tail = 0; tail < 8; tail += 3) begin
      int have[3];
      kind_e order[3];
      for (int c = 0; c < 3; c++) have[c] = int'(freed_q[c] % 8);
      drain();
      for (int c = 0; c < 3; c++) begin
        int need = (tail - int'(freed_q[c] % 8) + 8) % 8;
        for (int i = 0; i < need; i++)
          send(c == CLS_P ? make_tlp(K_MWR3, 4, 0) : c == CLS_NP ? make_tlp(K_IOWR, 1, 0) : make_tlp(K_CPLD, 3, 0));
      end
      drain();
      for (int c = 0; c < 3; c++)
        if (freed_q[c] % 8 != tail) fail($sformatf("region tail set-up: class %0d at %0d", c, freed_q[c] % 8));
      order = '{K_MWR3, K_IOWR, K_CPLD};
      for (int i = 0; i < 3; i++) begin
        int j = rnd(i, 2);
        kind_e x = order[i];
        order[i] = order[j];
        order[j] = x;
      end
      same_beat('{order[0], order[1], order[2]}, '{1, 1, 1});
      note($sformatf("three payloads with tails at %0d passed", tail));
    end

    // new limits written over queued payload take effect at the next restart only
    limits_over_queued('{24, 12, 200}, 160, 40);
    wrap_regions("regions 160/40 programmed, 64/40 loaded");
    pulse_lane_reset(rnd(0, 3));
    wait_restart();
    wrap_regions("regions 160/40/1848 after a lane restart");
    limits_over_queued('{100, 60, 150}, 96, 48);
    pulse_core_reset();
    wait_ready();
    check_limit_regs("after a core reset");
    wrap_regions("regions 96/48/1904 after a core reset");
    reg_write(A_HLIM_P, 256);
    reg_write(A_HLIM_NP, 256);
    reg_write(A_HLIM_CPL, 256);
    prog_hlim = '{256, 256, 256};

    // small regions with the fabric holding at random
    set_regions(104, 40);
    gen_err_pct = 0;
    held_traffic("regions 104/40/1904 with random ready", 2500.0);
    macro_collisions();
    gen_mode = 9;
    link_gap_policy = 2;
    gen_on = 1;
    #800;
    gen_on = 0;
    drain();
    link_gap_policy = 0;
    check_credits_returned();
    note("packed one-quad payloads checked");
    dense_payloads(1872, 40);
    dense_payloads(88, 40);
    payload_backlog();
    np_drops_at_end(104, 40);
    np_drops_at_end(96, 56);
    np_drops_at_end(88, 48);
    check_errors("regions");
  endtask

  // drops across the NP region end, by distance and first payload dword
  bit np_cross[4][16];

  function automatic void np_drop_seen(tlp_c t);
    int size = region_loaded[CLS_NP];
    int to_end = size - int'(stored_q[CLS_NP] % size);
    int hdws = t.dw[0][29] ? 4 : 3;
    int quads = (t.dw.size() - hdws - int'(t.dw[0][15]) + 3) / 4;
    if (to_end <= 4 && quads > to_end && t.start_dword >= 0)
      np_cross[to_end - 1][(t.start_dword + hdws) % 16] = 1;
  endfunction

  // one-quad NP writes with a short posted write after every third
  task automatic np_writes(int n);
    for (int i = 0; i < n; i++) begin
      send(make_tlp(i % 2 ? K_CFGWR0 : K_IOWR, 1, 0));
      if (i % 3 == 2) send(make_tlp(K_MWR3, rnd(1, 8), 0));
      if (send_q.size() > 16) wait_sent();
    end
  endtask

  // a malformed NP write of the given payload quads
  function automatic tlp_c np_long_drop(int quads, int shape);
    bit [7:0]  heads[4] = '{{3'b010, 5'b00010}, {3'b010, 5'b00100}, {3'b010, 5'b00101}, {3'b010, 5'b01100}};
    bit [31:0] dws[$];
    tlp_c      t;
    int        len = 4 * quads - shape % 4;
    dws.push_back({heads[shape % 4], 24'(rnd32()) & 24'hFF_3C00 | 24'(len)});
    dws.push_back(rnd32());
    dws.push_back(rnd32());
    for (int i = 0; i < len; i++) dws.push_back(rnd32());
    t = make_raw(dws, ERR_MALF);
    t.add_ecrc();
    t.finish(ERR_MALF);
    return t;
  endfunction

  // Dropped NP payloads across the NP region end. The NP region is filled
  // from its seventh quad up to d quads before its end (d = 1 to 4) with
  // one-quad writes behind a low fab_ready_np, so that only the credits of
  // the last few quads stay free. Then one malformed NP write after another
  // crosses the end, each started at another dword of its beat, and the
  // link pauses after every beat that leaves it open. The drops must leave
  // the queued payload as it was. Packed one-quad writes then take the
  // pointer over the end again.
  task automatic np_drops_at_end(int p, int np);
    set_regions(p, np);
    link_gap_policy = 2;
    foreach (np_cross[i, j]) np_cross[i][j] = 0;
    for (int d = 1; d <= 4; d++) begin
      int held;
      int room;

      // take the pointer over the end to the seventh quad
      drain();
      np_writes((6 - int'(stored_q[CLS_NP] % np) + np) % np);
      drain();
      if (stored_q[CLS_NP] % np != 6) fail($sformatf("NP region end set-up: pointer at %0d", stored_q[CLS_NP] % np));

      // fill the region up to d quads before its end
      ready_mode[CLS_NP] = 0;
      held = np - 6 - d;
      np_writes(held);
      wait_sent();

      // Drops started at every dword of a beat. Each takes the credits that
      // are free, because a drop can leave up to three quads below a counter
      // step.
      pause_inside = 4;
      for (int x = 0; x < 16; x++) begin
        tlp_c t;
        int   lead = (x + 13) % 16;
        room = 0;
        for (int tries = 0; tries < 40 && room < d + 3; tries++) begin
          settle(5);
          room = (4 * int'(cr_d_of(CLS_NP)) - cc_d[CLS_NP]) & 4095;
        end
        if (room < d + 3) fail($sformatf("NP region end set-up: %0d quads of credit left, %0d needed", room, d + 3));
        t = np_long_drop(room > d + 6 ? d + 6 : room, x);
        if (lead >= 6) send(make_tlp(K_MWR3, lead - 5, 0));
        else if (lead > 0) send(make_tlp(K_MWR3, lead + 11, 0));
        send(t);
        wait_sent();
      end
      pause_inside = 0;
      settle(20);
      if (pend[CLS_NP].size() != held) fail($sformatf("NP region end set-up: %0d NP writes queued, not %0d", pend[CLS_NP].size(), held));
      ready_mode[CLS_NP] = 1;
      drain();
      check_credits_returned();
    end
    np_writes(2 * np + 5);
    drain();
    link_gap_policy = 0;
    check_credits_returned();
    foreach (np_cross[i, j])
      if (!np_cross[i][j]) fail($sformatf("NP region end set-up: no drop %0d quads before the end with payload from dword %0d", i + 1, j));
    note($sformatf("dropped NP payloads across the end of regions %0d/%0d/%0d checked", p, np, 2048 - p - np));
  endtask

  // All three classes at line rate with every ready input high, in small and
  // unequal regions, so that region wraps, slot reloads and reads meet on the
  // macros
  task automatic dense_payloads(int p, int np);
    set_regions(p, np);
    gen_mode = 10;
    link_gap_policy = 2;
    gen_on = 1;
    #1500;
    gen_on = 0;
    drain();
    link_gap_policy = 0;
    check_credits_returned();
    note($sformatf("dense payloads in regions %0d/%0d/%0d checked", p, np, 2048 - p - np));
  endtask

  // Release queued payloads, so that headers leave faster than their quads
  // and the header channel runs into the bound of 16 headers ahead. The
  // first backlog has payloads of five to seven quads, so that the headers
  // ahead have not started their payloads yet.
  task automatic payload_backlog();
    set_regions(400, 64);
    for (int rep = 0; rep < 5; rep++) begin
      ready_mode = '{0, 0, 0};
      for (int i = 0; i < (rep == 0 ? 64 : 40); i++) begin
        case (rep)
          0: send(i % 2 ? make_tlp(K_MWR3, rnd(17, 28), 0) : make_tlp(K_CPLD, rnd(17, 28), 0, 0, 0));
          1: send(make_tlp(K_CPLD, 128, 0, 0, 0));
          2: case (i % 3)
               0: send(make_tlp(K_MWR4, rnd(30, 64), 0));
               1: send(make_tlp(K_CPLD, rnd(64, 128), 0, 0, 0));
               default: send(make_tlp(K_IOWR, 1, 0));
             endcase
          3: send(i % 2 ? make_tlp(K_MWR3, rnd(1, 4), 0) : make_tlp(K_CPLD, rnd(100, 128), 0, 0, 0));
          default: send(chance(50) ? make_tlp(K_MSGD, rnd(33, 40), 0) : make_tlp(K_CPLD, rnd(20, 128), 0, 0, 0));
        endcase
      end
      wait_sent();
      settle(30);
      if (rep == 4) begin
        ready_pct = 70;
        ready_mode = '{2, 2, 2};
      end else begin
        ready_mode = '{1, 1, 1};
      end
      drain();
      check_credits_returned();
      note($sformatf("payload backlog %0d released, at most %0d headers ahead so far", rep, max_ahead));
    end
  endtask

  task automatic check_limit_regs(string when);
    reg_expect(A_HLIM_P, prog_hlim[0], {"HDR_LIMIT_P ", when});
    reg_expect(A_HLIM_NP, prog_hlim[1], {"HDR_LIMIT_NP ", when});
    reg_expect(A_HLIM_CPL, prog_hlim[2], {"HDR_LIMIT_CPL ", when});
    reg_expect(A_REG_P, prog_region[0], {"REGION_P ", when});
    reg_expect(A_REG_NP, prog_region[1], {"REGION_NP ", when});
    reg_expect(A_REG_CPL, 2048 - prog_region[0] - prog_region[1], {"REGION_CPL ", when});
  endtask

  // Queue payload of every class behind low ready inputs, write new limits
  // whose regions cut through the queued payload, and release it. Nothing
  // may change before the next restart: the counters hold still and every
  // quad leaves from its own class.
  task automatic limits_over_queued(int hlim[3], int p, int np);
    int held[6];
    check_credits_returned();
    ready_mode = '{0, 0, 0};
    for (int i = 0; i < 5; i++) send(make_tlp(K_MWR3, 32, 0));
    for (int i = 0; i < 8; i++) send(make_tlp(i % 2 ? K_IOWR : K_CFGWR0, 1, 0));
    for (int i = 0; i < 10; i++) send(make_tlp(K_CPLD, 64, 0, 0, 0));
    wait_sent();
    settle(30);
    for (int i = 0; i < 6; i++) held[i] = cr_value(i);
    reg_write(A_REG_P, p);
    reg_write(A_REG_NP, np);
    reg_write(A_HLIM_P, hlim[0]);
    reg_write(A_HLIM_NP, hlim[1]);
    reg_write(A_HLIM_CPL, hlim[2]);
    prog_region = '{p, np};
    prog_hlim = hlim;
    check_limit_regs("after the write");
    settle(20);
    for (int i = 0; i < 6; i++)
      if (cr_value(i) != held[i])
        fail($sformatf("credit counter %0d moved from %0d to %0d on a limit write", i, held[i], cr_value(i)));
    if (pend[CLS_P].size() != 5 || pend[CLS_NP].size() != 8 || pend[CLS_CPL].size() != 10)
      fail("limit write set-up: payload not queued in every class");
    ready_mode = '{1, 1, 1};
    drain();
    check_credits_returned();
    note($sformatf("limits %0d/%0d/%0d and regions %0d/%0d written over queued payload, %0d/%0d/%0d still loaded",
                   hlim[0], hlim[1], hlim[2], p, np, region_loaded[0], region_loaded[1], region_loaded[2]));
  endtask

  // short payloads of the given kinds and lengths, all ending in one beat
  task automatic same_beat(kind_e kinds[$], int lens[$]);
    tlp_c sent[$];
    link_gap_policy = 2;
    foreach (kinds[i]) begin
      sent.push_back(make_tlp(kinds[i], lens[i], 0));
      send(sent[i]);
    end
    wait_sent();
    foreach (sent[i])
      if (sent[i].last_beat != sent[0].last_beat) fail("same-beat set-up: the TLPs ended in different beats");
    drain();
    link_gap_policy = 0;
  endtask

  function automatic int region_base(int c);
    return (c == CLS_P) ? 0 : (c == CLS_NP) ? region_loaded[0] : region_loaded[0] + region_loaded[1];
  endfunction

  // quad seq of class c: its macro (quad address mod 8) and its half (seq bit 2)
  function automatic bit lands(int c, longint seq, int m, int half);
    int addr = region_base(c) + int'(seq % region_loaded[c]);
    if (addr % 8 != m) return 0;
    return half < 0 || int'((seq / 4) % 2) == half;
  endfunction

  // move the payload pointer of class c on by n quads
  task automatic advance(int c, int n);
    while (n > 0) begin
      int q = (c == CLS_NP) ? 1 : (n > 32 ? 32 : n);
      case (c)
        CLS_P:   send(make_tlp(K_MWR3, 4 * q, 0));
        CLS_NP:  send(make_tlp(K_IOWR, 1, 0));
        default: send(make_tlp(K_CPLD, 4 * q, 0));
      endcase
      n -= q;
      if (send_q.size() > 16) wait_sent();
    end
  endtask

  // Put the next quad of some classes on one macro and send their payloads
  // in one beat. Three classes take one quad each, on both halves where the
  // region allows. Two classes take one and two quads, so that their slots
  // on that macro are at different distances from reuse.
  task automatic macro_collisions();
    kind_e one_quad[3] = '{K_MWR3, K_IOWR, K_CPLD};
    for (int trial = 0; trial < 64; trial++) begin
      int    m = trial % 8;
      int    shape = trial / 8;
      int    classes[$];
      int    halves[3] = '{-1, -1, -1};
      kind_e kinds[$];
      int    lens[$];

      // choose the classes and the payloads
      case (shape)
        0, 1, 2, 3: begin
          classes = '{0, 1, 2};
          halves[0] = shape & 1;
          halves[1] = (shape >> 1) & 1;
        end
        4: classes = '{0, 2};
        5: classes = '{2, 0};
        6: classes = '{0, 1};
        default: classes = '{2, 1};
      endcase
      if (shape >= 4) begin
        halves[classes[0]] = m / 4;
        halves[classes[1]] = m / 4;
      end

      // move each class on to the macro
      foreach (classes[i]) begin
        int c = classes[i];
        int n = 0;
        while (n < 2 * region_loaded[c] && !lands(c, freed_q[c] + n, m, halves[c])) n++;
        if (n == 2 * region_loaded[c]) begin
          n = 0;
          while (!lands(c, freed_q[c] + n, m, -1)) n++;
        end
        advance(c, n);
      end
      drain();
      foreach (classes[i])
        if (!lands(classes[i], freed_q[classes[i]], m, -1))
          fail($sformatf("collision set-up: class %0d not at macro %0d", classes[i], m));

      // one quad each, or one and two
      if (shape < 4) begin
        int first = trial % 3;
        for (int i = 0; i < 3; i++) begin
          kinds.push_back(one_quad[(first + i) % 3]);
          lens.push_back(1);
        end
      end else begin
        kinds.push_back(one_quad[classes[0]]);
        lens.push_back(1);
        if (classes[1] == CLS_NP) begin
          kinds.push_back(K_IOWR);
          kinds.push_back(K_CFGWR0);
          lens.push_back(1);
          lens.push_back(1);
        end else begin
          kinds.push_back(one_quad[classes[1]]);
          lens.push_back(5);
        end
      end
      same_beat(kinds, lens);
    end
    note("payloads of two and three classes collided on every macro");
  endtask

  // ------------------------------------------------------------------

  task automatic traffic_after(string name, real ns = 250.0);
    gen_mode = 6;
    gen_err_pct = 10;
    gen_on = 1;
    #(ns);
    gen_on = 0;
    drain();
    check_credits_returned();
    note({name, ": traffic after the reset checked"});
  endtask

  task automatic test_resets();
    bit [31:0] v;
    bring_up();
    link_gap_policy = 0;
    gen_mode = 6;
    gen_err_pct = 10;

    // core reset in mid-traffic, a beat ready for the first cycle of cr_ready
    gen_on = 1;
    #(150 + rnd(0, 200));
    gen_on = 0;
    pulse_core_reset();
    send_q.delete();
    send(make_tlp(K_MWR3, 8));
    wait_ready();
    traffic_after("core reset");
    check_errors("core reset");

    // each lane reset alone; accepted TLPs still leave
    for (int n = 0; n < 4; n++) begin
      gen_on = 1;
      #(100 + rnd(0, 150));
      gen_on = 0;
      pulse_lane_reset(n);
      wait_restart();
      traffic_after($sformatf("lane %0d reset", n));
    end
    check_errors("lane resets");
    lane_resets_held();
    fill_np_headers("lane resets");
    pulse_core_reset();
    wait_ready();
    fill_np_headers("a core reset");

    // hresetn alone: defaults back, the core keeps its limits
    reg_write(A_HLIM_P, 40);
    prog_hlim[CLS_P] = 40;
    pulse_core_reset();
    wait_ready();
    gen_on = 1;
    #(100 + rnd(0, 100));
    @(posedge hclk);
    #0.3;
    pulse_hreset();
    // the first access may start in the first cycle after the release
    reg_expect_early(A_HLIM_P, 256);
    if (!cr_ready) fail("hresetn alone dropped cr_ready");
    #100;
    gen_on = 0;
    drain();
    check_credits_returned();
    pulse_lane_reset(2);
    wait_restart();
    traffic_after("hresetn then lane reset");

    // all together at their minimum lengths
    gen_on = 1;
    #(100 + rnd(0, 100));
    gen_on = 0;
    fork
      pulse_core_reset(20.0);
      for (int n = 0; n < 4; n++) begin
        automatic int m = n;
        fork pulse_lane_reset_raw(m, 10.0); join_none
      end
      pulse_hreset(20.0);
    join
    wait_ready();
    traffic_after("all resets");
    check_errors("all resets");

    // a long core reset: status, refused core accesses, nothing accepted
    fork
      pulse_core_reset(400.0);
      begin
        #40;
        reg_expect_mask(A_STATUS, 32'h3F, 32'h3E, "STATUS in core reset");
        reg_read(A_ERR_PAR, v, 1);
        ahb_write_expect(A_ERR_MALF, 0, 1);
        reg_read(A_LOG_HDR0, v, 1);
        force_beat(make_tlp(K_MWR3, 6, 0));
        force_beat(make_tlp(K_CPL, -1, 0));
      end
    join
    wait_ready();

    // let cr_ready cross into hclk before STATUS is read
    repeat (4) @(posedge hclk);
    reg_expect_mask(A_STATUS, 32'h3F, 32'h1, "STATUS after core reset");
    traffic_after("long core reset");

    // a long lane reset shows in STATUS
    for (int n = 0; n < 4; n++) begin
      fork
        pulse_lane_reset(n, 120.0);
        begin
          #60;
          reg_expect_mask(A_STATUS, 32'h3F, 32'(4 << n), $sformatf("STATUS in lane %0d reset", n));
        end
      join
      wait_restart();
    end

    // AHB transfers during hresetn are not taken
    fork
      pulse_hreset(60.0);
      begin
        #25;
        ahb_blind_write(A_HLIM_NP, 7);
      end
    join
    reg_expect_early(A_HLIM_NP, 256);

    // restart waits for the queues: ready_p held across a lane reset
    ready_mode[CLS_P] = 0;
    for (int i = 0; i < 5; i++) send(make_tlp(K_MWR4, rnd(1, 30), 0));
    wait_sent();
    #60;
    pulse_lane_reset(3);
    #300;
    if (cr_ready) fail("restart finished with accepted TLPs still queued");
    ready_mode[CLS_P] = 1;
    wait_ready();
    if (pending_required() != 0) fail("cr_ready rose before the queues emptied");
    traffic_after("restart with held queue", 120.0);

    // sweep a reset over the crossing of one beat
    for (int s = 0; s < 10; s++) begin
      tlp_c t = make_tlp(random_kind(), -1, 0);
      int launched = beats_sent;
      send(t);
      while (beats_sent == launched) @(posedge ref_clk);
      #(0.45 * s);
      if (s % 3 == 2) pulse_core_reset();
      else pulse_lane_reset(s % 4);
      if (s % 3 != 2) wait_restart();
      else wait_ready();
      traffic_after($sformatf("reset %0d over a beat crossing", s), 60.0);
    end
    check_errors("beat sweep");

    // sweep a core reset over a core-register read and write
    for (int s = 0; s < 12; s++) begin
      bit [31:0] got;
      bit err;
      int count_before;
      make_drops(3);
      count_before = exp_min[err_index(ERR_PAR)];
      fork
        begin
          if (s % 2) ahb_xfer(0, A_ERR_PAR, 0, got, err);
          else ahb_xfer(1, A_ERR_PAR, 0, got, err);
        end
        begin
          @(posedge hclk);
          #(0.3 + 1.9 * s);
          pulse_core_reset();
        end
      join
      if (s % 2 && !err && got != count_before && got != 0)
        fail($sformatf("read at a core reset returned %0d", got));
      wait_ready();
      reg_expect(A_ERR_PAR, 0, "ERR_PARITY after core reset");
    end

    // a core-register read that starts just after a core reset falls gets ERROR
    for (int s = 0; s < 8; s++) begin
      bit [31:0] got;
      bit err;
      fork
        begin
          @(posedge hclk);
          #(0.3 + 1.5 * s);
          ahb_xfer(0, A_ERR_PAR, 0, got, err);
        end
        begin
          @(posedge hclk);
          #0.3;
          pulse_core_reset();
        end
      join
      if (!err) fail($sformatf("read %0.1f ns after a core reset fell got OKAY", 1.5 * s));
      wait_ready();
    end

    // hresetn over a pending core-register write: abandoned
    for (int s = 0; s < 6; s++) begin
      bit [31:0] got;
      bit err;
      make_drops(2);
      fork
        ahb_xfer(1, A_ERR_PAR, 0, got, err);
        begin
          @(posedge hclk);
          #(0.3 + 4.0 * (s % 3));
          if (s >= 3) #2.0;
          pulse_hreset();
        end
      join
      if (!ahb_abandoned && !err && s < 3) note("write finished before hresetn");
      reg_read(A_ERR_PAR, got);
      if (got != exp_min[err_index(ERR_PAR)] && got != 0)
        fail($sformatf("ERR_PARITY %0d after an abandoned clear", got));
      clear_errors();
    end
    reset_over_groups();
    hreset_over_fetch();
    traffic_after("resets done", 100.0);
  endtask

  // A core reset with all 16 ordering runs of NP and of Cpl in use. After it
  // one P is held with one NP and one Cpl behind it: neither may leave before
  // the P. The rings start empty at the reset before, so slot 0 of each holds
  // a run with barrier 0, which after a reset would let any arrival pass.
  task automatic reset_over_groups();
    pulse_core_reset();
    wait_ready();
    ready_mode = '{0, 0, 0};
    for (int i = 0; i < 20; i++) begin
      send(make_tlp(kind_of_class(CLS_NP), -1, 0, 0, 0));
      send(make_tlp(K_CPL, -1, 0, 0, 0));
      send(make_tlp(K_MWR3, rnd(1, 4), 0));
    end
    wait_sent();
    #80;
    if (pend[CLS_NP].size() != 20 || pend[CLS_CPL].size() != 20)
      fail($sformatf("groups before a core reset: %0d NP and %0d Cpl queued, expected 20 each",
                     pend[CLS_NP].size(), pend[CLS_CPL].size()));
    pulse_core_reset();
    wait_ready();
    ready_mode = '{0, 1, 1};
    send(make_tlp(K_MWR3, rnd(1, 4), 0));
    send(make_tlp(kind_of_class(CLS_NP), -1, 0, 0, 0));
    send(make_tlp(K_CPL, -1, 0, 0, 0));
    wait_sent();
    #80;
    if (pend[CLS_NP].size() != 1 || pend[CLS_CPL].size() != 1)
      fail($sformatf("after a core reset over 16 groups: %0d NP and %0d Cpl queued behind a held P, expected 1 each",
                     pend[CLS_NP].size(), pend[CLS_CPL].size()));
    drain();
    note("core reset over 16 groups per class: a held P still orders the next NP and Cpl");
  endtask

  // A restart may end while hresetn is low only if the fetch was answered
  // before the reset acted, and it then loads the set programmed last. No
  // synchronized design can hold cr_ready for a fall just before it rises.
  bit         fetch_watch;
  real        fetch_offset;
  int         fetch_lane;
  limit_set_t fetch_latest;

  always @(posedge cr_ready) begin
    if (fetch_watch && !hresetn) begin
      if (cr_value(0) != fetch_latest[0] || cr_value(1) != fetch_latest[1] || cr_value(2) != fetch_latest[2])
        fail($sformatf("hresetn %0.2f ns after rx_rst%0d_n fell: cr_ready rose %0.1f ns after it fell, with hresetn still low and header limits %0d %0d %0d loaded, not the %0d %0d %0d programmed last",
                       fetch_offset, fetch_lane, $realtime - cr_fall_time, cr_value(0), cr_value(1), cr_value(2),
                       fetch_latest[0], fetch_latest[1], fetch_latest[2]));
      note($sformatf("hresetn %0.2f ns after rx_rst%0d_n fell: fetch answered first, cr_ready rose with hresetn low and the latest set",
                     fetch_offset, fetch_lane));
    end
  end

  task automatic program_limits(limit_set_t set);
    reg_write(A_HLIM_P, set[0]);
    reg_write(A_HLIM_NP, set[1]);
    reg_write(A_HLIM_CPL, set[2]);
    reg_write(A_REG_P, set[3]);
    reg_write(A_REG_NP, set[4]);
    prog_hlim = '{set[0], set[1], set[2]};
    prog_region = '{set[3], set[4]};
  endtask

  // Sweep hresetn over the limit fetch of a lane restart. Every round first
  // loads a set of its own, so that a stale copy of that fetch differs from
  // the set programmed last and from the defaults. Odd rounds load it twice,
  // so that the swept fetch finds the fetch toggle at either value.
  task automatic hreset_over_fetch();
    limit_set_t defaults = '{256, 256, 256, 1024, 64};
    int picked[2] = '{0, 0};
    for (int s = 0; s < 20; s++) begin
      limit_set_t earlier = '{100 + s, 60 + s, 150 + s, 640 + 8 * s, 96};
      limit_set_t latest  = '{186 - s, 98 + 2 * s, 40 + s, 512 - 8 * s, 128 + 8 * s};
      real offset = 6.0 + 1.0 * s;
      int lane = s % 4;
      int seen;

      // load the earlier set
      program_limits(earlier);
      for (int r = 0; r <= s % 2; r++) begin
        pulse_lane_reset((lane + r) % 4);
        wait_restart();
      end

      // program the latest set, then a lane reset with hresetn at the offset
      program_limits(latest);
      #250;
      load_choices = '{latest, defaults, earlier};
      fetch_offset = offset;
      fetch_lane = lane;
      fetch_latest = latest;
      fetch_watch = 1;
      seen = restarts_seen;
      fork
        pulse_lane_reset(lane);
        begin
          #(offset);
          pulse_hreset(100.0);
        end
      join
      wait_ready();
      fetch_watch = 0;
      if (restarts_seen == seen) fail($sformatf("hresetn %0.2f ns after rx_rst%0d_n fell: cr_ready never fell", offset, lane));
      if (loaded_choice == 2)
        fail($sformatf("hresetn %0.2f ns after rx_rst%0d_n fell: the restart loaded header limits %0d %0d %0d of the restart before, not the defaults or %0d %0d %0d programmed last",
                       offset, lane, earlier[0], earlier[1], earlier[2], latest[0], latest[1], latest[2]));
      picked[loaded_choice]++;
      traffic_after($sformatf("hresetn %0.2f ns after rx_rst%0d_n fell", offset, lane), 40.0);
    end
    note($sformatf("hresetn over the limit fetch: %0d programmed, %0d default loads", picked[0], picked[1]));
  endtask

  // Reset one lane at a time while reads stream past a held P queue. The reads
  // in flight are lost at each restart, and the resets go on until they add
  // up to more than the 256 NP header credits.
  task automatic lane_resets_held();
    int lost0 = lost_count[CLS_NP];
    int resets = 0;
    while (resets < 8 || lost_count[CLS_NP] - lost0 <= 256) begin
      int n = (resets + 2) % 4;
      int queued = 0;
      int lost_before = lost_count[CLS_NP];
      if (resets == 40) fail($sformatf("held lane resets: only %0d NP TLPs lost in 40 resets", lost_count[CLS_NP] - lost0));
      ready_mode[CLS_P] = 0;
      for (int i = 0; i < 4; i++) send(make_tlp(K_MWR3, rnd(1, 8), 0, 0, 0, 16'h2200));
      gen_mode = 11;
      gen_state = 0;
      gen_on = 1;
      #(50 + rnd(0, 30));

      // the held writes must be in the queue when the lane resets
      for (int i = 0; i < pend[CLS_P].size(); i++)
        if (pend[CLS_P].at(i).sure_edge >= 0 && edge_no >= pend[CLS_P].at(i).sure_edge) queued++;
      if (queued < 4) fail($sformatf("held lane resets: only %0d P TLPs sure to be queued", queued));
      pulse_lane_reset(n);
      gen_on = 0;
      #100;
      if (cr_ready) fail($sformatf("lane %0d restart finished with the P queue held", n));
      ready_mode[CLS_P] = 1;
      wait_ready();
      drain();
      if (trace) note($sformatf("lane %0d reset with %0d P TLPs queued, %0d NP TLPs lost", n, queued, lost_count[CLS_NP] - lost_before));
      resets++;
    end
    note($sformatf("%0d lane resets with held queues lost %0d NP TLPs in flight", resets, lost_count[CLS_NP] - lost0));
  endtask

  // Every NP header credit must be usable after a restart, and no more: with
  // the NP queue held, 256 reads go out and the 257th waits for a credit.
  task automatic fill_np_headers(string after);
    tlp_c reads[$];
    realtime t0;
    ready_mode[CLS_NP] = 0;
    settle(8);
    for (int i = 0; i < 257; i++) begin
      reads.push_back(make_tlp(K_MRD3, -1, 0, 0, 0));
      send(reads[i]);
    end
    t0 = $realtime;
    while (stream.size() > 0 || send_q.size() > 1) begin
      @(posedge ref_clk);
      if ($realtime - t0 > 600.0)
        fail($sformatf("after %s only %0d of 256 NP header credits could be used", after, 257 - send_q.size()));
    end
    #100;
    if (send_q.size() != 1 || reads[255].last_beat < 0 || reads[256].last_beat >= 0)
      fail($sformatf("after %s the link sent %0d NP TLPs on 256 header credits", after, 257 - send_q.size()));
    ready_mode[CLS_NP] = 1;
    drain();
    foreach (reads[i]) if (reads[i].state != ST_LEFT) fail($sformatf("after %s read %0d never left", after, i));
    note($sformatf("after %s exactly 256 NP header credits were usable", after));
  endtask

  task automatic pulse_lane_reset_raw(int n, real len);
    rx_rst_n[n] = 0;
    #(len);
    rx_rst_n[n] = 1;
  endtask

  task automatic make_drops(int count);
    for (int i = 0; i < count; i++) begin
      tlp_c t = make_tlp(K_MRD3, -1, 0);
      make_error(t, E_PARITY);
      send(t);
    end
    drain();
  endtask

  task automatic reg_expect_mask(bit [11:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] got;
    reg_read(addr, got);
    if ((got & mask) != value) fail($sformatf("%s reads %08h, expected %08h under mask %08h", what, got, value, mask));
  endtask

  // an access whose address phase is the first edge after hresetn rose
  task automatic reg_expect_early(bit [11:0] addr, bit [31:0] value);
    bit [31:0] got;
    bit err;
    ahb_xfer(0, addr, 0, got, err, 3'd2, HT_NONSEQ, 1);
    if (err || got != value) fail($sformatf("first read after hresetn of %03h: %08h err %0d, expected %08h", addr, got, err, value));
  endtask

  task automatic ahb_write_expect(bit [11:0] addr, bit [31:0] value, bit want_err);
    reg_write(addr, value, want_err);
  endtask

  // drive a write while hresetn is low, ignoring the response
  task automatic ahb_blind_write(bit [11:0] addr, bit [31:0] value);
    @(posedge hclk);
    #0.3;
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = HT_NONSEQ;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.3;
    ahb_hsel = 0;
    ahb_htrans = HT_IDLE;
    ahb_hwrite = 0;
    ahb_hwdata = value;
    @(posedge hclk);
    #0.3;
    ahb_hwdata = 0;
  endtask

  // a whole TLP pushed onto the lanes with no credit or cr_ready check; it must not leave
  task automatic force_beat(tlp_c t);
    sdw_t b[16];
    for (int d = 0; d < 16; d++) b[d] = gap_dword();
    foreach (t.dw[i]) begin
      if (i >= 15) break;
      b[i+1].data = t.dw[i];
      b[i+1].par = ^t.dw[i];
      b[i+1].valid = 1;
      b[i+1].start = (i == 0);
      b[i+1].stop = (i == t.dw.size() - 1);
    end
    @(posedge ref_clk);
    push_beat(b, -1);
  endtask

  // ------------------------------------------------------------------

  task automatic test_lanes();
    bit [31:0] v;
    bring_up();
    link_gap_policy = 0;

    // line rate with the lanes 1.0 ns apart, the most that the link layer allows
    line_rate(0, "lanes 1.0 ns apart", 150.0, 1500.0, 0);
    check_errors("lane phase");
    if (restarts_seen != 0) fail($sformatf("%0d restarts with the lanes 1.0 ns apart", restarts_seen));
    reg_expect(A_ERR_OVF, 0, "ERR_OVERFLOW with the lanes 1.0 ns apart");

    // Hold one lane back by whole words, beyond the 1.0 ns that the link layer
    // keeps: lane 3 by one word is 2.0 ns behind lane 0, lane 1 by two words
    // 2.5 ns and lane 3 by two words 3.0 ns. A word overwritten before it is
    // read must be counted and start a restart, and every TLP that leaves
    // must be one that was sent.
    lane_skew(3, 1);
    lane_skew(1, 2);
    lane_skew(3, 2);

    // one lane far ahead: a word is overwritten before it is read
    gen_mode = 0;
    gen_on = 1;
    #200;
    expect_restart();
    for (int n = 1; n < 4; n++) lane_hold[n] = 10;
    wait_restart();
    gen_on = 0;
    drain();
    reg_read(A_ERR_OVF, v);
    if (v == 0) fail("ERR_OVERFLOW did not count the overflow");
    note($sformatf("ERR_OVERFLOW %0d", v));
    reg_write(A_ERR_OVF, 0);
    reg_expect(A_ERR_OVF, 0, "ERR_OVERFLOW after clear");
    traffic_after("overflow");

    // a lane reset at every FIFO pointer value
    for (int p = 0; p < 12; p++) begin
      for (int i = 0; i < p; i++) begin
        send(make_tlp(K_MRD3, -1, 0));
        wait_sent();
        @(posedge ref_clk);
      end
      drain();
      pulse_lane_reset(p % 4, 10.0 + 0.1 * rnd(0, 30));
      wait_restart();
      traffic_after($sformatf("lane reset after %0d beats", p), 80.0);
    end
    check_errors("lanes");
    restart_split();
    reset_edge();
  endtask

  task automatic lane_skew(int lane, int words);
    int      seen;
    realtime t0;
    real     skew = lane_offset[lane] + words - lane_offset[0];
    bit [31:0] v;
    string   what = $sformatf("lane %0d %0.2f ns behind lane 0", lane, skew);
    gen_mode = 0;
    gen_on = 1;
    #(100 + rnd(0, 50));
    seen = restarts_seen;
    overflow_possible = 1;
    t0 = $realtime;
    lane_hold[lane] = words;
    while (restarts_seen == seen && $realtime - t0 < 600.0) @(posedge ref_clk);
    gen_on = 0;
    if (restarts_seen != seen) wait_ready();
    drain();
    overflow_possible = 0;
    reg_read(A_ERR_OVF, v);
    if (restarts_seen != seen) begin
      note($sformatf("%s: restart %0.1f ns after the lane fell behind, ERR_OVERFLOW %0d", what, cr_fall_time - t0, v));
      if (v < 1 || v > 4) fail($sformatf("%s: restart with ERR_OVERFLOW %0d", what, v));
    end else begin
      note($sformatf("%s: no restart in 600 ns at line rate, every TLP left intact, ERR_OVERFLOW %0d", what, v));
      if (v != 0) fail($sformatf("%s: ERR_OVERFLOW %0d with no restart", what, v));

      // line the lanes up again while they carry idle words only, half a
      // link cycle after a push
      @(posedge ref_clk);
      #0.5;
      lanes_realign();
    end
    check_errors(what);
    check_credits_returned();
    reg_write(A_ERR_OVF, 0);
  endtask

  // ------------------------------------------------------------------

  task automatic expect_waits(bit hclk_reg, string what, int hclk_waits = 0);
    if (hclk_reg && ahb_waits != hclk_waits) fail($sformatf("%s: %0d wait states on an hclk register, %0d expected", what, ahb_waits, hclk_waits));
    if (!hclk_reg && ahb_waits == 0) fail($sformatf("%s: core register answered with no wait state", what));
  endtask

  task automatic test_regs();
    bit [31:0] v;
    bit err;
    bit [11:0] unmapped[10] = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h040, 12'h114,
                                12'h11C, 12'h134, 12'h200, 12'hFFC};
    bit [11:0] ro_addr[5] = '{A_ID, A_STATUS, A_REG_CPL, A_LOG_HDR0, A_LOG_HDR0 + 12'hC};
    bit [2:0]  sizes[3] = '{3'd0, 3'd1, 3'd3};
    bring_up();

    // reset values
    reg_expect(A_ID, 32'h5258_0001, "ID");
    expect_waits(1, "ID");
    reg_expect(A_STATUS, 32'h1, "STATUS");
    reg_expect(A_HLIM_P, 256, "HDR_LIMIT_P");
    reg_expect(A_HLIM_NP, 256, "HDR_LIMIT_NP");
    reg_expect(A_HLIM_CPL, 256, "HDR_LIMIT_CPL");
    reg_expect(A_REG_P, 1024, "REGION_P");
    reg_expect(A_REG_NP, 64, "REGION_NP");
    reg_expect(A_REG_CPL, 960, "REGION_CPL");
    expect_waits(1, "REGION_CPL");
    reg_expect(A_ERR_MALF, 0, "ERR_MALFORMED");
    expect_waits(0, "ERR_MALFORMED");
    reg_expect(A_ERR_ECRC, 0, "ERR_ECRC");
    reg_expect(A_ERR_PAR, 0, "ERR_PARITY");
    reg_expect(A_ERR_POIS, 0, "ERR_POISONED");
    reg_expect(A_ERR_OVF, 0, "ERR_OVERFLOW");
    reg_expect(A_LOG_ST, 0, "LOG_STATUS");
    for (int i = 0; i < 4; i++) reg_expect(A_LOG_HDR0 + 12'(4*i), 0, "LOG_HDR");
    note("reset values checked");
    first_access_after_hreset();

    // header limits
    for (int c = 0; c < 3; c++) begin
      bit [11:0] a = A_HLIM_P + 12'(4*c);
      int ok_values[3];
      int bad_values[4];
      ok_values[0] = 1;
      ok_values[1] = 256;
      ok_values[2] = rnd(2, 255);
      bad_values = '{0, 257, -1, 32'h8000_0001};
      foreach (bad_values[i]) begin
        reg_write(a, bad_values[i], 1);
        reg_expect(a, 256, "refused limit write");
      end
      foreach (ok_values[i]) begin
        reg_write(a, ok_values[i]);
        expect_waits(1, "HDR_LIMIT write", 1);
        reg_expect(a, ok_values[i], "HDR_LIMIT");
      end
      reg_write(a, 256);
    end

    // regions and their refusals
    reg_write(A_REG_P, 32'h6F);
    reg_expect(A_REG_P, 32'h68, "REGION_P low bits");
    reg_expect(A_REG_CPL, 2048 - 104 - 64, "REGION_CPL");
    reg_write(A_REG_P, 28, 1);
    reg_write(A_REG_P, 39, 1);
    reg_write(A_REG_P, 1984, 1);
    reg_expect(A_REG_P, 104, "REGION_P after refusals");
    reg_write(A_REG_P, 1952, 1);
    reg_write(A_REG_P, 1951);
    reg_expect(A_REG_CPL, 40, "REGION_CPL at its minimum");
    reg_write(A_REG_NP, 72, 1);
    reg_write(A_REG_NP, 32'h27, 1);
    reg_write(A_REG_P, 1000);
    reg_write(A_REG_NP, 36, 1);
    reg_write(A_REG_NP, 32'h2F);
    reg_expect(A_REG_NP, 40, "REGION_NP at its minimum");
    reg_write(A_REG_NP, 16, 1);
    reg_expect(A_REG_CPL, 2048 - 1000 - 40, "REGION_CPL");
    reg_write(A_REG_P, 1024);
    reg_write(A_REG_NP, 64);
    reg_expect(A_REG_CPL, 960, "REGION_CPL back");

    // read-only registers keep their value
    foreach (ro_addr[i]) begin
      bit [31:0] old_value;
      reg_read(ro_addr[i], old_value);
      ahb_xfer(1, ro_addr[i], ~old_value, v, err);
      reg_expect(ro_addr[i], old_value, "read-only register after a write");
    end

    // unmapped addresses and wrong sizes
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], v, 1);
      reg_write(unmapped[i], rnd32(), 1);
    end
    foreach (sizes[i]) begin
      ahb_xfer(1, A_HLIM_NP, 5, v, err, sizes[i]);
      if (!err) fail($sformatf("size %0d write got OKAY", sizes[i]));
      ahb_xfer(0, A_ID, 0, v, err, sizes[i]);
      if (!err) fail($sformatf("size %0d read got OKAY", sizes[i]));
      ahb_xfer(0, A_ERR_MALF, 0, v, err, sizes[i]);
      if (!err) fail($sformatf("size %0d core read got OKAY", sizes[i]));
    end
    reg_expect(A_HLIM_NP, 256, "HDR_LIMIT_NP after wrong sizes");

    // IDLE and BUSY have no effect; SEQ works as NONSEQ
    ahb_xfer(1, A_HLIM_CPL, 9, v, err, 3'd2, HT_IDLE);
    if (err || ahb_waits != 0) fail("IDLE transfer not answered OKAY at once");
    ahb_xfer(1, A_HLIM_CPL, 9, v, err, 3'd2, HT_BUSY);
    if (err || ahb_waits != 0) fail("BUSY transfer not answered OKAY at once");
    reg_expect(A_HLIM_CPL, 256, "HDR_LIMIT_CPL after IDLE and BUSY");
    ahb_xfer(1, A_HLIM_CPL, 77, v, err, 3'd2, HT_SEQ);
    reg_expect(A_HLIM_CPL, 77, "HDR_LIMIT_CPL after a SEQ write");

    // not selected
    @(posedge hclk);
    #0.3;
    ahb_hsel = 0;
    ahb_haddr = A_HLIM_CPL;
    ahb_htrans = HT_NONSEQ;
    ahb_hwrite = 1;
    @(posedge hclk);
    #0.3;
    ahb_htrans = HT_IDLE;
    ahb_hwrite = 0;
    ahb_hwdata = 5;
    @(posedge hclk);
    reg_expect(A_HLIM_CPL, 77, "HDR_LIMIT_CPL after an unselected write");

    // pipelined write then read
    ahb_pipelined(A_HLIM_NP, 123);
    reg_write(A_HLIM_NP, 256);
    reg_write(A_HLIM_CPL, 256);

    // counters: count, clear under traffic, log re-arm
    make_drops(5);
    reg_expect(A_ERR_PAR, 5, "ERR_PARITY");
    check_log("regs");
    reg_write(A_LOG_ST, 32'h0);
    reg_expect_mask(A_LOG_ST, 32'h1, 32'h1, "LOG_STATUS after writing 0");
    reg_write(A_LOG_ST, 32'h1);
    reg_expect_mask(A_LOG_ST, 32'h1, 32'h0, "LOG_STATUS after clear");
    log_cands.delete();
    begin
      tlp_c t = make_tlp(K_CPLD, 5, 1);
      make_error(t, E_ECRC);
      send(t);
      make_drops(2);
      exp_min[err_index(ERR_PAR)] = 7;
      exp_max[err_index(ERR_PAR)] = 7;
      check_errors("re-armed log");
    end
    reg_write(A_ERR_ECRC, 32'hFFFF_FFFF);
    reg_expect(A_ERR_ECRC, 0, "ERR_ECRC after clear");
    clear_errors();
    check_credits_returned();
    saturate();
  endtask

  task automatic ahb_pipelined(bit [11:0] addr, bit [31:0] value);
    @(posedge hclk);
    #0.3;
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = HT_NONSEQ;
    ahb_hwrite = 1;
    @(posedge hclk);
    #0.3;
    ahb_hwdata = value;
    ahb_hwrite = 0;
    @(posedge hclk);
    if (ahb_hresp) fail("pipelined write answered with ERROR");

    // allow the one wait state of an hclk register write
    if (!ahb_hreadyout) @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail("pipelined write not answered after one wait state");
    #0.3;
    ahb_hsel = 0;
    ahb_htrans = HT_IDLE;
    ahb_hwdata = 0;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != value)
      fail($sformatf("pipelined read returned %08h, expected %08h", ahb_hrdata, value));
  endtask

  // ERR_PARITY to 0xFFFF and beyond, one-dword TLPs of every class
  task automatic saturate();
    int total = 65535 + 40;
    int sent = 0;
    bit [31:0] v;
    bit [31:0] heads[3] = '{32'h3000_0000, 32'h0000_0000, 32'h0A00_0000};
    link_gap_policy = 2;
    note("saturating ERR_PARITY");
    while (sent < total) begin
      if (send_q.size() < 32) begin
        bit [31:0] dws[$];
        tlp_c t;
        dws.push_back(heads[sent % 3] | (rnd32() & 32'h00FF_BDFF));
        t = make_raw(dws, ERR_PAR);
        t.bad_par[0] = 1;
        send(t);
        sent++;
        if (sent == 30000) begin
          reg_expect_range(A_ERR_PAR, 29000, 30000, "ERR_PARITY half way");
        end
      end else begin
        @(posedge ref_clk);
      end
    end
    drain(200000.0);
    reg_expect(A_ERR_PAR, 32'hFFFF, "ERR_PARITY saturated");
    reg_expect(A_ERR_MALF, 0, "ERR_MALFORMED while ERR_PARITY saturates");
    make_drops(2);
    reg_expect(A_ERR_PAR, 32'hFFFF, "ERR_PARITY stays saturated");
    reg_write(A_ERR_PAR, 1);
    reg_expect(A_ERR_PAR, 0, "ERR_PARITY cleared");
    check_credits_returned();
  endtask

  task automatic reg_expect_range(bit [11:0] addr, int lo, int hi, string what);
    bit [31:0] got;
    reg_read(addr, got);
    if (int'(got) < lo || int'(got) > hi) fail($sformatf("%s reads %0d, expected %0d to %0d", what, got, lo, hi));
  endtask

  // ------------------------------------------------------------------

  task automatic test_random();
    string ready = "high";
    void'($value$plusargs("ready=%s", ready));
    bring_up();
    link_gap_policy = 0;
    link_pause_pct = 10;
    gen_mode = 6;
    gen_err_pct = 12;
    gen_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      if (ready == "random") begin
        ready_pct = rnd(30, 90);
        ready_mode = '{2, 2, 2};
      end
      link_gap_policy = rnd(0, 2);
      link_pause_pct = rnd(0, 30);
      #(300 + rnd(0, 200));
      if (phase == 3) begin
        gen_on = 0;
        #(rnd(0, 40));
        pulse_lane_reset(rnd(0, 3), 10.0 + 0.1 * rnd(0, 50));
        wait_restart();
        gen_on = 1;
      end
    end
    gen_on = 0;
    link_pause_pct = 0;
    drain();
    check_errors("random");
    check_credits_returned();
  endtask

  // ------------------------------------------------------------------

  bit [31:0] ref_words[0:65535];

  task automatic test_refcases();
    int i = 0;
    int cases = 0;
    int drops = 0;
    for (int k = 0; k < 65536; k++) ref_words[k] = 32'hDEAD_0BAD;
    $readmemh(REF_CASES, ref_words);
    if (ref_words[0] == 32'hDEAD_0BAD) fail({"cannot read ", REF_CASES});
    bring_up();
    link_gap_policy = 0;

    // some cases declare 1024 dwords, more than the default NP region gives
    set_regions(512, 512);
    while (ref_words[i] != 0) begin
      bit [31:0] ctrl = ref_words[i];
      int        n = int'(ctrl[15:0]);
      bit [31:0] dws[$];
      tlp_c      t;
      if (ctrl == 32'hDEAD_0BAD || n == 0 || i + n >= 65535) fail($sformatf("%s: bad control word %08h at %0d", REF_CASES, ctrl, i));
      for (int k = 1; k <= n; k++) dws.push_back(ref_words[i + k]);
      t = make_raw(dws, int'(ctrl[19:16]));
      if (ctrl[20]) foreach (t.bad_par[k]) t.bad_par[k] = 1;
      if (!sendable(t)) fail($sformatf("%s: case %0d needs more data credits than its region", REF_CASES, cases));
      send(t);
      if (ctrl[19:16] != 0) drops++;
      cases++;
      i += n + 1;
      if (send_q.size() > 16) wait_sent();
    end
    note($sformatf("%0d reference cases, %0d dropped", cases, drops));
    if (cases == 0) fail("no reference cases");
    drain();
    check_errors("reference cases");
    check_credits_returned();
  endtask

  // ------------------------------------------------------------------
  // malformed payloads, restarts under a misbehaving link, reserved IDO

  // Put a TLP into the stream with a run of gap dwords after dword `at`. With
  // `at` on its last dword the run follows the TLP as whole valid beats of
  // gaps. The gap data count up from 0x6A90_0000, so that they are easy to
  // spot in a payload.
  task automatic send_with_gaps(tlp_c t, int at, int gaps);
    int pos = -1;
    int seen = 0;
    wait_sent();
    @(posedge ref_clk);
    #0.3;
    if (!credit_ok(t)) fail($sformatf("gap set-up: no credit for %s", t.describe()));
    cc_h[t.cls] = (cc_h[t.cls] + 1) & 511;
    cc_d[t.cls] = (cc_d[t.cls] + t.dcred) & 4095;
    commit(t);

    // find dword `at` and insert the run behind it
    foreach (stream[i]) begin
      if (!stream[i].valid) continue;
      if (seen == at) begin
        pos = i;
        break;
      end
      seen++;
    end
    for (int g = 0; g < gaps; g++) begin
      sdw_t s = gap_dword();
      s.data = 32'h6A90_0000 + 32'(g);
      stream.insert(pos + 1 + g, s);
      stream_owner.insert(pos + 1 + g, null);
    end
  endtask

  // CplD A (Length 128) and B (Length 64) wait in a 64-quad Cpl region while
  // a malformed CplD C of Length 4 carries far more dwords than its one data
  // credit. A and B must leave with their own payload.
  task automatic malformed_overrun();
    int    saved[2] = prog_region;
    string shapes[4] = '{"CplD C of Length 4 with 200 payload dwords", "CplD C of Length 4 with 300 gap dwords inside",
                         "CplD C of Length 4 with no end, then 40 ns of gap beats and an MRd",
                         "Cpl C with 200 extra dwords"};

    // load a Cpl region of 64 quads
    reg_write(A_REG_P, 1936);
    reg_write(A_REG_NP, 48);
    prog_region = '{1936, 48};
    pulse_lane_reset(rnd(0, 3));
    wait_restart();
    clear_errors();

    for (int shape = 0; shape < 4; shape++) begin
      tlp_c a = make_tlp(K_CPLD, 128, 0, 0, 0);
      tlp_c b = make_tlp(K_CPLD, 64, 0, 0, 0);
      tlp_c c;
      string what = shapes[shape];

      // queue A and B
      ready_mode[CLS_CPL] = 0;
      send(a);
      send(b);
      wait_sent();

      // send C
      case (shape)
        0: begin
          c = make_tlp(K_CPLD, 4, 0, 0, 0);
          for (int i = 4; i < 200; i++) c.dw.push_back(32'hEEE0_0000 + 32'(i));
          c.finish(ERR_MALF);
          send(c);
        end
        1: begin
          c = make_tlp(K_CPLD, 4, 0, 0, 0);
          c.finish(ERR_MALF);
          send_with_gaps(c, 4, 300);
        end
        2: begin
          c = make_tlp(K_CPLD, 4, 0, 0, 0);
          c.no_end = 1;
          c.finish(ERR_MALF);
          send_with_gaps(c, c.dw.size() - 1, 640);
          send(make_tlp(K_MRD3, -1, 0));
        end
        default: begin
          c = make_tlp(K_CPL, -1, 0, 0, 0);
          for (int i = 0; i < 200; i++) c.dw.push_back(32'hEEE0_0000 + 32'(i));
          c.finish(ERR_MALF);
          send(c);
        end
      endcase
      wait_sent();
      settle(40);
      if (a.state != ST_PENDING || b.state != ST_PENDING || pend[CLS_CPL].size() != 2)
        fail($sformatf("overrun set-up: A and B not both queued behind fab_ready_cpl (%0d Cpl queued)", pend[CLS_CPL].size()));

      // release A and B
      note($sformatf("overrun: %s dropped, A and B released (extra dwords 0xEEE0_nnnn, gap data 0x6A90_nnnn)", what));
      ready_mode[CLS_CPL] = 1;
      drain();
      if (a.state != ST_LEFT || b.state != ST_LEFT) fail($sformatf("overrun: A or B lost after %s", what));
      check_errors({"overrun, ", what});
      check_credits_returned();
      clear_errors();
    end

    // restore the regions
    reg_write(A_REG_NP, saved[1]);
    reg_write(A_REG_P, saved[0]);
    prog_region = saved;
    pulse_lane_reset(rnd(0, 3));
    wait_restart();
    note("malformed CplD overruns over queued completions checked");
  endtask

  // Move the lane clocks to new launch offsets while all four lanes are in
  // reset. Each clock stretches one low phase and keeps running. The link
  // model lines its queues up again at its next edge.
  task automatic move_lanes(real offsets[4]);
    expect_restart();
    for (int n = 0; n < 4; n++) rx_rst_n[n] = 0;
    while (cr_ready || link_lost) @(posedge ref_clk);
    for (int n = 0; n < 4; n++) begin
      real d = offsets[n] - lane_offset[n];
      while (d < 0.0) d += LANE_PERIOD;
      while (d >= LANE_PERIOD) d -= LANE_PERIOD;
      lane_slip[n] = d;
      lane_offset[n] = offsets[n];
    end
    repeat (3) @(posedge ref_clk);
    link_lost = 1;
    #10;
    for (int n = 0; n < 4; n++) rx_rst_n[n] = 1;
    wait_restart();
    note($sformatf("lanes moved to %0.2f %0.2f %0.2f %0.2f ns", offsets[0], offsets[1], offsets[2], offsets[3]));
  endtask

  // The link sends a CplD of Length 128 one beat at a time, and a 10 ns
  // reset of `lane` ending at `reset_end` cuts it. The link goes on with the
  // TLP while cr_ready is low: a beat before the reset, one inside it, one
  // on link edge `aim` (none when aim is negative) and `trailing` more, five
  // link cycles apart. From the third link edge after cr_ready rises it
  // obeys cr_ready again. The cut TLP is not on the scoreboard, so any part
  // of it that leaves fails, and no counter may move for it.
  longint rogue_last_beat;

  task automatic rogue_restart(int lane, real reset_end, longint aim, output real rise, input int trailing = 0);
    tlp_c   t = make_tlp(K_CPLD, 128, 0, 0, 0);
    sdw_t   dwords[$];
    sdw_t   beat[8][16];
    real    fall = reset_end - 10.0;
    longint cut = longint'($floor(fall));
    longint times[8];
    longint now;
    real    stop_at = -1.0;

    // cut the TLP into beats
    commit(t);
    dwords = stream;
    stream.delete();
    stream_owner.delete();
    for (int k = 0; k < 4 + trailing; k++)
      for (int d = 0; d < 16; d++) beat[k][d] = dwords[16*k + d];
    if (!credit_ok(t)) fail("rogue link set-up: no credit for the CplD");
    if (trailing > 4 || (trailing > 0 && aim < 0)) fail("rogue link set-up: trailing beats need an aimed beat");

    // schedule two beats before the reset and one inside it
    times[1] = cut - 5;
    times[0] = times[1] - rnd(5, 25);
    times[2] = cut + 4;
    times[3] = aim;
    for (int i = 4; i < 8; i++) times[i] = (i < 4 + trailing) ? aim + 5 * (i - 3) : -1;
    if ($realtime > real'(times[0] - 3)) fail("rogue link set-up: the reset ends too soon");
    while ($realtime < real'(times[0] - 2) - 0.5) @(posedge ref_clk);
    #0.3;
    link_manual = 1;
    fork
      begin
        #(fall - $realtime);
        pulse_lane_reset(lane);
      end
    join_none

    // push one word per lane on every link edge, an aimed beat only before the rise
    forever begin
      @(posedge ref_clk);
      now = longint'($realtime);
      begin
        int k = -1;
        for (int i = 0; i < 8; i++) if (times[i] == now) k = i;
        if (k >= 3 && stop_at >= 0.0) k = -1;
        if (k >= 0) begin
          push_beat(beat[k], -1);
          rogue_last_beat = now;
        end else begin
          push_idle();
        end
      end
      if (stop_at < 0.0 && cr_rise_time > fall) stop_at = cr_rise_time + 2.5;
      if (stop_at >= 0.0 && $realtime > stop_at) break;
      if ($realtime > reset_end + 3000.0) fail("rogue link: cr_ready did not come back");
    end
    rise = cr_rise_time;

    // The credit account was reset as cr_ready rose, and the link model only
    // now catches up on the fall. Nothing was registered in between, so the
    // account stays exact.
    #0.3;
    link_manual = 0;
    @(posedge ref_clk);
    #0.3;
    credit_exact = 1;
    wait_ready();
  endtask

  // An MRd alone, its three dwords in lane `lane`, must leave. A lane that
  // kept a word of the last beat through a restart holds it back.
  task automatic lane_probe(int lane, string name);
    tlp_c t = make_tlp(K_MRD3, -1, 0, 0, 0);
    int   lead = 0;
    wait_sent();
    @(posedge ref_clk);
    #0.3;
    if (!credit_ok(t)) fail("lane probe set-up: no NP credit");
    cc_h[CLS_NP] = (cc_h[CLS_NP] + 1) & 511;
    commit(t);
    while (!stream[lead].valid) lead++;
    for (int i = lead; i < 4 * lane; i++) begin
      stream.push_front(gap_dword());
      stream_owner.push_front(null);
    end
    wait_sent();

    // look once the latency bound has passed, before the idle-header check can fire
    for (int i = 0; i < 20 && t.cycle0 < 0; i++) @(posedge core_clk);
    if (t.cycle0 < 0) fail("lane probe set-up: the MRd beat was never captured on all four lanes");
    while (edge_no <= t.cycle0 + LAT_LIMIT) @(posedge core_clk);
    #0.1;
    if (t.state != ST_LEFT)
      fail($sformatf("%s: an MRd in lane %0d alone did not leave, so the lane kept a word of a beat that arrived as cr_ready rose",
                     name, lane));
  endtask

  // Random TLPs after a restart. Attr[2] stays clear on I/O and
  // configuration requests, so that only the lanes can fail here.
  task automatic traffic_after_split(string name);
    for (int i = 0; i < 12; i++) begin
      kind_e k = random_kind();
      int    ido = (k inside {K_IORD, K_IOWR, K_CFGRD0, K_CFGRD1, K_CFGWR0, K_CFGWR1}) ? 0 : -1;
      send(make_tlp(k, has_data(k) ? rnd(1, 24) : -1, -1, ido));
    end
    drain();
    check_credits_returned();
    if (trace) note({name, ": traffic after the restart checked"});
  endtask

  // Sweep a lane restart across a slowly sent CplD so that a beat sent while
  // cr_ready is low arrives as cr_ready rises, with each lane in turn as the
  // one whose word is late. A word written less than two core cycles before
  // cr_ready rises is read on the third core edge after its write, after the
  // rise. A calibration restart at the same clock phases gives the rise, and
  // the next one aims a beat so that only the late lane's word comes after
  // it. Normal traffic must then pass intact.
  task automatic restart_split();
    real    saved[4] = lane_offset;
    real    period;
    real    edge0;
    bit     covered[4] = '{0, 0, 0, 0};
    int     trials = 0;

    // measure the core period
    @(posedge core_clk);
    edge0 = $realtime;
    repeat (20) @(posedge core_clk);
    period = ($realtime - edge0) / 20.0;

    for (int late = 0; late < 4; late++) begin
      real offsets[4] = '{0.1, 0.15, 0.2, 0.15};
      int  lane = 3 - late;
      offsets[late] = 1.08;
      move_lanes(offsets);

      for (int attempt = 0; attempt < 8 && !covered[late]; attempt++) begin
        real    reset_end;
        real    rise;
        real    aimed_end;
        real    cutoff;
        real    others;
        longint aim;

        // calibrate, on a 16 ns grid plus a swept fraction
        reset_end = 16.0 * $ceil(($realtime + 80.0) / 16.0) + 0.37 * attempt;
        rogue_restart(lane, reset_end, -1, rise);
        trials++;
        lane_probe(late, $sformatf("restart %0d", trials));
        traffic_after_split($sformatf("restart %0d, lane %0d late, calibration", trials, late));

        // At the nominal core period the clocks repeat within 14 ps every
        // 16 ns, so the rise comes as many core edges after the reset ends.
        aimed_end = reset_end + 16.0 * $ceil(($realtime + 80.0 - reset_end) / 16.0);
        cutoff = edge0 + period * $floor((aimed_end + rise - reset_end - edge0) / period + 0.5) - 2.0 * period;

        // take the last link edge that writes the other three words 0.1 ns before the cutoff
        others = 0.0;
        for (int n = 0; n < 4; n++) if (n != late && lane_offset[n] > others) others = lane_offset[n];
        aim = longint'($floor(cutoff - 0.1 - others - 2.0));
        if (real'(aim) + lane_offset[late] + 2.0 <= cutoff + 0.1) begin
          if (trace) note($sformatf("split: no link edge puts lane %0d alone after %0.3f ns", late, cutoff));
          continue;
        end

        // aim a beat at the rise
        rogue_restart(lane, aimed_end, aim, rise);
        trials++;
        begin
          real lead[4];
          int  after = 0;
          for (int n = 0; n < 4; n++) begin
            lead[n] = rise - (real'(aim) + lane_offset[n] + 2.0);
            if (lead[n] < 2.0 * period) after++;
          end
          note($sformatf("restart %0d: beat launched at %0d ns, cr_ready rose at %0.3f ns, words written %0.2f %0.2f %0.2f %0.2f ns before it",
                         trials, aim, rise, lead[0], lead[1], lead[2], lead[3]));
          if (after == 1 && lead[late] < 2.0 * period - 0.05) covered[late] = 1;
        end
        lane_probe(late, $sformatf("restart %0d", trials));
        traffic_after_split($sformatf("restart %0d, lane %0d late", trials, late));
      end
      if (!covered[late]) fail($sformatf("split set-up: no beat arrived with lane %0d alone late as cr_ready rose", late));
    end

    move_lanes(saved);
    check_errors("restart split");
    note($sformatf("beats split by a restart, each lane late in turn, %0d restarts", trials));
  endtask

  // Short TLPs of every class, strictly ordered, after a restart
  task automatic short_tlps_after(string name);
    kind_e kinds[8] = '{K_MWR3, K_MRD3, K_CPLD, K_CPL, K_MSGD, K_IORD, K_CFGWR0, K_MRD4};
    for (int i = 0; i < 24; i++) begin
      kind_e k = kinds[i % 8];
      send(make_tlp(k, has_data(k) ? rnd(1, 8) : -1, 0, 0, 0));
    end
    drain();
    check_credits_returned();
    note({name, ": short TLPs of every class left in order"});
  endtask

  // A lane reset that ends inside a beat. The reset lane runs 0.98 to 1.0 ns
  // ahead of the other three, and beat X is launched so that the reset
  // lane's word reaches its capture flop on the last rx_fclk edge of the
  // lane's synchronized reset, where it is dropped. The other three words of
  // X are captured and come into view three core edges after the core sees
  // the lane leave reset. Two more beats of the cut CplD follow
  // while cr_ready is low. Every later beat must be read with its own four
  // words.
  task automatic reset_edge();
    real saved[4] = lane_offset;
    real skews[3] = '{1.0, 0.99, 0.98};
    real period;
    real edge0;

    for (int lane = 3; lane >= 0; lane--) begin
      real    offsets[4];
      real    window;
      real    best_phase = -1.0;
      longint aim = -1;
      longint first;
      real    rise;
      int     j = 0;

      // the reset lane ahead of the others
      offsets[lane] = 0.05;
      for (int n = 0; n < 4; n++) if (n != lane) offsets[n] = 0.05 + skews[j++];
      move_lanes(offsets);

      // measure the core clock
      @(posedge core_clk);
      edge0 = $realtime;
      repeat (20) @(posedge core_clk);
      period = ($realtime - edge0) / 20.0;

      // The core sees the lane out of reset on the second core edge after
      // the lane's reset flop falls, one lane cycle after X is launched. The
      // other words of X show three core edges later than that when the
      // first core edge comes less than `window` after the fall.
      window = skews[2] + 1.0 - 2.0 * period;
      first = longint'($ceil($realtime + 80.0));
      for (longint k = first; k < first + 48; k++) begin
        real out_of_reset = real'(k) + offsets[lane] + LANE_PERIOD;
        real phase = edge0 + period * $ceil((out_of_reset - edge0) / period) - out_of_reset;
        if (phase < 0.001) phase += period;
        if (aim < 0 || (phase - window / 2.0) ** 2 < (best_phase - window / 2.0) ** 2) begin
          aim = k;
          best_phase = phase;
        end
      end
      if (best_phase < 0.015 || best_phase > window - 0.015)
        fail($sformatf("reset edge set-up: no lane %0d edge with its core edge inside %0.3f ns", lane, window));

      // end the reset half a cycle before the reset lane launches X
      rogue_restart(lane, real'(aim) + offsets[lane] - 0.5, aim, rise, 2);
      if (rogue_last_beat != aim + 10 || real'(rogue_last_beat) + offsets[lane] + skews[0] + 2.0 + 3.0 * period > rise - 1.0)
        fail($sformatf("reset edge set-up: the last beat of the cut CplD went at %0d ns, too close to the rise of cr_ready at %0.3f ns",
                       rogue_last_beat, rise));
      note($sformatf("lane %0d reset ended at %0.2f ns inside beat X, launched at %0.2f ns and %0.2f to %0.2f ns later on the other lanes, core edge %0.3f ns after the lane's reset flop fell, cr_ready rose at %0.3f ns",
                     lane, real'(aim) + offsets[lane] - 0.5, real'(aim) + offsets[lane], skews[2], skews[0], best_phase, rise));
      short_tlps_after($sformatf("lane %0d reset inside a beat", lane));
    end

    move_lanes(saved);
    check_errors("reset edge");
    note("lane resets ending inside a beat, every lane in turn");
  endtask

  // An I/O or configuration request with Attr[2] set waits for an older MWr
  // of another ID hash. An MRd with IDO passes it.
  task automatic ido_reserved();
    kind_e kinds[4] = '{K_IORD, K_IOWR, K_CFGRD0, K_CFGWR0};
    foreach (kinds[k]) begin
      tlp_c write = make_tlp(K_MWR3, rnd(1, 8), 0, 0, 0, 16'h0003);
      tlp_c read = make_tlp(K_MRD3, -1, 0, 1, 0, 16'h0009);
      tlp_c request = make_tlp(kinds[k], -1, 0, 1, 0, 16'h0009);

      // let an MRd pass the held write
      ready_mode[CLS_P] = 0;
      send(write);
      send(read);
      wait_sent();
      #60;
      if (read.state != ST_LEFT) fail("reserved IDO: an MRd with IDO did not pass a write of another ID hash");

      // hold the request behind the write
      send(request);
      wait_sent();
      #60;
      if (request.state == ST_LEFT)
        fail($sformatf("reserved IDO: %s with Attr[2] set passed an older MWr", kind_name(kinds[k])));
      ready_mode[CLS_P] = 1;
      drain();
      if (request.state != ST_LEFT) fail($sformatf("reserved IDO: %s never left", kind_name(kinds[k])));
    end
    note("I/O and configuration requests with Attr[2] set held behind older writes");
  endtask

  // ECRC example, smallest regions, first access after hresetn

  // The MRd at 0x1000 carries the PCIe digest and must leave. The same MRd at
  // 0x2000 carries the digest in CRC-32/BZIP2 order and must be dropped.
  task automatic ecrc_example();
    bit [31:0] good_dws[$];
    bit [31:0] bzip_dws[$];
    tlp_c      good;
    tlp_c      bzip;
    bit [8:0]  nph;
    bit [31:0] count;
    realtime   t0;
    good_dws.push_back(32'h0000_8001);
    good_dws.push_back(32'h0100_000F);
    good_dws.push_back(32'h0000_1000);
    good_dws.push_back(32'hFC15_8C8B);
    bzip_dws = good_dws;
    bzip_dws[2] = 32'h0000_2000;
    bzip_dws[3] = 32'h0240_C897;
    good = make_raw(good_dws, ERR_NONE);
    bzip = make_raw(bzip_dws, ERR_ECRC);
    check_credits_returned();
    clear_errors();

    // Watch cr_nph while the first MRd is on its way. A header credit that
    // comes back before its header leaves means the block dropped it.
    nph = cr_nph;
    send(good);
    t0 = $realtime;
    while (good.state != ST_LEFT) begin
      @(posedge core_clk or cr_nph);
      if (cr_nph != nph && good.state != ST_LEFT)
        fail("ECRC example: MRd 00008001 0100000F 00001000 with the PCIe digest FC158C8B was dropped, its header credit came back with no header out");
      if ($realtime - t0 > 500.0) fail("ECRC example: MRd with the PCIe digest FC158C8B did not leave within 500 ns");
    end
    reg_expect(A_ERR_ECRC, 0, "ECRC example: ERR_ECRC after the PCIe digest");

    // Hold NP so that a wrongly accepted MRd stays queued and the counter
    // is read before the monitor sees its header.
    ready_mode[CLS_NP] = 0;
    settle(6);
    send(bzip);
    wait_sent();
    settle(40);
    reg_read(A_ERR_ECRC, count);
    if (count != 1)
      fail($sformatf("ECRC example: MRd 00008001 0100000F 00002000 with the CRC-32/BZIP2-order digest 0240C897 was not dropped, ERR_ECRC reads %0d", count));
    ready_mode[CLS_NP] = 1;
    drain();
    check_errors("ECRC example");
    check_credits_returned();
    clear_errors();
    note("ECRC example: PCIe digest accepted, CRC-32/BZIP2-order digest dropped");
  endtask

  // a region write that must be refused with ERROR and no effect
  task automatic region_refused(bit [11:0] addr, int value, string what);
    bit [31:0] unused;
    bit        err;
    ahb_xfer(1, addr, value, unused, err);
    if (!err)
      fail($sformatf("%s: write of %0d to %03h got OKAY, a region below 40 quads must be refused", what, value, addr));
    check_limit_regs({"after the refused ", what});
  endtask

  // Send TLPs of 1, 32, 2 and 32 quads one at a time. The two short ones
  // leave three quads below a counter step, and the 32-quad TLPs must still
  // be sent.
  task automatic smallest_region(int c, string name);
    int lens[4] = '{1, 128, 8, 128};
    foreach (lens[i]) begin
      tlp_c    t = make_tlp(c == CLS_P ? K_MWR3 : K_CPLD, lens[i], 0);
      realtime t0 = $realtime;
      send(t);
      while (t.state != ST_LEFT) begin
        @(posedge core_clk);
        if ($realtime - t0 > 1000.0)
          fail($sformatf("%s at %0d quads: %s of %0d dwords not sent and left within 1 us, the link sees %0d free data credits",
                         name, region_loaded[c], kind_name(t.kind), lens[i], (4 * int'(cr_d_of(c)) - cc_d[c]) & 4095));
      end
    end
    drain();
    check_credits_returned();
    note($sformatf("%s at %0d quads: 128-dword TLPs sent behind short ones", name, region_loaded[c]));
  endtask

  task automatic region_minimum();
    check_credits_returned();
    reg_write(A_REG_P, 1024);
    reg_write(A_REG_NP, 64);
    prog_region = '{1024, 64};

    // refuse every region below 40 quads
    region_refused(A_REG_P, 36, "REGION_P of 36");
    region_refused(A_REG_P, 39, "REGION_P of 39");
    region_refused(A_REG_NP, 32, "REGION_NP of 32");
    region_refused(A_REG_NP, 36, "REGION_NP of 36");
    region_refused(A_REG_P, 1952, "REGION_P leaving REGION_CPL at 32");
    region_refused(A_REG_P, 1959, "REGION_P of 1959 leaving REGION_CPL at 32");
    region_refused(A_REG_NP, 992, "REGION_NP leaving REGION_CPL at 32");

    // P region at its minimum
    reg_write(A_REG_P, 40);
    prog_region = '{40, 64};
    pulse_lane_reset(rnd(0, 3));
    wait_restart();
    smallest_region(CLS_P, "REGION_P");

    // Cpl region at its minimum
    reg_write(A_REG_P, 1944);
    prog_region = '{1944, 64};
    reg_expect(A_REG_CPL, 40, "REGION_CPL at its minimum");
    pulse_lane_reset(rnd(0, 3));
    wait_restart();
    smallest_region(CLS_CPL, "REGION_CPL");

    // load the default regions again
    reg_write(A_REG_P, 1024);
    prog_region = '{1024, 64};
    pulse_lane_reset(rnd(0, 3));
    wait_restart();
  endtask

  // The bus HREADY is high while hresetn rises between hclk edges E0 and E1.
  // A single access is driven from E1, so its address phase completes at E2,
  // and this slave drives HREADY from E2 on. Each access runs with the
  // release early and late in the E0 cycle.
  task automatic first_access_after_hreset();
    bit [11:0] addrs[3] = '{A_HLIM_P, A_HLIM_NP, A_REG_NP};
    int        values[3] = '{256, 77, 128};
    string     names[3] = '{"read of HDR_LIMIT_P", "write of 77 to HDR_LIMIT_NP", "write of 128 to REGION_NP"};
    for (int k = 0; k < 6; k++) begin
      int        i = k % 3;
      bit        write = (i != 0);
      real       release_at = (k < 3) ? 0.4 : 3.4;
      bit [31:0] got;
      int        waits = 0;
      string     what = $sformatf("first %s after hresetn rose %0.1f ns after an hclk edge", names[i], release_at);

      // release hresetn inside the E0 cycle
      hready_from_bus = 1;
      @(posedge hclk);
      #(release_at);
      pulse_hreset(20.0);

      // address phase from E1 to E2
      @(posedge hclk);
      #0.3;
      ahb_hsel   = 1'b1;
      ahb_haddr  = addrs[i];
      ahb_htrans = HT_NONSEQ;
      ahb_hwrite = write;
      ahb_hsize  = 3'd2;
      @(posedge hclk);
      #0.3;
      hready_from_bus = 0;
      ahb_hsel   = 1'b0;
      ahb_htrans = HT_IDLE;
      ahb_haddr  = 12'(rnd32());
      ahb_hwrite = 1'b0;
      ahb_hwdata = write ? 32'(values[i]) : rnd32();

      // data phase
      do begin
        @(posedge hclk);
        if (ahb_hresp) fail({what, ": ERROR response"});
        if (++waits > 20) fail({what, ": data phase never ends"});
      end while (!ahb_hreadyout);
      got = ahb_hrdata;
      #0.3;
      ahb_hwdata = 32'h0;

      // check the value
      if (!write && got != 32'(values[i])) fail($sformatf("%s: returned %0d, expected %0d", what, got, values[i]));
      if (write) begin
        reg_read(addrs[i], got);
        if (got != 32'(values[i])) fail($sformatf("%s: lost, the register reads back %0d", what, got));
        if (i == 1) prog_hlim[CLS_NP] = values[i];
        else prog_region[1] = values[i];
      end
    end

    // defaults back
    pulse_hreset();
    note("first AHB access after hresetn with the bus HREADY high checked");
  endtask

  // ------------------------------------------------------------------

  // one directed part alone, for checking the bench against a faulty design
  task automatic run_part(string part);
    bring_up();
    link_gap_policy = 0;
    case (part)
      "long_cpl":  long_cpl_then_posted();
      "conflicts": read_conflicts();
      "backlog":   payload_backlog();
      "dense":     begin dense_payloads(1872, 40); dense_payloads(88, 40); end
      "fetch":     hreset_over_fetch();
      "ecrc":      ecrc_example();
      "min_region": region_minimum();
      "first_ahb": first_access_after_hreset();
      "collide":   begin set_regions(104, 40); macro_collisions(); end
      "ido":       ido_every_hash();
      "np_burst":  np_burst_after_backlog();
      "np_ends":   begin np_drops_at_end(104, 40); np_drops_at_end(96, 56); np_drops_at_end(88, 48); end
      "overrun":   malformed_overrun();
      "split":     restart_split();
      "reset_edge": reset_edge();
      "region_rate": region_rates();
      "ido_io":    ido_reserved();
      default:     fail({"unknown part ", part});
    endcase
    check_credits_returned();
  endtask

  task automatic run_test();
    string part;
    if ($value$plusargs("part=%s", part)) begin
      run_part(part);
      return;
    end
    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "mixes":    test_mixes();
      "errors":   test_errors();
      "ordering": test_ordering();
      "regions":  test_regions();
      "resets":   test_resets();
      "lanes":    test_lanes();
      "regs":     test_regs();
      "random":   test_random();
      "refcases": test_refcases();
      default:    fail({"unknown test ", test_name});
    endcase
  endtask

  // ------------------------------------------------------------------
  // run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    void'($value$plusargs("throttle_pct=%d", throttle_pct));
    void'($value$plusargs("throttle_mix=%s", throttle_mix));
    void'($value$plusargs("ahead_limit=%d", ahead_limit));
    if (core_period < 0.5 || core_period > 2.0) begin
      $display("BENCH FAIL: period_ns %f out of range", core_period);
      $finish;
    end
    rng_seed(seed ^ test_hash(test_name));
    for (int c = 0; c < 3; c++) pend[c] = new();
    for (int n = 0; n < 4; n++) lane_q[n] = new();
    for (int n = 0; n < 4; n++) lane_offset[n] = 0.05 + 0.001 * rnd(0, 1000);
    if (test_name == "lanes") begin
      lane_offset = '{0.05, 0.55, 0.8, 1.05};
    end
    hclk_offset = 0.001 * rnd(0, 3999);
    ready_mode = '{1, 1, 1};
    for (int c = 0; c < 3; c++) fab_ready[c] = 1'b1;
    $display("rxtl_tb: test %s seed %0d core period %0.5f ns lanes at %0.3f %0.3f %0.3f %0.3f ns",
             test_name, seed, core_period, lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3]);
    started = 1;
    run_test();
    note($sformatf("at most %0d headers were ahead of the payload stream", max_ahead));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  function automatic int unsigned test_hash(string s);
    int unsigned h = 5381;
    for (int i = 0; i < s.len(); i++) h = h * 33 + s[i];
    return h;
  endfunction

  // watchdog
  initial begin
    real limit = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    wait (started);
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
  end

endmodule
