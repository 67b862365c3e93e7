// Lane side unit test

`timescale 1ps/1fs

module lane_tb #(
  parameter int DEPTH = 5,
  parameter bit LATE_LANE0 = 1'b0
);

  // clocks: lanes at 1.0 GHz with their own phases, core at 1.0625 GHz
  localparam realtime CORE_HALF = 470.588;
  localparam realtime LANE_HALF = 500.0;

  logic core_clk_pin = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] fclk_pin = '0;
  logic test_mode = 1'b1;
  logic core_rst_n = 1'b0;
  logic [3:0] rst_n_pin = '0;
  logic checking = 1'b0;

  always #(CORE_HALF) core_clk_pin = ~core_clk_pin;
  always #5000 scan_clk = ~scan_clk;

  function automatic realtime phase_of(input int lane);
    case (LATE_LANE0 ? 3 - lane : lane)
      0: return 0.0;
      1: return 230.0;
      2: return 570.0;
      default: return 910.0;
    endcase
  endfunction

  // word contents
  function automatic logic [127:0] data_of(input int beat, input int lane);
    for (int d = 0; d < 4; d++) begin
      data_of[32*d +: 32] = (beat << 8) | (lane << 4) | d;
    end
  endfunction

  function automatic logic [15:0] mark_of(input int beat, input int lane);
    return 16'(beat * 7 + lane * 1111);
  endfunction

  function automatic int beat_of(input logic [127:0] data);
    return int'(data[31:8]);
  endfunction

  // block under test
  logic core_clk;
  logic core_rst;
  logic restart_active;
  logic restart_req;
  logic overflow;
  logic lanes_ok;
  logic [3:0] lane_in_reset;
  logic beat_valid;
  logic [511:0] beat_data;
  logic [63:0] beat_mark;
  logic beat_flush;
  logic [3:0] fifo_read;
  logic [3:0] fifo_has_word;
  logic [511:0] fifo_data;
  logic [63:0] fifo_mark;
  logic [3:0] fifo_lap_ok;
  logic [3:0] fifo_overrun;
  logic [3:0] fifo_lane_in_reset;
  logic [3:0] lane_rst;
  logic [3:0] pointers_clear;
  logic [127:0] pin_data [4];
  logic [15:0] pin_mark [4];
  logic [3:0] pin_valid = '0;
  int entry_loads [4];
  realtime write_time [int];

  rxtl_clock_mux u_cmux_core (
    .clk_func(core_clk_pin),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  rxtl_reset_sync u_rsync_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic lane_clk;
    logic [127:0] data;
    logic [15:0] mark;
    logic valid;

    initial begin
      #(phase_of(n));
      forever #(LANE_HALF) fclk_pin[n] = ~fclk_pin[n];
    end

    rxtl_clock_mux u_cmux (
      .clk_func(fclk_pin[n]),
      .clk_scan(scan_clk),
      .test_mode(test_mode),
      .clk_out(lane_clk)
    );

    rxtl_reset_sync u_rsync (
      .clk(lane_clk),
      .rst_n(rst_n_pin[n]),
      .test_mode(test_mode),
      .rst(lane_rst[n])
    );

    rxtl_lane_capture u_capture (
      .clk(lane_clk),
      .rst(lane_rst[n]),
      .pin_data(pin_data[n]),
      .pin_mark(pin_mark[n]),
      .pin_valid(pin_valid[n]),
      .data(data),
      .mark(mark),
      .valid(valid)
    );

    rxtl_lane_fifo #(
      .LANE_FIFO_DEPTH(DEPTH)
    ) u_fifo (
      .lane_clk(lane_clk),
      .lane_rst(lane_rst[n]),
      .write(valid),
      .write_data(data),
      .write_mark(mark),
      .core_clk(core_clk),
      .core_rst(core_rst),
      .read(fifo_read[n]),
      .has_word(fifo_has_word[n]),
      .read_data(fifo_data[128*n +: 128]),
      .read_mark(fifo_mark[16*n +: 16]),
      .read_lap_ok(fifo_lap_ok[n]),
      .overrun(fifo_overrun[n]),
      .lane_in_reset(fifo_lane_in_reset[n])
    );

    // Record the edge that writes each word
    always @(posedge lane_clk) begin
      if (valid) begin
        write_time[beat_of(data) * 4 + n] = $realtime;
      end
    end

    // Count the words that entry 0 takes, from the first falling edge on
    logic [144:0] entry_seen;
    logic entry_known = 1'b0;

    always @(negedge lane_clk) begin
      if (entry_known && u_fifo.g_entry[0].word !== entry_seen) begin
        entry_loads[n]++;
      end
      entry_seen = u_fifo.g_entry[0].word;
      entry_known = 1'b1;
    end

    assign pointers_clear[n] = u_fifo.write_ptr == '0 && u_fifo.read_ptr == '0 && u_fifo.write_ptr_sync == '0;
  end

  rxtl_beat_merge u_merge (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .fifo_read(fifo_read),
    .fifo_has_word(fifo_has_word),
    .fifo_data(fifo_data),
    .fifo_mark(fifo_mark),
    .fifo_lap_ok(fifo_lap_ok),
    .fifo_overrun(fifo_overrun),
    .fifo_lane_in_reset(fifo_lane_in_reset),
    .restart_active(restart_active),
    .restart_req(restart_req),
    .overflow(overflow),
    .lanes_ok(lanes_ok),
    .lane_in_reset(lane_in_reset),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_mark(beat_mark),
    .beat_flush(beat_flush)
  );

  // Model the credit unit: restart on request, fetch after lanes_ok
  // As in rxtl_credit, lanes_ok is only looked at to leave the drain. The
  // fetch then takes fetch_cycles, or lasts until end_fetch when that is -1.
  logic cr_ready = 1'b0;
  logic fetching = 1'b0;
  int fetch_count;
  int fetch_cycles = 4;
  logic end_fetch = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst || restart_req) begin
      restart_active <= 1'b1;
      cr_ready <= 1'b0;
      fetching <= 1'b0;
      fetch_count <= 0;
    end else if (restart_active && !fetching) begin
      fetching <= lanes_ok;
    end else if (restart_active) begin
      fetch_count <= fetch_count + 1;
      if (fetch_cycles < 0 ? end_fetch : fetch_count == fetch_cycles) begin
        restart_active <= 1'b0;
        cr_ready <= 1'b1;
      end
    end
  end

  // Model the link layer: lane 0 schedules each beat, every lane sends it on its own edge
  // A lane with lag sends one edge after its slot. blind_every makes the link
  // send every Nth cycle while cr_ready is low, as a faulty link would.
  int next_beat = 1;
  int link_cycle = 0;
  int blind_every = 0;
  logic [3:0] suppress = '0;
  int lag [4] = '{0, 0, 0, 0};
  int schedule [4][$];

  for (genvar n = 0; n < 4; n++) begin : g_link
    always @(posedge fclk_pin[n]) begin
      int entry;
      if (n == 0) begin
        logic send;
        send = checking && (cr_ready || (blind_every > 0 && link_cycle % blind_every == 0));
        for (int m = 0; m < 4; m++) begin
          schedule[m].push_back(send && !suppress[m] ? next_beat : 0);
        end
        if (send) begin
          next_beat++;
        end
        link_cycle++;
      end
      entry = schedule[n].size() > 0 ? schedule[n].pop_front() : 0;
      pin_valid[n] <= #200 entry != 0;
      pin_data[n] <= #200 data_of(entry, n);
      pin_mark[n] <= #200 mark_of(entry, n);
    end
  end

  // Make one lane the late one, at most 1.0 ns behind the earliest
  // A lane clocked ahead of lane 0 already sends on its next edge. Lanes up
  // to the late one go one edge later still, unless it is the latest
  // already. Only call this while every lane sends idle words.
  function automatic realtime launch_of(input int lane);
    return phase_of(lane) + (phase_of(lane) < phase_of(0) ? 2 * LANE_HALF : 0.0);
  endfunction

  task automatic set_late_lane(input int late);
    realtime latest_launch;
    latest_launch = 0.0;
    for (int n = 0; n < 4; n++) begin
      latest_launch = launch_of(n) > latest_launch ? launch_of(n) : latest_launch;
    end
    for (int n = 0; n < 4; n++) begin
      int wanted;
      wanted = late >= 0 && launch_of(late) < latest_launch && launch_of(n) <= launch_of(late) ? 1 : 0;
      while (lag[n] < wanted) begin
        schedule[n].push_front(0);
        lag[n]++;
      end
      while (lag[n] > wanted) begin
        void'(schedule[n].pop_front());
        lag[n]--;
      end
    end
  endtask

  // Count every failure and print the first few of each step
  int errors = 0;
  int step_errors = 0;

  function automatic void fail(input string message);
    if (step_errors < 8) begin
      $display("FAIL %s", message);
    end
    errors++;
    step_errors++;
  endfunction

  // Check every beat: contents, order, and the read edge against the write edges
  realtime core_edges [$];
  int beats = 0;
  int last_beat = 0;
  logic gap_allowed = 1'b1;
  int restarts = 0;
  int overflows = 0;
  int lap_overflows = 0;
  int flushes = 0;
  int lanes_ok_rises = 0;
  logic lanes_ok_before = 1'b0;
  logic [7:0] matched_seen = '0;
  int edge_min = 99;
  int edge_max = 0;
  realtime residence_max = 0.0;
  logic ready_at_edge = 1'b0;
  int judged_beat = 0;
  int judged_verdict = -1;
  logic judged_seen = 1'b0;
  realtime judged_spread = 0.0;

  always @(posedge core_clk) begin
    ready_at_edge <= cr_ready;
    core_edges.push_back($realtime);
    if (core_edges.size() > 16) begin
      void'(core_edges.pop_front());
    end
    if (checking && u_merge.start && !core_rst) begin
      if (u_merge.lap_error && !(|fifo_overrun)) begin
        lap_overflows++;
      end
    end
  end

  always @(negedge core_clk iff checking) begin
    if (beat_valid) begin
      int beat;
      int edges;
      realtime latest;
      realtime earliest;
      beat = beat_of(beat_data[127:0]);
      latest = 0.0;
      earliest = $realtime;
      for (int n = 0; n < 4; n++) begin
        if (beat_data[128*n +: 128] != data_of(beat, n) || beat_mark[16*n +: 16] != mark_of(beat, n)) begin
          fail($sformatf("%0.0f ps: lane %0d holds %h in beat %0d", $realtime, n, beat_data[128*n +: 128], beat));
        end
        if (write_time.exists(beat * 4 + n)) begin
          latest = write_time[beat * 4 + n] > latest ? write_time[beat * 4 + n] : latest;
          earliest = write_time[beat * 4 + n] < earliest ? write_time[beat * 4 + n] : earliest;
        end
      end
      edges = 0;
      foreach (core_edges[i]) begin
        if (core_edges[i] > latest) begin
          edges++;
        end
      end
      edge_min = edges < edge_min ? edges : edge_min;
      edge_max = edges > edge_max ? edges : edge_max;
      residence_max = core_edges[$] - earliest > residence_max ? core_edges[$] - earliest : residence_max;
      if (edges != 3) begin
        fail($sformatf("%0.0f ps: beat %0d read on core edge %0d after its last write", $realtime, beat, edges));
      end
      if (!ready_at_edge) begin
        fail($sformatf("%0.0f ps: beat %0d read while cr_ready was low", $realtime, beat));
      end
      if (beat == judged_beat) begin
        judged_seen = 1'b1;
      end
      if (beat <= last_beat || (!gap_allowed && beat != last_beat + 1)) begin
        fail($sformatf("%0.0f ps: beat %0d follows beat %0d", $realtime, beat, last_beat));
      end
      last_beat = beat;
      gap_allowed = 1'b0;
      beats++;
    end
    // Judge a beat by cr_ready at the third edge after its last write
    if (judged_beat != 0 && judged_verdict < 0) begin
      realtime latest;
      realtime earliest;
      int edges;
      int written;
      latest = 0.0;
      earliest = $realtime;
      written = 0;
      for (int n = 0; n < 4; n++) begin
        if (write_time.exists(judged_beat * 4 + n)) begin
          latest = write_time[judged_beat * 4 + n] > latest ? write_time[judged_beat * 4 + n] : latest;
          earliest = write_time[judged_beat * 4 + n] < earliest ? write_time[judged_beat * 4 + n] : earliest;
          written++;
        end
      end
      edges = 0;
      foreach (core_edges[i]) begin
        if (core_edges[i] > latest) begin
          edges++;
        end
      end
      if (written == 4 && edges == 3) begin
        judged_verdict = int'(ready_at_edge);
        judged_spread = latest - earliest;
      end
    end
    if (beat_flush) begin
      gap_allowed = 1'b1;
      flushes++;
      if (beat_valid) begin
        fail($sformatf("%0.0f ps: beat_flush with beat_valid", $realtime));
      end
    end
    if (core_rst) begin
      gap_allowed = 1'b1;
    end
    if (lanes_ok != (!core_rst && &matched_seen)) begin
      fail($sformatf("%0.0f ps: lanes_ok %b after matched pointers %b", $realtime, lanes_ok, matched_seen));
    end
    matched_seen = core_rst ? 8'h00 : {matched_seen[6:0], !(|fifo_has_word) && !(|fifo_lane_in_reset)};
    restarts += int'(restart_req);
    overflows += int'(overflow);
    lanes_ok_rises += int'(lanes_ok && !lanes_ok_before);
    lanes_ok_before = lanes_ok;
  end

  // test steps
  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
    end
  endtask

  task automatic run_ns(input int ns);
    #(ns * 1000);
  endtask

  int restarts_start;
  int overflows_start;
  int laps_start;
  int rises_start;

  task automatic begin_step(input string step);
    $display("%s", step);
    step_errors = 0;
    restarts_start = restarts;
    overflows_start = overflows;
    laps_start = lap_overflows;
    rises_start = lanes_ok_rises;
  endtask

  // wait for cr_ready after a restart
  task automatic wait_restart_end(input string step);
    run_ns(50);
    for (int wait_ns = 0; !cr_ready; wait_ns += 10) begin
      if (wait_ns > 2000) begin
        fail($sformatf("%s: no restart end", step));
        break;
      end
      run_ns(10);
    end
  endtask

  task automatic recover(input string step, input int restarts_wanted, input int overflows_wanted, input int laps_wanted);
    int beats_start;
    wait_restart_end(step);
    beats_start = beats;
    run_ns(300);
    $display("%s: restart_req %0d, overflow %0d (lap bit %0d), lanes_ok rose %0d, %0d beats after the restart",
             step, restarts - restarts_start, overflows - overflows_start, lap_overflows - laps_start,
             lanes_ok_rises - rises_start, beats - beats_start);
    expect_count({step, " restart_req"}, restarts - restarts_start, restarts_wanted);
    expect_count({step, " overflow"}, overflows - overflows_start, overflows_wanted);
    expect_count({step, " lap overflow"}, lap_overflows - laps_start, laps_wanted);
    if (lanes_ok_rises == rises_start || beats - beats_start < 250) begin
      fail($sformatf("%s: no realigned traffic", step));
    end
  endtask

  // Run one restart whose fetch ends a given number of core edges after a
  // beat is launched with cr_ready low, and judge that beat
  // Each lane cycle of delay before the launch moves the lane edges 58.8 ps
  // against core_clk.
  task automatic hold_end_case(input string step, input int late, input int delay, input int offset,
                               input bit by_overflow, inout int kept, inout realtime spread);
    int beats_start;
    int restarts_before;
    int overflows_before;
    int rises_before;
    string what;
    what = $sformatf("%s, delay %0d, offset %0d", step, delay, offset);
    restarts_before = restarts;
    overflows_before = overflows;
    rises_before = lanes_ok_rises;
    fetch_cycles = -1;
    end_fetch = 1'b0;

    // Start the restart
    if (by_overflow) begin
      @(posedge fclk_pin[0]);
      suppress[0] = 1'b1;
      repeat (DEPTH) @(posedge fclk_pin[0]);
      suppress[0] = 1'b0;
    end else begin
      rst_n_pin[(late + 2) % 4] = 1'b0;
      run_ns(10);
      rst_n_pin[(late + 2) % 4] = 1'b1;
    end
    wait (!cr_ready);
    wait (fetching);
    set_late_lane(late);

    // Launch one beat, then end the fetch
    repeat (delay) @(posedge fclk_pin[0]);
    @(negedge fclk_pin[0]);
    blind_every = 1;
    judged_beat = next_beat;
    judged_verdict = -1;
    judged_seen = 1'b0;
    @(posedge fclk_pin[0]);
    #1;
    blind_every = 0;
    repeat (offset) @(posedge core_clk);
    #1;
    end_fetch = 1'b1;
    wait (cr_ready);
    fetch_cycles = 4;
    beats_start = beats;
    run_ns(300);

    // Check the beat and the traffic after it
    if (judged_verdict < 0) begin
      fail($sformatf("%s: beat %0d never complete", what, judged_beat));
    end else if (judged_seen != judged_verdict[0]) begin
      fail($sformatf("%s: beat %0d %s, cr_ready %b at its third edge", what, judged_beat,
                     judged_seen ? "kept" : "dropped", judged_verdict[0]));
    end
    kept += int'(judged_seen);
    spread = judged_spread > spread ? judged_spread : spread;
    judged_beat = 0;
    expect_count({what, " restart_req"}, restarts - restarts_before, 1);
    expect_count({what, " overflow"}, overflows - overflows_before, int'(by_overflow));
    if (lanes_ok_rises == rises_before || beats - beats_start < 250) begin
      fail($sformatf("%s: no realigned traffic", what));
    end
  endtask

  // Reset one lane during the fetch while the link sends a beat every two
  // cycles, and end the fetch a given number of core edges after the lane
  // leaves reset
  // Beats every two cycles leave no eight matched cycles, so the lanes are
  // still split when cr_ready rises and the next word must restart.
  task automatic late_reset_case(input string step, input int lane, input int offset);
    int beats_start;
    int restarts_before;
    int overflows_before;
    int rises_before;
    string what;
    what = $sformatf("%s, offset %0d", step, offset);
    restarts_before = restarts;
    overflows_before = overflows;
    rises_before = lanes_ok_rises;
    fetch_cycles = -1;
    end_fetch = 1'b0;

    // Start the restart from another lane
    rst_n_pin[(lane + 1) % 4] = 1'b0;
    run_ns(10);
    rst_n_pin[(lane + 1) % 4] = 1'b1;
    wait (!cr_ready);
    wait (fetching);

    // Reset the lane under the beats, then end the fetch
    blind_every = 2;
    rst_n_pin[lane] = 1'b0;
    run_ns(10);
    rst_n_pin[lane] = 1'b1;
    wait (!lane_in_reset[lane]);
    repeat (offset) @(posedge core_clk);
    #1;
    end_fetch = 1'b1;
    wait (cr_ready);
    fetch_cycles = 4;
    run_ns(20);
    blind_every = 0;

    // Wait out a second restart, then check the traffic
    wait_restart_end(what);
    beats_start = beats;
    run_ns(300);
    expect_count({what, " restart_req"}, restarts - restarts_before, 2);
    expect_count({what, " overflow"}, overflows - overflows_before, 0);
    if (lanes_ok_rises == rises_before || beats - beats_start < 250) begin
      fail($sformatf("%s: no realigned traffic", what));
    end
  endtask

  initial begin
    int beats_start;
    int loads_start;

    $display("scan: test_mode 1, resets held inactive, the entries hold while no word is written");
    run_ns(120);
    if (core_rst || |lane_rst) begin
      fail($sformatf("scan: reset %b/%b", core_rst, lane_rst));
    end
    expect_count("scan: words taken by entry 0", entry_loads[0], 0);
    test_mode = 1'b0;

    begin_step("reset: all domains, then the first restart");
    run_ns(30);
    checking = 1'b1;
    core_rst_n = 1'b1;
    rst_n_pin = '1;
    recover("reset", 0, 0, 0);

    $display("line rate: 3000 ns of back-to-back beats");
    step_errors = 0;
    beats_start = beats;
    loads_start = entry_loads[0];
    run_ns(3000);
    $display("line rate: entry 0 took %0d words", entry_loads[0] - loads_start);
    $display("line rate: %0d beats, read on core edge %0d to %0d after the last write, longest stay %0.0f ps",
             beats - beats_start, edge_min, edge_max, residence_max);
    if (beats - beats_start < 2990 || overflows != 0 || restarts != 0) begin
      fail($sformatf("line rate: %0d beats, %0d overflows, %0d restarts", beats - beats_start, overflows, restarts));
    end

    begin_step($sformatf("overflow: lane 0 skips %0d beats, the other lanes overwrite their oldest entry", DEPTH));
    @(posedge fclk_pin[0]);
    suppress[0] = 1'b1;
    repeat (DEPTH) @(posedge fclk_pin[0]);
    suppress[0] = 1'b0;
    recover("overflow", 1, 1, 1);

    for (int n = 0; n < 4; n++) begin
      begin_step($sformatf("lane %0d reset: 10 ns mid-traffic", n));
      run_ns(37 * n);
      rst_n_pin[n] = 1'b0;
      run_ns(10);
      expect_count($sformatf("lane %0d reset: pointers clear", n), int'(pointers_clear[n]), 1);
      rst_n_pin[n] = 1'b1;
      recover($sformatf("lane %0d reset", n), 1, 0, 0);
    end

    begin_step("core reset: 20 ns mid-traffic");
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    expect_count("core reset: beat_valid on the third edge", int'(beat_valid), 0);
    run_ns(18);
    expect_count("core reset: pointers clear", int'(&pointers_clear), 1);
    core_rst_n = 1'b1;
    recover("core reset", 0, 0, 0);

    for (int cause = 0; cause < 2; cause++) begin
      for (int late = 0; late < 4; late++) begin
        string step;
        int kept;
        realtime spread;
        step = $sformatf("hold end: lane reset, lane %0d late", late);
        if (cause == 1) begin
          step = $sformatf("hold end: overflow, lane %0d late", late);
        end
        $display("%s: a beat sent with cr_ready low at four lane phases, the fetch ending 0 to 11 core edges after it",
                 step);
        step_errors = 0;
        kept = 0;
        spread = 0.0;
        for (int delay = 0; delay < 16; delay += 4) begin
          for (int offset = 0; offset < 12; offset++) begin
            hold_end_case(step, late, delay, offset, cause == 1, kept, spread);
          end
        end
        $display("%s: beat kept in %0d of 48 runs, its words written within %0.0f ps, %0d errors",
                 step, kept, spread, step_errors);
        if (spread > 1000.0) begin
          fail($sformatf("%s: words of one beat written %0.0f ps apart", step, spread));
        end
        if (kept == 0 || kept == 48) begin
          fail($sformatf("%s: the offsets do not cover the end of the fetch", step));
        end
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      string step;
      step = $sformatf("late lane %0d reset", lane);
      $display("%s: 10 ns in the fetch with a beat every two cycles, the fetch ending 0 to 5 core edges after it", step);
      step_errors = 0;
      for (int offset = 0; offset < 6; offset++) begin
        late_reset_case(step, lane, offset);
      end
      $display("%s: 6 offsets, %0d errors", step, step_errors);
    end

    $display("%0d beats, %0d flushes, read on core edge %0d to %0d, longest stay %0.0f ps, %0d errors",
             beats, flushes, edge_min, edge_max, residence_max, errors);
    if (errors == 0 && edge_max == 3) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
