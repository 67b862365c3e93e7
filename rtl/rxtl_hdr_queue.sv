// Header queue of one class

module rxtl_hdr_queue (
  input  logic         clk,
  input  logic         rst,

  // arrivals, slot k in push_hdr[128k+127:128k]
  input  logic [3:0]   push,
  input  logic [511:0] push_hdr,

  // head
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_hdr,
  output logic [8:0]   head_ptr,
  output logic [8:0]   tail_ptr
);

  localparam int STAGE = 8;
  localparam int SLOT = $clog2(STAGE);

  // Entry e lives in bank e[1], word e[7:2], half e[0]. Pointers carry a
  // wrap bit above the 8-bit index. Every entry in [write, tail) is in
  // staging, every entry in [fetch, write) is in the macros, and every
  // entry in [head, fetch) is in the head buffer or on its way there.
  logic [8:0]   tail;
  logic [8:0]   head;
  logic [8:0]   fetch;
  logic [8:0]   write;
  logic [SLOT:0] stage_count;
  logic [127:0] stage [STAGE];
  logic [127:0] hold [4];
  logic [2:0]   hold_count;
  logic         land;
  logic         land_bank;
  logic         land_odd;
  logic [255:0] bank_rdata [2];

  // count arrivals
  logic [1:0] offset [4];
  logic [2:0] arrivals;

  always_comb begin
    offset[0] = 2'd0;
    offset[1] = 2'(push[0]);
    offset[2] = 2'(push[0]) + 2'(push[1]);
    offset[3] = 2'(push[0]) + 2'(push[1]) + 2'(push[2]);
    arrivals = 3'(push[0]) + 3'(push[1]) + 3'(push[2]) + 3'(push[3]);
  end

  // choose the fetch
  // A staging fetch lands on the next edge and a macro read on the one
  // after, so a staging fetch waits while a read is landing to keep order.
  logic [1:0] land_count;
  logic       room;
  logic       from_macro;
  logic       one_left;
  logic [1:0] take;
  logic       fetch_want;
  logic       stage_fetch;
  logic       macro_want;

  always_comb begin
    land_count = land ? (land_odd ? 2'd1 : 2'd2) : 2'd0;
    room = (hold_count + 3'(land_count)) <= 3'd2;
    from_macro = fetch != write;
    one_left = (fetch + 9'd1) == tail;
    take = (fetch[0] || (!from_macro && one_left)) ? 2'd1 : 2'd2;
    fetch_want = (fetch != tail) && room;
    stage_fetch = fetch_want && !from_macro && !land;
    macro_want = fetch_want && from_macro;
  end

  // choose the writes
  // Unit A starts at base and holds one entry when base is odd (its partner
  // left from staging), else two. Unit B is the pair after it, in the other
  // bank. A write is forced when staging could not take four more arrivals
  // on the next cycle and still free enough on the cycle after. Above half
  // full, a read waits until the head buffer runs dry. The banks then go to
  // the writes, and the head buffer still refills within two idle cycles
  // unless a write is forced.
  logic [8:0] base;
  logic [8:0] base_b;
  logic [SLOT:0] occupied;
  logic [1:0] size_a;
  logic       ready_a;
  logic       ready_b;
  logic       force_a;
  logic       force_b;
  logic       read_go;
  logic       pressure;
  logic       hungry;
  logic       lazy;
  logic       write_a;
  logic       write_b;
  logic [SLOT:0] written;

  always_comb begin
    base = stage_fetch ? fetch + 9'(take) : write;
    occupied = stage_count - (stage_fetch ? (SLOT+1)'(take) : (SLOT+1)'(0));
    size_a = base[0] ? 2'd1 : 2'd2;
    base_b = base + 9'(size_a);
    ready_a = occupied >= (SLOT+1)'(size_a);
    ready_b = occupied >= (SLOT+1)'(size_a) + (SLOT+1)'(2);
    force_a = ((SLOT+2)'(occupied) + (SLOT+2)'(arrivals) + (SLOT+2)'(base[0])) > (SLOT+2)'(STAGE);
    force_b = ((SLOT+2)'(occupied) + (SLOT+2)'(arrivals)) > ((SLOT+2)'(STAGE) + (SLOT+2)'(size_a));
    pressure = occupied > (SLOT+1)'(STAGE / 2);
    hungry = (hold_count == 3'd0) && !land;
    read_go = macro_want && (!pressure || hungry) && !force_b && !(force_a && (base[1] == fetch[1]));
    lazy = from_macro || !room;
    write_a = ready_a && (force_a || lazy) && !(read_go && (base[1] == fetch[1]));
    write_b = write_a && ready_b && (force_b || lazy) && !read_go;
    written = (write_a ? (SLOT+1)'(size_a) : (SLOT+1)'(0)) + (write_b ? (SLOT+1)'(2) : (SLOT+1)'(0));
  end

  // drive the banks
  logic         bank_read [2];
  logic         bank_write_a [2];
  logic         bank_write_b [2];
  logic         bank_ce [2];
  logic         bank_we [2];
  logic [5:0]   bank_addr [2];
  logic [SLOT-3:0] bank_pair [2];
  logic [255:0] bank_wdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_go && (fetch[1] == 1'(b));
      bank_write_a[b] = write_a && (base[1] == 1'(b));
      bank_write_b[b] = write_b && (base_b[1] == 1'(b));
      bank_ce[b] = bank_read[b] || bank_write_a[b] || bank_write_b[b];
      bank_we[b] = bank_write_a[b] || bank_write_b[b];
      bank_addr[b] = bank_read[b] ? fetch[7:2] : (bank_write_a[b] ? base[7:2] : base_b[7:2]);
      bank_pair[b] = (base[1] == 1'(b)) ? base[SLOT-1:2] : base_b[SLOT-1:2];
      bank_wdata[b] = {stage[4*bank_pair[b]+2*b+1], stage[4*bank_pair[b]+2*b]};
    end
  end

  rxtl_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rxtl_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // select the landing word
  logic [255:0] in_word;
  logic         in_odd;
  logic [1:0]   in_count;
  logic [127:0] in_first;
  logic [127:0] in_second;
  logic [2:0]   keep;

  always_comb begin
    in_word = land ? bank_rdata[land_bank] : {stage[2*fetch[SLOT-1:1]+1], stage[2*fetch[SLOT-1:1]]};
    in_odd = land ? land_odd : fetch[0];
    in_count = land ? land_count : (stage_fetch ? take : 2'd0);
    in_first = in_odd ? in_word[255:128] : in_word[127:0];
    in_second = in_word[255:128];
    keep = hold_count - 3'(pop);
  end

  // update the head buffer
  logic [127:0] hold_next [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < keep) begin
        hold_next[i] = (pop && i < 3) ? hold[(i+1)%4] : hold[i];
      end else if (3'(i) == keep) begin
        hold_next[i] = in_first;
      end else begin
        hold_next[i] = in_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      hold[i] <= hold_next[i];
    end
  end

  // write arrivals into staging
  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGE; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (push[k] && ((tail[SLOT-1:0] + SLOT'(offset[k])) == SLOT'(s))) begin
          stage[s] <= push_hdr[128*k +: 128];
        end
      end
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 9'd0;
      head <= 9'd0;
      fetch <= 9'd0;
      write <= 9'd0;
      stage_count <= '0;
      hold_count <= 3'd0;
      land <= 1'b0;
    end else begin
      tail <= tail + 9'(arrivals);
      head <= head + 9'(pop);
      fetch <= fetch + ((stage_fetch || read_go) ? 9'(take) : 9'd0);
      write <= base + 9'(written);
      stage_count <= occupied - written + (SLOT+1)'(arrivals);
      hold_count <= keep + 3'(in_count);
      land <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    land_bank <= fetch[1];
    land_odd <= fetch[0];
  end

  assign head_valid = hold_count != 3'd0;
  assign head_hdr = hold[0];
  assign head_ptr = head;
  assign tail_ptr = tail;

endmodule
