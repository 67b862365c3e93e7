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
  logic any_lane_reset;
  logic hold;
  logic take_beat;
  logic lap_error;
  logic fault;
  logic start;
  logic matched;
  logic [1:0] matched_history;

  assign lane_in_reset = fifo_lane_in_reset;
  assign any_lane_reset = |fifo_lane_in_reset;

  // Stop reading beats from the first cycle a fault is seen. halted covers
  // the cycles until the restart is running.
  assign hold = halted | restart_active | any_lane_reset;
  assign take_beat = &fifo_has_word & ~hold & ~(|fifo_overrun);
  assign lap_error = take_beat & ~(&fifo_lap_ok);
  assign fault = any_lane_reset | (|fifo_overrun) | lap_error;
  assign start = fault & ~halted & ~restart_active;

  // Read all four for a beat, or empty each on its own while held
  assign fifo_read = hold ? fifo_has_word : {4{take_beat}};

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
      overflow <= start & ~any_lane_reset;
    end
  end

  // Count three cycles with every pointer pair equal
  assign matched = ~(|fifo_has_word) & ~any_lane_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      matched_history <= '0;
      lanes_ok <= 1'b0;
    end else begin
      matched_history <= {matched_history[0], matched};
      lanes_ok <= matched & (&matched_history);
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
