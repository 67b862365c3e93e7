// Reset synchronizer

module rxtl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Sample the raw reset on two flops. No scan flop of the kit has an
  // asynchronous reset, so the output rises on the second edge after the
  // port falls, and only while the clock runs.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // Keep the reset inactive in test mode
  assign rst = ~stage2_n & ~test_mode;

endmodule
