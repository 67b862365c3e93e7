// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  EXTRA_BITS  = 16;

  // functional inputs, held still
  logic         rx_fclk0 = 0, rx_fclk1 = 0, rx_fclk2 = 0, rx_fclk3 = 0;
  logic         rx_rst0_n = 0, rx_rst1_n = 0, rx_rst2_n = 0, rx_rst3_n = 0;
  logic [127:0] rx_lane0_data = 0, rx_lane1_data = 0, rx_lane2_data = 0, rx_lane3_data = 0;
  logic [15:0]  rx_lane0_mark = 0, rx_lane1_mark = 0, rx_lane2_mark = 0, rx_lane3_mark = 0;
  logic         rx_lane0_valid = 0, rx_lane1_valid = 0, rx_lane2_valid = 0, rx_lane3_valid = 0;
  logic         fab_ready_p = 0, fab_ready_np = 0, fab_ready_cpl = 0;
  logic         hclk = 0, hresetn = 0;
  logic         ahb_hsel = 0, ahb_hwrite = 0, ahb_hready = 1;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         core_clk = 0, core_rst_n = 0;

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

  // test ports
  logic         scan_clk = 0;
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  rxtl dut (.*);

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // chain table
  int length[CHAINS];
  bit parity[CHAINS];
  int longest = 0;

  function automatic void read_chains();
    string path;
    int handle;
    int index;
    int bits;
    int invert;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains= file");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "scan_shift: cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(handle, "%d %d %d\n", index, bits, invert) != 3) $fatal(1, "scan_shift: %s is short", path);
      if (index != line || bits < 1) $fatal(1, "scan_shift: bad line %0d in %s", line, path);
      length[index] = bits;
      parity[index] = invert[0];
      if (bits > longest) longest = bits;
    end
    $fclose(handle);
  endfunction

  // Mix chain and cycle into one bit, so that every chain gets its own stream
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] x;
    x = 32'(chain + 1) * 32'h9e3779b9 ^ 32'(cycle) * 32'h85ebca6b;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  int compared[CHAINS];
  int mismatches[CHAINS];
  int unknown = 0;

  initial begin
    int total;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    read_chains();
    total = longest + EXTRA_BITS;
    $display("scan_shift: longest chain %0d flops, shifting %0d bits into each chain", longest, total);

    // reset while the scan clock runs, then hold every reset off
    repeat (4) @(negedge scan_clk);
    {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n} = 4'hf;
    core_rst_n = 1;
    hresetn = 1;
    repeat (2) @(negedge scan_clk);

    // shift, checking what each edge moved out
    for (int cycle = 0; cycle <= total; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ parity[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) unknown++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift: chain %0d, cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      if (cycle < total) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d at %0t", cycle, total, $time);
        $fflush();
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d, length %0d, parity %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], parity[chain], compared[chain], mismatches[chain]);
    $display("scan_shift: done, %0d compared bits unknown", unknown);
    $finish;
  end

endmodule
