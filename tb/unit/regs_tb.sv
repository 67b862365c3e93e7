// Register, error log and credit unit test

`timescale 1ns/1ps

module regs_tb;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst;
  logic h_rst;

  always #0.4706 core_clk = !core_clk;
  always #2.0 hclk = !hclk;

  rxtl_reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .rst(core_rst));
  rxtl_reset_sync u_h_reset (.clk(hclk), .rst_n(hresetn), .test_mode(1'b0), .rst(h_rst));

  // Per-unit copies of the core reset
  // Each copy must follow the single output exactly one edge later.
  logic [2:0] core_rst_copies;
  logic       core_rst_before = 1'b0;
  int         copy_releases = 0;

  rxtl_reset_sync #(.COPIES(3)) u_core_copies (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .rst(core_rst_copies));

  int         copy_edges = 0;

  // Skip the first edges, whose flops start from random values
  always @(negedge core_clk) begin
    copy_edges++;
    if (copy_edges > 3 && !$isunknown({core_rst, core_rst_before})) begin
      if (core_rst_copies !== {3{core_rst_before}}) begin
        fail($sformatf("reset copies %b with the single output %b, %b one edge before", core_rst_copies, core_rst, core_rst_before));
      end
      if (!core_rst && core_rst_before) begin
        copy_releases++;
      end
    end
    core_rst_before <= core_rst;
  end

  // AHB master side
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        other_data_phase = 1'b0;
  logic        hready;

  // Give HREADY to another slave while it owns the data phase
  assign hready = other_data_phase || hreadyout;

  // Core side stimulus
  logic         restart_req = 1'b0;
  logic         lanes_ok = 1'b1;
  logic         queues_empty = 1'b1;
  logic [3:0]   lane_in_reset = '0;
  logic         free_hdr_valid = 1'b0;
  logic [1:0]   free_hdr_class = '0;
  logic [8:0]   free_data_quads = '0;
  logic [3:0]   res_valid = '0;
  logic [3:0]   res_drop = '0;
  logic [7:0]   res_class = '0;
  logic [35:0]  res_quads = '0;
  logic [511:0] res_hdr = '0;
  logic [15:0]  res_err = '0;
  logic         overflow = 1'b0;

  // Unit outputs and links
  logic        restart_active;
  logic        lim_req;
  logic        lim_ack;
  logic [26:0] lim_hdr;
  logic [23:0] lim_region;
  logic        region_load;
  logic [32:0] region_base;
  logic [35:0] region_size;
  logic [8:0]  cr_ph;
  logic [8:0]  cr_nph;
  logic [8:0]  cr_cplh;
  logic [9:0]  cr_pd;
  logic [9:0]  cr_npd;
  logic [9:0]  cr_cpld;
  logic        cr_ready;
  logic        reg_req;
  logic [5:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_commit;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  rxtl_ahb_regs u_regs (
    .hclk(hclk), .h_rst(h_rst),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite), .ahb_hsize(hsize),
    .ahb_hwdata(hwdata), .ahb_hready(hready), .ahb_hreadyout(hreadyout), .ahb_hresp(hresp), .ahb_hrdata(hrdata),
    .cr_ready(cr_ready), .core_in_reset(core_rst), .lane_in_reset(lane_in_reset),
    .lim_req(lim_req), .lim_ack(lim_ack), .lim_hdr(lim_hdr), .lim_region(lim_region),
    .reg_req(reg_req), .reg_addr(reg_addr), .reg_write(reg_write), .reg_wdata(reg_wdata), .reg_commit(reg_commit),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
  );

  rxtl_err_log u_err_log (
    .core_clk(core_clk), .core_rst(core_rst),
    .res_valid(res_valid), .res_hdr(res_hdr), .res_err(res_err), .overflow(overflow),
    .reg_req(reg_req), .reg_addr(reg_addr), .reg_write(reg_write), .reg_wdata(reg_wdata), .reg_commit(reg_commit),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
  );

  rxtl_credit u_credit (
    .core_clk(core_clk), .core_rst(core_rst),
    .restart_req(restart_req), .lanes_ok(lanes_ok), .queues_empty(queues_empty), .restart_active(restart_active),
    .lim_req(lim_req), .lim_ack(lim_ack), .lim_hdr(lim_hdr), .lim_region(lim_region),
    .region_load(region_load), .region_base(region_base), .region_size(region_size),
    .free_hdr_valid(free_hdr_valid), .free_hdr_class(free_hdr_class), .free_data_quads(free_data_quads),
    .res_valid(res_valid), .res_drop(res_drop), .res_class(res_class), .res_quads(res_quads),
    .cr_ph(cr_ph), .cr_nph(cr_nph), .cr_cplh(cr_cplh), .cr_pd(cr_pd), .cr_npd(cr_npd), .cr_cpld(cr_cpld),
    .cr_ready(cr_ready)
  );

  // Report
  int errors = 0;

  initial $timeformat(-9, 1, " ns", 10);

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %t: %s", $realtime, text);
  endtask

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Reference limits, in header credits and 64-byte units
  int limit_hdr [3] = '{256, 256, 256};
  int limit_data [3] = '{256, 16, 240};

  function automatic int gray_to_bin(input logic [9:0] gray);
    logic [9:0] bin;
    bin[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return int'(bin);
  endfunction

  function automatic int counter_value(input int i);
    case (i)
      0: return gray_to_bin({1'b0, cr_ph});
      1: return gray_to_bin({1'b0, cr_nph});
      2: return gray_to_bin({1'b0, cr_cplh});
      3: return gray_to_bin(cr_pd);
      4: return gray_to_bin(cr_npd);
      default: return gray_to_bin(cr_cpld);
    endcase
  endfunction

  // Count freed credits while cr_ready is high
  int freed_hdr [3];
  int freed_quads [3];

  always @(posedge core_clk) begin
    if (cr_ready) begin
      if (free_hdr_valid) begin
        freed_hdr[free_hdr_class]++;
      end
      for (int c = 0; c < 3; c++) begin
        freed_quads[c] += int'(free_data_quads[3*c +: 3]);
      end
      for (int k = 0; k < 4; k++) begin
        if (res_valid[k] && res_drop[k]) begin
          freed_hdr[res_class[2*k +: 2]]++;
          freed_quads[res_class[2*k +: 2]] += int'(res_quads[9*k +: 9]);
        end
      end
    end
  end

  task automatic clear_freed();
    for (int c = 0; c < 3; c++) begin
      freed_hdr[c] = 0;
      freed_quads[c] = 0;
    end
  endtask

  // Check every counter at every cycle
  logic [9:0] gray_prev [6];
  logic       ready_prev = 1'b0;
  int         core_cycle = 0;
  int         load_cycle = -1;
  int         rises_checked = 0;
  int         region_loads = 0;
  int         ready_falls = 0;

  function automatic logic [9:0] counter_gray(input int i);
    case (i)
      0: return {1'b0, cr_ph};
      1: return {1'b0, cr_nph};
      2: return {1'b0, cr_cplh};
      3: return cr_pd;
      4: return cr_npd;
      default: return cr_cpld;
    endcase
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    for (int i = 0; i < 6; i++) begin
      logic [9:0] now;
      int step;
      now = counter_gray(i);
      if (now != gray_prev[i]) begin
        step = (gray_to_bin(now) - gray_to_bin(gray_prev[i])) & (i < 3 ? 511 : 1023);
        if (cr_ready || ready_prev) begin
          if ($countones(now ^ gray_prev[i]) != 1 || step != 1) begin
            fail($sformatf("counter %0d moved from %h to %h while cr_ready was high", i, gray_prev[i], now));
          end
        end else if (!core_rst) begin
          load_cycle = core_cycle;
        end
      end
      gray_prev[i] = now;
    end
    if (cr_ready && !ready_prev) begin
      if (load_cycle >= 0 && core_cycle - load_cycle != 2) begin
        fail($sformatf("cr_ready rose %0d cycles after the load", core_cycle - load_cycle));
      end
      if (load_cycle >= 0) begin
        rises_checked++;
      end
      for (int i = 0; i < 6; i++) begin
        if (counter_value(i) != (i < 3 ? limit_hdr[i] : limit_data[i - 3])) begin
          fail($sformatf("counter %0d is %0d after a restart", i, counter_value(i)));
        end
      end
      load_cycle = -1;
      clear_freed();
    end
    if (restart_active == cr_ready && !core_rst) begin
      fail("restart_active is not the inverse of cr_ready");
    end
    if (region_load) begin
      region_loads++;
    end
    if (!cr_ready && ready_prev) begin
      ready_falls++;
    end
    ready_prev = cr_ready;
  end

  task automatic check_credits(input string when);
    for (int c = 0; c < 3; c++) begin
      int want_hdr;
      int want_data;
      want_hdr = (limit_hdr[c] + freed_hdr[c]) % 512;
      want_data = (limit_data[c] + freed_quads[c] / 4) % 1024;
      if (counter_value(c) != want_hdr) begin
        fail($sformatf("%s: header counter %0d is %0d, expected %0d", when, c, counter_value(c), want_hdr));
      end
      if (counter_value(3 + c) != want_data) begin
        fail($sformatf("%s: data counter %0d is %0d, expected %0d", when, c, counter_value(3 + c), want_data));
      end
    end
  endtask

  // Check AHB responses at every cycle
  logic read_phase = 1'b0;
  logic hresp_prev = 1'b0;
  logic hready_prev = 1'b1;

  always @(posedge hclk) begin
    if (hready) begin
      read_phase <= hsel && htrans[1] && !hwrite;
    end
  end

  always @(negedge hclk) begin
    if (hrdata != '0 && !(read_phase && hreadyout && !hresp)) begin
      fail($sformatf("hrdata %h with no read data", hrdata));
    end
    if (!h_rst && hresp && hreadyout && !(hresp_prev && !hready_prev)) begin
      fail("ERROR response without its first cycle");
    end
    if (!h_rst && hresp_prev && !hready_prev && !(hresp && hreadyout)) begin
      fail("ERROR response without its second cycle");
    end
    hresp_prev = hresp;
    hready_prev = hreadyout;
  end

  // One AHB transfer, returning data, error and wait states
  logic [31:0] rd;
  logic        er;
  int          wt;

  task automatic ahb(input logic [11:0] addr, input logic write, input logic [31:0] wdata, input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    int guard;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = trans;
    hwrite = write;
    hsize = size;
    guard = 0;
    while (!hreadyout && guard < 100) begin
      @(negedge hclk);
      guard++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    wt = 0;
    while (!hreadyout && wt < 100) begin
      wt++;
      @(negedge hclk);
    end
    if (wt >= 100 || guard >= 100) begin
      fail($sformatf("transfer to %h never ended", addr));
    end
    er = hresp;
    rd = hrdata;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input int max_waits);
    ahb(addr, 1'b0, '0);
    if (er || rd != value) begin
      fail($sformatf("read %h: %h error %0d, expected %h", addr, rd, er, value));
    end
    if (wt > max_waits) begin
      fail($sformatf("read %h took %0d wait states", addr, wt));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic refused);
    ahb(addr, 1'b1, value);
    if (er != refused) begin
      fail($sformatf("write %h to %h: error %0d, expected %0d", value, addr, er, refused));
    end
    if (rd != '0) begin
      fail("write returned read data");
    end
  endtask

  // Waits below zero stand for a core access, at least two wait states
  task automatic expect_error(input logic [11:0] addr, input logic write, input logic [2:0] size, input int waits);
    ahb(addr, write, 32'h10, size);
    if (!er || (waits >= 0 ? wt != waits : wt < 2)) begin
      fail($sformatf("access %h write %0d size %0d: error %0d after %0d waits", addr, write, size, er, wt));
    end
  endtask

  // Core side stimulus
  logic [511:0] sent_hdr;
  logic [127:0] logged;

  task automatic results(input logic [3:0] valid, input logic [3:0] drop, input logic [7:0] class_bits, input logic [35:0] quads, input logic [15:0] err);
    @(negedge core_clk);
    res_valid = valid;
    res_drop = drop;
    res_class = class_bits;
    res_quads = quads;
    res_err = err;
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 4; d++) begin
        res_hdr[128*k + 32*(3 - d) +: 32] = {8'hA0 + 8'(k), 8'(d), 16'($urandom)};
      end
    end
    sent_hdr = res_hdr;
    @(negedge core_clk);
    res_valid = '0;
    res_drop = '0;
    res_err = '0;
  endtask

  task automatic pulse_overflow(input int count);
    repeat (count) begin
      @(negedge core_clk);
      overflow = 1'b1;
      @(negedge core_clk);
      overflow = 1'b0;
    end
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!cr_ready && guard < 2000) begin
      @(negedge core_clk);
      guard++;
    end
    if (!cr_ready) begin
      fail("cr_ready never rose");
    end
  endtask

  task automatic wait_core_seen();
    int guard;
    guard = 0;
    rd = 32'h2;
    while (rd[1] && guard < 50) begin
      ahb(12'h004, 1'b0, '0);
      guard++;
    end
  endtask

  task automatic release_hresetn();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  // Drive one transfer in the first cycle after hresetn rises, while another
  // slave holds HREADY high, so that its address phase ends at the last edge
  // at which the slave is in reset
  task automatic ahb_after_reset(input logic [11:0] addr, input logic write, input logic [31:0] wdata);
    hresetn = 1'b0;
    #24;
    release_hresetn();
    @(negedge hclk);

    // Start the address phase
    @(negedge hclk);
    if (!h_rst) begin
      fail("the address phase misses the reset release");
    end
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    other_data_phase = 1'b1;

    // Take the data phase back from the other slave
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    other_data_phase = 1'b0;
    wt = 0;
    while (!hreadyout && wt < 100) begin
      wt++;
      @(negedge hclk);
    end
    if (wt >= 100) begin
      fail($sformatf("transfer to %h after hresetn never ended", addr));
    end
    er = hresp;
    rd = hrdata;
  endtask

  task automatic restart_limits(input int hdr_p, input int hdr_np, input int hdr_cpl, input int quads_p, input int quads_np);
    limit_hdr[0] = hdr_p;
    limit_hdr[1] = hdr_np;
    limit_hdr[2] = hdr_cpl;
    limit_data[0] = quads_p / 4;
    limit_data[1] = quads_np / 4;
    limit_data[2] = (2048 - quads_p - quads_np) / 4;
  endtask

  // Tests
  int          count;
  int          errors_seen;
  int          okays_seen;
  logic        completed;
  logic        reset_seen;

  initial begin
    $display("reset both domains");
    #30;
    if (hreadyout) begin
      fail("HREADYOUT high in reset");
    end
    core_rst_n = 1'b1;
    release_hresetn();
    wait_ready();
    if (region_loads != 1 || region_base != {11'd1088, 11'd1024, 11'd0} || region_size != {12'd960, 12'd64, 12'd1024}) begin
      fail($sformatf("regions %h %h after %0d loads", region_base, region_size, region_loads));
    end

    $display("read hclk registers");
    expect_read(12'h000, 32'h5258_0001, 0);
    expect_read(12'h004, 32'h1, 0);
    lane_in_reset = 4'b1010;
    repeat (3) @(negedge hclk);
    expect_read(12'h004, 32'h29, 0);
    lane_in_reset = 4'b0000;
    repeat (3) @(negedge hclk);
    expect_read(12'h010, 256, 0);
    expect_read(12'h014, 256, 0);
    expect_read(12'h018, 256, 0);
    expect_read(12'h020, 1024, 0);
    expect_read(12'h024, 64, 0);
    expect_read(12'h028, 960, 0);

    $display("write hclk registers");
    expect_write(12'h010, 100, 1'b0);
    if (wt != 1) begin
      fail($sformatf("hclk write took %0d wait states", wt));
    end
    expect_write(12'h014, 1, 1'b0);
    expect_write(12'h018, 255, 1'b0);
    expect_read(12'h010, 100, 0);
    expect_read(12'h014, 1, 0);
    expect_read(12'h018, 255, 0);
    expect_write(12'h018, 256, 1'b0);
    expect_read(12'h018, 256, 0);
    expect_write(12'h010, 0, 1'b1);
    expect_write(12'h010, 257, 1'b1);
    expect_write(12'h014, 32'h0001_0010, 1'b1);
    expect_write(12'h018, 32'h8000_0001, 1'b1);
    expect_read(12'h010, 100, 0);
    expect_read(12'h014, 1, 0);
    expect_read(12'h018, 256, 0);
    expect_write(12'h020, 517, 1'b0);
    expect_read(12'h020, 512, 0);
    expect_read(12'h028, 1472, 0);
    expect_write(12'h020, 28, 1'b1);
    expect_write(12'h020, 1956, 1'b1);
    expect_write(12'h020, 32'h1000 + 512, 1'b1);
    expect_write(12'h020, 1948, 1'b0);
    expect_read(12'h020, 1944, 0);
    expect_read(12'h028, 40, 0);
    expect_write(12'h024, 72, 1'b1);
    expect_write(12'h024, 31, 1'b1);
    expect_write(12'h024, 44, 1'b0);
    expect_read(12'h028, 64, 0);
    expect_read(12'h020, 1944, 0);
    expect_read(12'h024, 40, 0);

    $display("regions too small for a 32-quad TLP above a stranded remainder");
    expect_write(12'h020, 32, 1'b1);
    expect_write(12'h020, 36, 1'b1);
    expect_write(12'h020, 39, 1'b1);
    expect_write(12'h024, 32, 1'b1);
    expect_write(12'h024, 36, 1'b1);
    expect_write(12'h024, 39, 1'b1);
    expect_write(12'h020, 1980, 1'b1);
    expect_read(12'h020, 1944, 0);
    expect_write(12'h020, 1968, 1'b0);
    expect_read(12'h028, 40, 0);
    expect_write(12'h024, 48, 1'b1);
    expect_read(12'h024, 40, 0);
    expect_read(12'h028, 40, 0);
    expect_write(12'h020, 40, 1'b0);
    expect_read(12'h028, 1968, 0);
    expect_write(12'h020, 47, 1'b0);
    expect_read(12'h020, 40, 0);
    expect_write(12'h020, 1944, 1'b0);
    expect_read(12'h028, 64, 0);
    restart_limits(100, 1, 256, 1944, 40);

    $display("refused and unmapped accesses");
    expect_error(12'h000, 1'b1, 3'd2, 1);
    expect_error(12'h004, 1'b1, 3'd2, 1);
    expect_error(12'h028, 1'b1, 3'd2, 1);
    expect_error(12'h008, 1'b0, 3'd2, 1);
    expect_error(12'h01C, 1'b1, 3'd2, 1);
    expect_error(12'h02C, 1'b0, 3'd2, 1);
    expect_error(12'h0FC, 1'b0, 3'd2, 1);
    expect_error(12'h200, 1'b0, 3'd2, 1);
    expect_error(12'hFFC, 1'b1, 3'd2, 1);
    expect_error(12'h012, 1'b0, 3'd2, 1);
    expect_error(12'h000, 1'b0, 3'd0, 1);
    expect_error(12'h000, 1'b0, 3'd1, 1);
    expect_error(12'h010, 1'b1, 3'd1, 1);
    expect_error(12'h010, 1'b1, 3'd3, 1);
    expect_error(12'h100, 1'b0, 3'd1, 1);
    expect_read(12'h010, 100, 0);

    $display("IDLE and BUSY transfers");
    ahb(12'h010, 1'b1, 77, 3'd2, 2'b00);
    if (er || wt != 0 || rd != '0) begin
      fail("IDLE transfer was answered");
    end
    ahb(12'h010, 1'b1, 78, 3'd2, 2'b01);
    if (er || wt != 0 || rd != '0) begin
      fail("BUSY transfer was answered");
    end
    ahb(12'h000, 1'b0, 0, 3'd2, 2'b01);
    if (er || rd != '0) begin
      fail("BUSY read returned data");
    end
    expect_read(12'h010, 100, 0);

    $display("back-to-back transfers");
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 12'h014;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    haddr = 12'h000;
    htrans = 2'b11;
    if (!hreadyout || hrdata != 1) begin
      fail("first of two reads");
    end
    @(negedge hclk);
    haddr = 12'h104;
    htrans = 2'b11;
    if (!hreadyout || hrdata != 32'h5258_0001) begin
      fail("second of two reads");
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    count = 0;
    while (!hreadyout && count < 50) begin
      @(negedge hclk);
      count++;
    end
    if (hresp || hrdata != 0 || count < 2) begin
      fail("core read after two hclk reads");
    end

    $display("core registers");
    for (int a = 0; a < 5; a++) begin
      expect_read(12'h100 + 12'(4*a), 0, 10);
      if (wt < 2) begin
        fail($sformatf("core read took %0d wait states", wt));
      end
    end
    $display("  core read: %0d wait states", wt);
    expect_read(12'h120, 0, 10);
    for (int a = 0; a < 4; a++) begin
      expect_read(12'h124 + 12'(4*a), 0, 10);
    end
    expect_error(12'h114, 1'b0, 3'd2, -1);
    expect_error(12'h124, 1'b1, 3'd2, -1);
    expect_error(12'h130, 1'b1, 3'd2, -1);
    expect_error(12'h1FC, 1'b1, 3'd2, -1);

    $display("error counts and log");
    results(4'b1111, 4'b1101, 8'h00, '0, {4'b0100, 4'b0010, 4'b0000, 4'b0001});
    logged = sent_hdr[127:0];
    results(4'b0011, 4'b0011, 8'h00, '0, {4'b0000, 4'b0000, 4'b0000, 4'b1000});
    results(4'b1111, 4'b1111, 8'h00, '0, {4{4'b0001}});
    pulse_overflow(3);
    expect_read(12'h100, 5, 10);
    expect_read(12'h104, 1, 10);
    expect_read(12'h108, 1, 10);
    expect_read(12'h10C, 1, 10);
    expect_read(12'h110, 3, 10);
    expect_read(12'h120, 32'h11, 10);
    for (int w = 0; w < 4; w++) begin
      expect_read(12'h124 + 12'(4*w), logged[32*(3 - w) +: 32], 10);
    end
    expect_write(12'h100, 32'h0, 1'b0);
    expect_read(12'h100, 0, 10);
    expect_read(12'h104, 1, 10);
    expect_write(12'h120, 32'h0, 1'b0);
    expect_read(12'h120, 32'h11, 10);
    expect_write(12'h120, 32'h1, 1'b0);
    expect_read(12'h120, 32'h0, 10);
    expect_read(12'h124, 32'h0, 10);
    results(4'b1111, 4'b1100, 8'h00, '0, {4'b0010, 4'b0100, 4'b0000, 4'b0000});
    logged = sent_hdr[383:256];
    results(4'b0001, 4'b0001, 8'h00, '0, {12'h000, 4'b1000});
    expect_read(12'h120, 32'h41, 10);
    for (int w = 0; w < 4; w++) begin
      expect_read(12'h124 + 12'(4*w), logged[32*(3 - w) +: 32], 10);
    end
    expect_write(12'h104, 32'hFFFF_FFFF, 1'b0);
    expect_write(12'h108, 32'h1, 1'b0);
    expect_write(12'h10C, 32'h1, 1'b0);
    expect_write(12'h110, 32'h1, 1'b0);
    for (int a = 0; a < 5; a++) begin
      expect_read(12'h100 + 12'(4*a), 0, 10);
    end

    $display("saturation and clear against an increment");
    @(negedge core_clk);
    res_valid = 4'b1111;
    res_err = {4{4'b0100}};
    repeat (16400) @(negedge core_clk);
    res_valid = '0;
    res_err = '0;
    expect_read(12'h108, 32'hFFFF, 10);
    @(negedge core_clk);
    res_valid = 4'b0001;
    res_err = 16'h0004;
    fork
      expect_write(12'h108, 32'h0, 1'b0);
      begin
        count = 0;
        while (!u_err_log.clear[2] && count < 200) begin
          @(negedge core_clk);
          count++;
        end
        if (count >= 200) begin
          fail("the clear never reached the core");
        end
        @(negedge core_clk);
        repeat (10) @(negedge core_clk);
        res_valid = '0;
        res_err = '0;
      end
    join
    repeat (5) @(negedge core_clk);
    expect_read(12'h108, 12, 10);
    expect_write(12'h108, 32'h0, 1'b0);

    $display("core reset during pending accesses");
    errors_seen = 0;
    okays_seen = 0;
    for (int step = 0; step < 24; step++) begin
      pulse_overflow(2);
      fork
        ahb(12'h110, step[0], 0);
        begin
          @(negedge hclk);
          while (!hreadyout) @(negedge hclk);
          #(0.5 * step);
          core_rst_n = 1'b0;
        end
      join
      if (er) begin
        errors_seen++;
      end else begin
        okays_seen++;
        if (!step[0] && rd != 2) begin
          fail($sformatf("read during core reset returned %0d with OKAY", rd));
        end
      end
      if (step == 0 && !er) begin
        fail("access pending at a core reset ended with OKAY");
      end
      expect_read(12'h010, 100, 0);
      expect_read(12'h004, 32'h2, 0);
      expect_error(12'h100, 1'b0, 3'd2, 1);
      expect_error(12'h104, 1'b1, 3'd2, 1);
      #20;
      core_rst_n = 1'b1;
      repeat (3) @(negedge core_clk);
      pulse_overflow(3);
      wait_core_seen();
      expect_read(12'h110, 3, 10);
      expect_read(12'h110, 3, 10);
      expect_write(12'h110, 0, 1'b0);
      expect_read(12'h110, 0, 10);
      wait_ready();
    end
    $display("  %0d ended with ERROR, %0d with OKAY", errors_seen, okays_seen);
    if (errors_seen < 4 || okays_seen < 4) begin
      fail("the sweep did not reach both outcomes");
    end

    $display("access in the first cycle after a core reset");
    core_rst_n = 1'b0;
    #25;
    @(posedge hclk);
    #0.2;
    core_rst_n = 1'b1;
    ahb(12'h110, 1'b0, 0);
    $display("  core register first: error %0d after %0d wait states", er, wt);
    if (!er && rd != 0) begin
      fail("core register read after a core reset");
    end
    core_rst_n = 1'b0;
    #25;
    @(posedge hclk);
    #0.2;
    core_rst_n = 1'b1;
    expect_read(12'h018, 256, 0);
    wait_core_seen();
    expect_read(12'h110, 0, 10);
    wait_ready();

    $display("hresetn alone with a write in progress");
    count = ready_falls;
    errors_seen = 0;
    okays_seen = 0;
    for (int step = 0; step < 28; step++) begin
      repeat (3) @(negedge hclk);
      results(4'b0011, 4'b0011, 8'h00, '0, 16'h0088);
      @(negedge hclk);
      hsel = 1'b1;
      haddr = 12'h10C;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = '0;
      completed = 1'b0;
      reset_seen = 1'b0;
      fork
        begin
          #(1.0 * step);
          hresetn = 1'b0;
        end
        begin
          repeat (14) begin
            if (h_rst) begin
              reset_seen = 1'b1;
            end
            if (!reset_seen && hreadyout && !hresp) begin
              completed = 1'b1;
            end
            @(negedge hclk);
          end
        end
      join
      #24;
      release_hresetn();
      if (completed) begin
        okays_seen++;
      end else begin
        errors_seen++;
      end
      expect_read(12'h10C, completed ? 0 : 2, 10);
      expect_read(12'h010, 256, 0);
      expect_write(12'h10C, 0, 1'b0);
    end
    $display("  %0d abandoned, %0d completed before the reset acted", errors_seen, okays_seen);
    if (errors_seen < 4 || okays_seen < 4) begin
      fail("the sweep did not reach both outcomes");
    end
    if (ready_falls != count) begin
      fail("cr_ready fell on hresetn alone");
    end

    $display("access in the first cycle after hresetn rises");
    hresetn = 1'b0;
    #24;
    release_hresetn();
    expect_read(12'h014, 256, 10);
    hresetn = 1'b0;
    #24;
    release_hresetn();
    pulse_overflow(2);
    expect_read(12'h110, 2, 10);
    hresetn = 1'b0;
    #24;
    release_hresetn();
    expect_write(12'h010, 99, 1'b0);
    expect_read(12'h010, 99, 0);
    hresetn = 1'b0;
    #24;
    release_hresetn();
    expect_write(12'h110, 0, 1'b0);
    expect_read(12'h110, 0, 10);
    check_credits("after hresetn");

    $display("access in the first cycle after hresetn rises, HREADY from another slave");
    ahb_after_reset(12'h010, 1'b0, '0);
    if (er || rd != 256 || wt != 0) begin
      fail($sformatf("first read of HDR_LIMIT_P: %0d error %0d after %0d waits", rd, er, wt));
    end
    ahb_after_reset(12'h014, 1'b1, 77);
    if (er || rd != 0 || wt != 1) begin
      fail($sformatf("first write of HDR_LIMIT_NP: error %0d after %0d waits", er, wt));
    end
    expect_read(12'h014, 77, 0);
    ahb_after_reset(12'h024, 1'b1, 128);
    if (er) begin
      fail("first write of REGION_NP ended with ERROR");
    end
    expect_read(12'h024, 128, 0);
    expect_read(12'h028, 896, 0);
    pulse_overflow(3);
    ahb_after_reset(12'h110, 1'b0, '0);
    if (er || rd != 3 || wt < 2) begin
      fail($sformatf("first read of ERR_OVERFLOW: %0d error %0d after %0d waits", rd, er, wt));
    end
    ahb_after_reset(12'h110, 1'b1, 0);
    if (er) begin
      fail("first write of ERR_OVERFLOW ended with ERROR");
    end
    expect_read(12'h110, 0, 10);
    check_credits("after first accesses");

    $display("restart with a limit fetch");
    expect_write(12'h010, 100, 1'b0);
    expect_write(12'h014, 50, 1'b0);
    expect_write(12'h018, 20, 1'b0);
    expect_write(12'h020, 512, 1'b0);
    expect_write(12'h024, 256, 1'b0);
    count = region_loads;
    queues_empty = 1'b0;
    @(negedge core_clk);
    restart_req = 1'b1;
    @(negedge core_clk);
    restart_req = 1'b0;
    if (cr_ready || !restart_active) begin
      fail("cr_ready still high after restart_req");
    end
    repeat (100) @(negedge core_clk);
    lanes_ok = 1'b0;
    queues_empty = 1'b1;
    repeat (100) @(negedge core_clk);
    if (cr_ready || region_loads != count) begin
      fail("restart went on before the lanes were ready");
    end
    lanes_ok = 1'b1;
    restart_limits(100, 50, 20, 512, 256);
    wait_ready();
    if (region_base != {11'd768, 11'd512, 11'd0} || region_size != {12'd1280, 12'd256, 12'd512}) begin
      fail($sformatf("regions %h %h", region_base, region_size));
    end

    // Load one set and program another in each round, so that a load of a
    // set the registers no longer hold is seen at the cr_ready check. Odd
    // rounds restart once more, so that every fall of hresetn meets both
    // directions of the fetch toggle.
    $display("hresetn across the limit fetch");
    errors_seen = 0;
    okays_seen = 0;
    for (int step = 0; step < 80; step++) begin
      for (int pass = 0; pass < 2 + step % 2; pass++) begin
        int hdr_p;
        int hdr_np;
        int hdr_cpl;
        int quads_p;
        int quads_np;
        hdr_p = 40 + 2 * step + pass;
        hdr_np = 20 + 2 * step + pass;
        hdr_cpl = 230 - 2 * step - pass;
        quads_p = 400 + 8 * step + 8 * pass;
        quads_np = 40 + 8 * step + 16 * pass;
        expect_write(12'h010, hdr_p, 1'b0);
        expect_write(12'h014, hdr_np, 1'b0);
        expect_write(12'h018, hdr_cpl, 1'b0);
        expect_write(12'h020, quads_p, 1'b0);
        expect_write(12'h024, quads_np, 1'b0);
        restart_limits(hdr_p, hdr_np, hdr_cpl, quads_p, quads_np);
        if (pass + 1 < 2 + step % 2) begin
          @(negedge core_clk);
          restart_req = 1'b1;
          @(negedge core_clk);
          restart_req = 1'b0;
          wait_ready();
        end
      end

      // Sweep the hresetn fall from 7 ns before the restart to 13 ns after
      fork
        begin
          #6.0;
          @(negedge core_clk);
          restart_req = 1'b1;
          @(negedge core_clk);
          restart_req = 1'b0;
        end
        begin
          #(0.5 * (step / 2));
          hresetn = 1'b0;
        end
      join
      #100;

      // A restart that ends while hresetn is low must have had its answer
      // before the reset, and was checked against the programmed set
      if (cr_ready) begin
        okays_seen++;
      end else begin
        errors_seen++;
        restart_limits(256, 256, 256, 1024, 64);
      end
      release_hresetn();
      wait_ready();
      expect_read(12'h010, 256, 0);
    end
    $display("  %0d loaded the programmed set, %0d waited for hresetn", okays_seen, errors_seen);
    if (errors_seen < 8 || okays_seen < 8) begin
      fail("the sweep did not reach both outcomes");
    end

    $display("restart waits for hresetn");
    hresetn = 1'b0;
    #10;
    @(negedge core_clk);
    restart_req = 1'b1;
    @(negedge core_clk);
    restart_req = 1'b0;
    #200;
    if (cr_ready) begin
      fail("restart ended while hclk was in reset");
    end
    restart_limits(256, 256, 256, 1024, 64);
    release_hresetn();
    wait_ready();

    $display("credits freed by the queues and by drops");
    restart_limits(256, 256, 256, 1024, 64);
    for (int n = 0; n < 400; n++) begin
      logic [3:0] valid;
      @(negedge core_clk);
      free_hdr_valid = ($urandom % 3) == 0;
      free_hdr_class = 2'($urandom % 3);
      for (int c = 0; c < 3; c++) begin
        free_data_quads[3*c +: 3] = 3'($urandom % 5);
      end
      valid = 4'((1 << ($urandom % 5)) - 1);
      res_valid = ($urandom % 4) == 0 ? valid : 4'b0000;
      res_drop = 4'($urandom);
      for (int k = 0; k < 4; k++) begin
        res_class[2*k +: 2] = 2'($urandom % 3);
        res_quads[9*k +: 9] = 9'($urandom % 40);
      end
      if (n == 200) begin
        res_valid = 4'b1111;
        res_drop = 4'b1111;
        res_class = 8'h00;
        res_quads = {4{9'd256}};
      end
    end
    @(negedge core_clk);
    free_hdr_valid = 1'b0;
    free_data_quads = '0;
    res_valid = '0;
    res_drop = '0;
    repeat (1500) @(negedge core_clk);
    check_credits("after random frees");
    $display("  freed headers %0d %0d %0d, quads %0d %0d %0d", freed_hdr[0], freed_hdr[1], freed_hdr[2], freed_quads[0], freed_quads[1], freed_quads[2]);

    $display("frees around a restart");
    @(negedge core_clk);
    res_valid = 4'b1111;
    res_drop = 4'b1111;
    res_class = 8'b00_01_10_00;
    res_quads = {4{9'd256}};
    @(negedge core_clk);
    res_valid = '0;
    res_drop = '0;
    restart_req = 1'b1;
    free_hdr_valid = 1'b1;
    free_hdr_class = 2'd1;
    free_data_quads = {3'd4, 3'd4, 3'd4};
    @(negedge core_clk);
    restart_req = 1'b0;
    wait_ready();
    repeat (30) @(negedge core_clk);
    free_hdr_valid = 1'b0;
    free_data_quads = '0;
    repeat (600) @(negedge core_clk);
    check_credits("after frees around a restart");

    $display("%0d cr_ready rises checked against the load, %0d region loads", rises_checked, region_loads);
    if (rises_checked < 3) begin
      fail("too few restarts checked");
    end
    $display("%0d core reset releases checked on the reset copies", copy_releases);
    if (copy_releases < 3) begin
      fail("too few reset copy releases checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
