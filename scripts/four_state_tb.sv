// Four-state reset bench

`timescale 1ns/1fs

module four_state_tb;

  localparam real CORE_PERIOD = 0.94117;
  localparam real LANE_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;

  // Minimum reset lengths from the interface specification
  localparam real CORE_RESET = 20.0;
  localparam real LANE_RESET = 10.0;
  localparam real HCLK_RESET = 20.0;

  // inputs
  logic         rx_fclk0 = 0, rx_fclk1 = 0, rx_fclk2 = 0, rx_fclk3 = 0;
  logic         rx_rst0_n = 0, rx_rst1_n = 0, rx_rst2_n = 0, rx_rst3_n = 0;
  logic [127:0] rx_lane0_data = 0, rx_lane1_data = 0, rx_lane2_data = 0, rx_lane3_data = 0;
  logic [15:0]  rx_lane0_mark = 0, rx_lane1_mark = 0, rx_lane2_mark = 0, rx_lane3_mark = 0;
  logic         rx_lane0_valid = 0, rx_lane1_valid = 0, rx_lane2_valid = 0, rx_lane3_valid = 0;
  logic         fab_ready_p = 1, fab_ready_np = 1, fab_ready_cpl = 1;
  logic         hclk = 0, hresetn = 0;
  logic         ahb_hsel = 0, ahb_hwrite = 0, ahb_hready = 1;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 0;
  logic         core_clk = 0, core_rst_n = 0;
  logic         scan_clk = 0, test_mode = 0, scan_en = 0;
  logic [15:0]  scan_in = 0;

  // outputs
  logic [8:0]   cr_ph, cr_nph, cr_cplh;
  logic [9:0]   cr_pd, cr_npd, cr_cpld;
  logic         cr_ready;
  logic         fab_hdr_valid;
  logic [127:0] fab_hdr;
  logic [1:0]   fab_hdr_type;
  logic [511:0] fab_data;
  logic [3:0]   fab_data_qvalid, fab_data_qstart, fab_data_qend;
  logic [7:0]   fab_data_dwend;
  logic         ahb_hreadyout, ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  rxtl dut (.*);

  // clocks, running from time 0
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(LANE_PERIOD / 2.0) rx_fclk0 = ~rx_fclk0;
  always #(LANE_PERIOD / 2.0) rx_fclk1 = ~rx_fclk1;
  always #(LANE_PERIOD / 2.0) rx_fclk2 = ~rx_fclk2;
  always #(LANE_PERIOD / 2.0) rx_fclk3 = ~rx_fclk3;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // resets, each held for exactly its minimum length
  initial begin
    #(LANE_RESET) {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n} = 4'hf;
  end
  initial begin
    #(CORE_RESET) core_rst_n = 1;
  end
  initial begin
    #(HCLK_RESET) hresetn = 1;
  end

  // checked outputs
  localparam int CONTROLS = 11;

  function automatic string name_of(int index);
    case (index)
      0: return "fab_hdr_valid";
      1: return "fab_data_qvalid";
      2: return "cr_ready";
      3: return "ahb_hreadyout";
      4: return "ahb_hresp";
      5: return "cr_ph";
      6: return "cr_nph";
      7: return "cr_cplh";
      8: return "cr_pd";
      9: return "cr_npd";
      default: return "cr_cpld";
    endcase
  endfunction

  logic [9:0] value[CONTROLS];
  int         unknown[CONTROLS];
  real        ready_at = -1.0;
  int         samples;
  event       snap;

  always_comb begin
    value[0] = 10'(fab_hdr_valid);
    value[1] = 10'(fab_data_qvalid);
    value[2] = 10'(cr_ready);
    value[3] = 10'(ahb_hreadyout);
    value[4] = 10'(ahb_hresp);
    value[5] = 10'(cr_ph);
    value[6] = 10'(cr_nph);
    value[7] = 10'(cr_cplh);
    value[8] = 10'(cr_pd);
    value[9] = 10'(cr_npd);
    value[10] = 10'(cr_cpld);
  end

  // Sample on the falling core edge. The credit counters count only while
  // cr_ready is high, which is when the link layer may read them.
  task automatic sample();
    samples++;
    if (cr_ready === 1'b1 && ready_at < 0) begin
      ready_at = $realtime;
      $display("four_state: cr_ready high at %0.3f ns", $realtime);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (index >= 5 && cr_ready !== 1'b1) continue;
      if ($isunknown(value[index])) begin
        if (unknown[index] == 0) begin
          $display("four_state: %s unknown at %0.3f ns: %b", name_of(index), $realtime, value[index]);
          -> snap;
        end
        unknown[index]++;
      end
    end
  endtask

  // Dump every net of the netlist when a checked output first turns
  // unknown, and once more at the end, for tracing the unknowns back.

  initial begin
    string path;
    if ($value$plusargs("snapshot=%s", path)) begin
      $dumpfile(path);
      @(snap);
      $dumpvars(1, dut);
      #(0.001) $dumpoff;
      forever begin
        @(snap);
        $dumpon;
        #(0.001) $dumpoff;
      end
    end
  end

  task automatic report_bus(string name, logic [511:0] bits, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) count += $isunknown(bits[bit_index]);
    $display("four_state: unchecked %s, %0d of %0d bits unknown at the end", name, count, width);
  endtask

  initial begin
    int cycles;
    real release_at;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    release_at = CORE_RESET > HCLK_RESET ? CORE_RESET : HCLK_RESET;
    $display("four_state: resets low for %0.1f ns (core), %0.1f ns (lanes), %0.1f ns (hclk)",
             CORE_RESET, LANE_RESET, HCLK_RESET);

    // start checking at the first falling core edge after the last release
    #(release_at);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      sample();
      if (cycle % 100 == 0) begin
        $display("four_state: core cycle %0d of %0d at %0.3f ns", cycle, cycles, $realtime);
        $fflush();
      end
    end

    // summary
    for (int index = 0; index < CONTROLS; index++)
      $display("four_state: checked %s, %0d unknown samples", name_of(index), unknown[index]);
    report_bus("fab_hdr", 512'(fab_hdr), 128);
    report_bus("fab_hdr_type", 512'(fab_hdr_type), 2);
    report_bus("fab_data", fab_data, 512);
    report_bus("fab_data_qstart", 512'(fab_data_qstart), 4);
    report_bus("fab_data_qend", 512'(fab_data_qend), 4);
    report_bus("fab_data_dwend", 512'(fab_data_dwend), 8);
    report_bus("ahb_hrdata", 512'(ahb_hrdata), 32);
    report_bus("scan_out", 512'(scan_out), 16);
    if (ready_at < 0) $display("four_state: done, %0d samples, cr_ready never high", samples);
    else $display("four_state: done, %0d samples, cr_ready high from %0.3f ns", samples, ready_at);
    -> snap;
    #(0.002) $finish;
  end

endmodule
