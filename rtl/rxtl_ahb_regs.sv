// AHB-Lite register slave

module rxtl_ahb_regs (
  input  logic        hclk,
  input  logic        h_rst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core state, core_clk domain
  input  logic        cr_ready,
  input  logic        core_in_reset,
  input  logic [3:0]  lane_in_reset,

  // limit fetch
  input  logic        lim_req,
  output logic        lim_ack,
  output logic [26:0] lim_hdr,
  output logic [23:0] lim_region,

  // core register handshake
  output logic        reg_req,
  output logic [5:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  output logic        reg_commit,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  localparam logic [31:0] ID_VALUE = 32'h5258_0001;

  typedef enum logic [2:0] {
    IDLE,
    WCHECK,
    CSEND,
    CWAIT,
    ERR1,
    ERR2
  } state_t;

  state_t state;
  state_t state_next;

  logic       cr_ready_h;
  logic       core_in_reset_h;
  logic [3:0] lane_in_reset_h;
  logic       lim_req_h;
  logic       reg_ack_h;
  logic       ack_seen;
  logic       ack_edge;

  logic [2:0][8:0] hdr_limit;
  logic [8:0]      region_p;
  logic [8:0]      region_np;
  logic [8:0]      region_cpl;

  logic        start;
  logic [5:0]  index;
  logic        size_ok;
  logic        hclk_page;
  logic        core_page;
  logic        index_known;
  logic        index_writable;
  logic [31:0] read_value;
  logic        read_done;

  logic [5:0]  index_q;
  logic        write_q;
  logic        hdr_ok;
  logic [9:0]  region_sum;
  logic        region_ok;
  logic        write_ok;
  logic        commit_due;
  logic [31:0] hrdata_next;

  // Synchronize core state into hclk
  rxtl_sync u_sync_cr_ready (
    .clk (hclk),
    .rst (1'b0),
    .d   (cr_ready),
    .q   (cr_ready_h)
  );

  rxtl_sync u_sync_core_reset (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_in_reset_h)
  );

  for (genvar n = 0; n < 4; n++) begin : g_lane
    rxtl_sync u_sync_lane_reset (
      .clk (hclk),
      .rst (1'b0),
      .d   (lane_in_reset[n]),
      .q   (lane_in_reset_h[n])
    );
  end

  rxtl_sync u_sync_lim_req (
    .clk (hclk),
    .rst (1'b0),
    .d   (lim_req),
    .q   (lim_req_h)
  );

  rxtl_sync u_sync_reg_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (reg_ack),
    .q   (reg_ack_h)
  );

  // Decode the address phase
  assign start = ahb_hsel && ahb_hready && ahb_htrans[1] && (state == IDLE || state == ERR2);
  assign index = ahb_haddr[7:2];
  assign size_ok = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign hclk_page = ahb_haddr[11:8] == 4'h0;
  assign core_page = ahb_haddr[11:8] == 4'h1;

  assign region_cpl = 9'd256 - region_p - region_np;

  always_comb begin
    index_known = 1'b1;
    index_writable = 1'b0;
    read_value = '0;
    case (index)
      6'd0: read_value = ID_VALUE;
      6'd1: read_value = {26'd0, lane_in_reset_h, core_in_reset_h, cr_ready_h};
      6'd4: begin
        read_value = {23'd0, hdr_limit[0]};
        index_writable = 1'b1;
      end
      6'd5: begin
        read_value = {23'd0, hdr_limit[1]};
        index_writable = 1'b1;
      end
      6'd6: begin
        read_value = {23'd0, hdr_limit[2]};
        index_writable = 1'b1;
      end
      6'd8: begin
        read_value = {20'd0, region_p, 3'd0};
        index_writable = 1'b1;
      end
      6'd9: begin
        read_value = {20'd0, region_np, 3'd0};
        index_writable = 1'b1;
      end
      6'd10: read_value = {20'd0, region_cpl, 3'd0};
      default: index_known = 1'b0;
    endcase
  end

  assign read_done = start && size_ok && hclk_page && index_known && !ahb_hwrite;

  // Check write data in the wait state
  assign hdr_ok = ahb_hwdata[31:9] == '0 && ahb_hwdata[8:0] != '0 && !(ahb_hwdata[8] && ahb_hwdata[7:0] != '0);

  always_comb begin
    if (index_q[0]) begin
      region_sum = {1'b0, ahb_hwdata[11:3]} + {1'b0, region_p};
    end else begin
      region_sum = {1'b0, ahb_hwdata[11:3]} + {1'b0, region_np};
    end
  end

  // Refuse any region below 40 quads (5 units of eight). The data counters
  // step by four quads, so an idle class can hold back three, and a
  // 128-dword TLP needs 32 above them. Regions come in steps of eight quads
  // because a boundary at an odd multiple of four quads costs line rate.
  assign region_ok = ahb_hwdata[31:12] == '0 && ahb_hwdata[11:3] >= 9'd5 && region_sum <= 10'd251;
  assign write_ok = index_q[3] ? region_ok : hdr_ok;

  // Transfer state
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERR2: begin
        state_next = IDLE;
        if (start) begin
          if (!size_ok) begin
            state_next = ERR1;
          end else if (hclk_page && index_known && !ahb_hwrite) begin
            state_next = IDLE;
          end else if (hclk_page && index_writable) begin
            state_next = WCHECK;
          end else if (core_page && !core_in_reset_h) begin
            state_next = CSEND;
          end else begin
            state_next = ERR1;
          end
        end
      end
      WCHECK: state_next = write_ok ? IDLE : ERR1;
      CSEND: state_next = core_in_reset_h ? ERR1 : CWAIT;
      CWAIT: begin
        if (core_in_reset_h) begin
          state_next = ERR1;
        end else if (ack_edge) begin
          state_next = reg_err ? ERR1 : IDLE;
        end
      end
      ERR1: state_next = ERR2;
      default: state_next = IDLE;
    endcase
  end

  assign ack_edge = reg_ack_h != ack_seen;

  always_comb begin
    hrdata_next = '0;
    if (read_done) begin
      hrdata_next = read_value;
    end else if (state == CWAIT && !core_in_reset_h && ack_edge && !reg_err && !write_q) begin
      hrdata_next = reg_rdata;
    end
  end

  // Take an address phase that ends at the last edge of the reset, where
  // the bus HREADY can come from another slave. Masters drive IDLE while
  // hresetn is low, so no other address phase ends while h_rst is high.
  // HREADYOUT stays low in reset.
  always_ff @(posedge hclk) begin
    if (h_rst && !start) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      commit_due <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == IDLE || state_next == ERR2;
      ahb_hresp <= state_next == ERR1 || state_next == ERR2;
      ahb_hrdata <= hrdata_next;
      commit_due <= state == CWAIT && !core_in_reset_h && ack_edge && !reg_err && write_q;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      index_q <= index;
      write_q <= ahb_hwrite;
    end
  end

  // Limit registers
  always_ff @(posedge hclk) begin
    if (h_rst) begin
      hdr_limit <= {3{9'd256}};
      region_p <= 9'd128;
      region_np <= 9'd8;
    end else if (state == WCHECK && write_ok) begin
      case (index_q)
        6'd4: hdr_limit[0] <= ahb_hwdata[8:0];
        6'd5: hdr_limit[1] <= ahb_hwdata[8:0];
        6'd6: hdr_limit[2] <= ahb_hwdata[8:0];
        6'd8: region_p <= ahb_hwdata[11:3];
        default: region_np <= ahb_hwdata[11:3];
      endcase
    end
  end

  // Answer a limit fetch with a held copy, only out of reset. The toggle and
  // the copy keep their values through an hclk reset, so a fetch waits for
  // hresetn and is then answered with the defaults. The toggle is cleared
  // only while the core is in reset too (its own toggle is then 0 and it is
  // not loading), which gives it a known value after power-up.
  logic [8:0] lim_p;
  logic [8:0] lim_np;

  always_ff @(posedge hclk) begin
    if (h_rst && core_in_reset_h) begin
      lim_ack <= 1'b0;
    end else if (!h_rst && lim_req_h != lim_ack) begin
      lim_ack <= lim_req_h;
      lim_hdr <= hdr_limit;
      lim_p <= region_p;
      lim_np <= region_np;
    end
  end

  assign lim_region = {lim_np, 3'd0, lim_p, 3'd0};

  // Launch core accesses and commit writes. The toggles and held fields
  // keep their values through a reset, and ack_seen follows the core at
  // all times, so an acknowledge that arrives after a reset is dropped.
  always_ff @(posedge hclk) begin
    if (!h_rst && state == CSEND && !core_in_reset_h) begin
      reg_req <= !reg_req;
      reg_addr <= index_q;
      reg_write <= write_q;
      reg_wdata <= ahb_hwdata;
    end
    if (!h_rst && commit_due) begin
      reg_commit <= !reg_commit;
    end
    ack_seen <= reg_ack_h;
  end

endmodule
