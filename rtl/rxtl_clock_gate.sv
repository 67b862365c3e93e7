// Clock gate

module rxtl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate is a latch and an AND rather than the kit's ICG cell, so that the
  // RTL simulates without cell models. The latch holds the enable while the
  // clock is high.
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
