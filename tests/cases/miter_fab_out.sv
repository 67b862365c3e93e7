// East output miter

module miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         region_load,
  input  logic [32:0]  region_base,
  input  logic [35:0]  region_size,
  input  logic         issue_valid,
  input  logic [1:0]   issue_class,
  input  logic [127:0] issue_hdr,
  input  logic [8:0]   issue_quads,
  input  logic [7:0]   write_plan,
  input  logic [47:0]  slot_unwritten,
  input  logic [511:0] slice_data
);

  logic         issue_room [2];
  logic [3:0]   read_request [2];
  logic [3:0]   read_bank [2];
  logic [31:0]  read_row [2];
  logic         fab_hdr_valid [2];
  logic [127:0] fab_hdr [2];
  logic [1:0]   fab_hdr_type [2];
  logic [511:0] fab_data [2];
  logic [3:0]   fab_data_qvalid [2];
  logic [3:0]   fab_data_qstart [2];
  logic [3:0]   fab_data_qend [2];
  logic [7:0]   fab_data_dwend [2];
  logic [8:0]   free_data_quads [2];

  rxtl_fab_out gold (
    .clk, .rst, .region_load, .region_base, .region_size, .issue_valid, .issue_class, .issue_hdr, .issue_quads,
    .write_plan, .slot_unwritten, .slice_data,
    .issue_room(issue_room[0]), .read_request(read_request[0]), .read_bank(read_bank[0]), .read_row(read_row[0]),
    .fab_hdr_valid(fab_hdr_valid[0]), .fab_hdr(fab_hdr[0]), .fab_hdr_type(fab_hdr_type[0]), .fab_data(fab_data[0]),
    .fab_data_qvalid(fab_data_qvalid[0]), .fab_data_qstart(fab_data_qstart[0]), .fab_data_qend(fab_data_qend[0]),
    .fab_data_dwend(fab_data_dwend[0]), .free_data_quads(free_data_quads[0])
  );

  rxtl_fab_out_mutant gate (
    .clk, .rst, .region_load, .region_base, .region_size, .issue_valid, .issue_class, .issue_hdr, .issue_quads,
    .write_plan, .slot_unwritten, .slice_data,
    .issue_room(issue_room[1]), .read_request(read_request[1]), .read_bank(read_bank[1]), .read_row(read_row[1]),
    .fab_hdr_valid(fab_hdr_valid[1]), .fab_hdr(fab_hdr[1]), .fab_hdr_type(fab_hdr_type[1]), .fab_data(fab_data[1]),
    .fab_data_qvalid(fab_data_qvalid[1]), .fab_data_qstart(fab_data_qstart[1]), .fab_data_qend(fab_data_qend[1]),
    .fab_data_dwend(fab_data_dwend[1]), .free_data_quads(free_data_quads[1])
  );

  logic state_all;
  logic state_same;
  `include "state.svh"

  logic started = 1'b0;
  logic room_before = 1'b0;
  logic reset_before = 1'b1;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    room_before <= issue_room[0];
    reset_before <= rst;
  end

  // entries in the data order FIFO, slot places from its head, and last
  // quads in the window
  logic [4:0]       entries;
  logic [15:0][3:0] place;
  logic [4:0]       last_quads;

  always_comb begin
    entries = gold.order_write_q - gold.order_assign_q;
    for (int i = 0; i < 16; i++) begin
      place[i] = 4'(i) - gold.order_assign_q[3:0];
    end
    last_quads = '0;
    for (int p = 0; p < 24; p++) begin
      last_quads = last_quads + 5'(gold.pos_last_q[p] && (gold.state_q[p] != 2'd0));
    end
  end

  // window rank of each group, and the reads in flight by position
  logic [5:0][2:0] rank;
  logic [23:0]     flight1_at;
  logic [23:0]     flight2_at;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      rank[g] = (3'(g) >= gold.head_q) ? 3'(g) - gold.head_q : 3'(g) + 3'd6 - gold.head_q;
    end
    for (int p = 0; p < 24; p++) begin
      flight1_at[p] = 1'b0;
      flight2_at[p] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        flight1_at[p] = flight1_at[p] | (gold.flight1_q[s] && gold.flight1_pos_q[s] == 5'(p));
        flight2_at[p] = flight2_at[p] | (gold.flight2_q[s] && gold.flight2_pos_q[s] == 5'(p));
      end
    end
  end

  // The first task proves the invariants and the miter assumes them
`ifdef INVARIANTS
`define INVARIANT assert
`else
`define INVARIANT assume
`endif

  always_comb begin
    // Start from one power-up state with the reset applied
    if (!started) begin
      assume (rst);
`ifndef INVARIANTS
      assume (state_all);
`endif
    end

    // The arbiter grants a header only out of reset and with issue_room high,
    // and issue_valid is that grant registered (rxtl_order_arb). Its class
    // is the one-hot grant encoded, so never 3.
    if (issue_valid) begin
      assume (room_before && !reset_before);
      assume (issue_class != 2'd3);
    end

    // Invariants of the original. They hold in every cycle after the first,
    // whatever the reset input. The miter also assumes them in the first
    // cycle, so that the power-up state holds no read out of range. Such a
    // read is X in the RTL, and the tool leaves it free and different in the
    // two copies.
`ifdef INVARIANTS
    if (started) begin
`else
    begin
`endif
      // A TLP ahead of the payload stream is either in the order FIFO or
      // has its last quad in the window, and at most 16 are ahead
      `INVARIANT (6'(gold.ahead_q) == 6'(entries) + 6'(last_quads));
      `INVARIANT (gold.ahead_q <= 5'd16);
      `INVARIANT (!gold.room_q || gold.ahead_q < 5'd16);
      `INVARIANT (!gold.spare_q || gold.ahead_q < 5'd15);
      `INVARIANT (!room_before || reset_before || gold.ahead_q < 5'd16);

      // The second read index is one after the first. Every queued TLP has
      // quads left and a class below 3.
      `INVARIANT (gold.order_next_q == gold.order_assign_q + 5'd1);
      if (entries != 5'd0) begin
        `INVARIANT (gold.remain_q != 9'd0);
      end
      for (int i = 0; i < 16; i++) begin
        if (5'(place[i]) < entries) begin
          `INVARIANT (gold.order_quads_q[i] != 9'd0);
          `INVARIANT (gold.order_class_q[i] != 2'd3);
        end
      end

      // Groups from the head: closed ones, then the open one, whose lanes
      // from lane_q up are free, then free ones
      `INVARIANT (gold.head_q < 3'd6);
      `INVARIANT (gold.closed_q <= 4'd6);
      `INVARIANT (gold.closed_q != 4'd6 || gold.lane_q == 2'd0);
      for (int p = 0; p < 24; p++) begin
        if (4'(rank[p / 4]) > gold.closed_q ||
            (4'(rank[p / 4]) == gold.closed_q && 2'(p % 4) >= gold.lane_q)) begin
          `INVARIANT (gold.state_q[p] == 2'd0);
        end
        if (gold.state_q[p] != 2'd0) begin
          `INVARIANT (gold.pos_class_q[p] != 2'd3);
        end
      end

      // A read in flight or landing is for a position waiting for it, and
      // each position has at most one
      for (int p = 0; p < 24; p++) begin
        if (flight1_at[p] || flight2_at[p] || gold.arrive[p]) begin
          `INVARIANT (gold.state_q[p] == 2'd2);
        end
        `INVARIANT (!(flight1_at[p] && flight2_at[p]));
        `INVARIANT (!(flight1_at[p] && gold.arrive[p]));
        `INVARIANT (!(flight2_at[p] && gold.arrive[p]));
      end
    end

`ifdef SEARCH
    // Narrow the inputs for the bounded search (task search): no slot is
    // written in the store and no region is loaded. A trace found under
    // these assumptions is also a trace of the miter.
    assume (slot_unwritten == '1);
    assume (!region_load);
`endif

`ifndef INVARIANTS
    // Outputs
    assert (issue_room[0] == issue_room[1]);
    assert (read_request[0] == read_request[1]);
    assert (read_bank[0] == read_bank[1]);
    assert (read_row[0] == read_row[1]);
    assert (fab_hdr_valid[0] == fab_hdr_valid[1]);
    assert (fab_hdr[0] == fab_hdr[1]);
    assert (fab_hdr_type[0] == fab_hdr_type[1]);
    assert (fab_data[0] == fab_data[1]);
    assert (fab_data_qvalid[0] == fab_data_qvalid[1]);
    assert (fab_data_qstart[0] == fab_data_qstart[1]);
    assert (fab_data_qend[0] == fab_data_qend[1]);
    assert (fab_data_dwend[0] == fab_data_dwend[1]);
    assert (free_data_quads[0] == free_data_quads[1]);

`ifndef SEARCH
    // Registers, the order FIFO only behind its head. The head count is
    // read before the entry reaches the head (as quads_b or quads_c) and
    // never after, and with 16 entries the mutant writes over it.
    assert (state_same);
    if (started && !rst) begin
      for (int i = 0; i < 16; i++) begin
        if (place[i] != 4'd0 && 5'(place[i]) < entries) begin
          assert (gold.order_quads_q[i] == gate.order_quads_q[i]);
        end
      end
    end
`endif
`endif
  end

endmodule
