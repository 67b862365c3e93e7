// Beat merge

module rxtl_beat_merge (
  input  logic         core_clk,
  input  logic         core_rst,

  // lane FIFOs, lane N in slot N
  output logic [3:0]   fifo_read,
  input  logic [3:0]   fifo_has_word,
  input  logic [511:0] fifo_data,
  input  logic [63:0]  fifo_mark,
  input  logic [3:0]   fifo_lap_ok,
  input  logic [3:0]   fifo_overrun,
  input  logic [3:0]   fifo_lane_in_reset,

  // restart
  input  logic         restart_active,
  output logic         restart_req,
  output logic         overflow,
  output logic         lanes_ok,
  output logic [3:0]   lane_in_reset,

  // beats
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_mark,
  output logic         beat_flush
);

  logic halted;
  logic split;
  logic any_lane_reset;
  logic any_word;
  logic whole_beat;
  logic hold;
  logic take_beat;
  logic lap_error;
  logic fifo_fault;
  logic fault;
  logic start;
  logic matched;
  logic [2:0] matched_count;
  logic matched_long;

  assign lane_in_reset = fifo_lane_in_reset;
  assign any_lane_reset = |fifo_lane_in_reset;
  assign any_word = |fifo_has_word;
  assign whole_beat = &fifo_has_word;

  // Stop reading beats from the first cycle a fault is seen. halted covers
  // the cycles until the restart is running.
  assign hold = halted | restart_active | any_lane_reset | split;
  assign take_beat = whole_beat & ~hold & ~(|fifo_overrun);
  assign lap_error = whole_beat & ~(&fifo_lap_ok);
  assign fifo_fault = (|fifo_overrun) | lap_error;
  assign fault = any_lane_reset | fifo_fault;

  // Restart again on a word that comes while the lanes may be split
  // This can only follow a lane reset or an overflow late in a restart, with
  // a link that sends while cr_ready is low.
  assign start = (fault | (split & any_word)) & ~halted & ~restart_active;

  // Read whole beats, or each lane on its own while split
  // Whole beats are also read through a hold, so that a beat still in flight
  // as the hold ends is kept whole and the lanes stay in step.
  assign fifo_read = split ? fifo_has_word : {4{whole_beat}};

  // Leave reset halted. The restart that follows a core reset clears it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      halted <= 1'b1;
      restart_req <= 1'b0;
      beat_flush <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (start) begin
        halted <= 1'b1;
      end else if (restart_active) begin
        halted <= 1'b0;
      end
      restart_req <= start;
      beat_flush <= start;
      overflow <= start & fifo_fault & ~any_lane_reset;
    end
  end

  // Mark the lanes split from a fault until the pointers match
  // A lane reset drops its lane's word of a beat at the capture flop, and the
  // core sees the reset end through two flops. The other lanes' words of that
  // beat can show up to 1.0 ns of launch skew, a capture and write cycle and
  // three synchronizer cycles later, up to 4.1 core cycles after the first
  // matched one. Eight matched cycles end the split state with margin.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      split <= 1'b1;
    end else if (fault) begin
      split <= 1'b1;
    end else if (matched_long) begin
      split <= 1'b0;
    end
  end

  // Count cycles with every pointer pair equal
  assign matched = ~any_word & ~any_lane_reset;
  assign matched_long = matched & (&matched_count);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      matched_count <= '0;
      lanes_ok <= 1'b0;
    end else begin
      if (!matched) begin
        matched_count <= '0;
      end else if (!(&matched_count)) begin
        matched_count <= matched_count + 3'd1;
      end
      lanes_ok <= matched_long;
    end
  end

  // Drop a beat with a lap mismatch. Data and marks load every cycle and are
  // only read with beat_valid.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take_beat & (&fifo_lap_ok);
    end
    beat_data <= fifo_data;
    beat_mark <= fifo_mark;
  end

endmodule
