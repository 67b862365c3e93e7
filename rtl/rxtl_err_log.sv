// Error counters and header log

module rxtl_err_log (
  input  logic         core_clk,
  input  logic         core_rst,

  // drops and overflows
  input  logic [3:0]   res_valid,
  input  logic [511:0] res_hdr,
  input  logic [15:0]  res_err,
  input  logic         overflow,

  // core register handshake
  input  logic         reg_req,
  input  logic [5:0]   reg_addr,
  input  logic         reg_write,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_commit,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err
);

  logic req_sync;
  logic req_seen;
  logic commit_sync;
  logic commit_seen;
  logic access;
  logic commit;

  logic [4:0][2:0]  inc;
  logic [4:0][15:0] count;
  logic [4:0][16:0] count_sum;
  logic [5:0]       clear_pending;
  logic [5:0]       clear;

  logic [3:0]       counted;
  logic [127:0]     first_hdr;
  logic [3:0]       first_err;
  logic             log_valid;
  logic [3:0]       log_class;
  logic [127:0]     log_hdr;

  logic [31:0]      read_value;
  logic             read_known;
  logic [5:0]       write_clear;
  logic             write_known;

  // Synchronize the hclk toggles
  rxtl_sync u_sync_req (
    .clk (core_clk),
    .rst (1'b0),
    .d   (reg_req),
    .q   (req_sync)
  );

  rxtl_sync u_sync_commit (
    .clk (core_clk),
    .rst (1'b0),
    .d   (reg_commit),
    .q   (commit_sync)
  );

  // The edge detectors follow the toggles in reset too, so a request that
  // arrives during a core reset is dropped and never served after it.
  always_ff @(posedge core_clk) begin
    req_seen <= req_sync;
    commit_seen <= commit_sync;
  end

  assign access = req_sync != req_seen && !core_rst;
  assign commit = commit_sync != commit_seen && !core_rst;

  // Register the increments of each cycle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inc <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        inc[c] <= 3'(res_valid[0] && res_err[c]) + 3'(res_valid[1] && res_err[4 + c]) + 3'(res_valid[2] && res_err[8 + c]) + 3'(res_valid[3] && res_err[12 + c]);
      end
      inc[4] <= {2'd0, overflow};
    end
  end

  // Count with saturation, keeping an increment that meets a clear
  assign clear = commit ? clear_pending : '0;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      count_sum[c] = {1'b0, count[c]} + {14'd0, inc[c]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 5; c++) begin
      if (core_rst) begin
        count[c] <= '0;
      end else if (clear[c]) begin
        count[c] <= {13'd0, inc[c]};
      end else if (count_sum[c][16]) begin
        count[c] <= 16'hFFFF;
      end else begin
        count[c] <= count_sum[c][15:0];
      end
    end
  end

  // Pick the oldest counted drop of the cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      counted[k] = res_valid[k] && res_err[4*k +: 4] != '0;
    end
    first_hdr = res_hdr[127:0];
    first_err = res_err[3:0];
    for (int k = 3; k >= 0; k--) begin
      if (counted[k]) begin
        first_hdr = res_hdr[128*k +: 128];
        first_err = res_err[4*k +: 4];
      end
    end
  end

  // Hold the first drop until the log is cleared
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      log_valid <= 1'b0;
      log_class <= '0;
      log_hdr <= '0;
    end else if ((!log_valid || clear[5]) && counted != '0) begin
      log_valid <= 1'b1;
      log_class <= first_err;
      log_hdr <= first_hdr;
    end else if (clear[5]) begin
      log_valid <= 1'b0;
      log_class <= '0;
      log_hdr <= '0;
    end
  end

  // Decode the register access
  always_comb begin
    read_known = 1'b1;
    read_value = '0;
    write_known = 1'b1;
    write_clear = '0;
    case (reg_addr)
      6'd0: begin
        read_value = {16'd0, count[0]};
        write_clear[0] = 1'b1;
      end
      6'd1: begin
        read_value = {16'd0, count[1]};
        write_clear[1] = 1'b1;
      end
      6'd2: begin
        read_value = {16'd0, count[2]};
        write_clear[2] = 1'b1;
      end
      6'd3: begin
        read_value = {16'd0, count[3]};
        write_clear[3] = 1'b1;
      end
      6'd4: begin
        read_value = {16'd0, count[4]};
        write_clear[4] = 1'b1;
      end
      6'd8: begin
        read_value = {24'd0, log_class, 3'd0, log_valid};
        write_clear[5] = reg_wdata[0];
      end
      6'd9: begin
        read_value = log_hdr[127:96];
        write_known = 1'b0;
      end
      6'd10: begin
        read_value = log_hdr[95:64];
        write_known = 1'b0;
      end
      6'd11: begin
        read_value = log_hdr[63:32];
        write_known = 1'b0;
      end
      6'd12: begin
        read_value = log_hdr[31:0];
        write_known = 1'b0;
      end
      default: begin
        read_known = 1'b0;
        write_known = 1'b0;
      end
    endcase
  end

  // Answer now, apply a write when hclk commits it. The acknowledge
  // toggle keeps its value through a reset.
  always_ff @(posedge core_clk) begin
    if (access) begin
      reg_ack <= !reg_ack;
      reg_rdata <= reg_write ? 32'd0 : read_value;
      reg_err <= reg_write ? !write_known : !read_known;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_pending <= '0;
    end else if (access) begin
      clear_pending <= reg_write && write_known ? write_clear : 6'd0;
    end else if (commit) begin
      clear_pending <= '0;
    end
  end

endmodule
