// Reset synchronizer

module rxtl_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst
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

  if (COPIES == 1) begin : g_direct
    // Keep the reset inactive in test mode
    assign rst = ~stage2_n & ~test_mode;
  end else begin : g_copies
    // Give each unit its own reset flop, placed beside it, so that no net
    // crosses the whole block. The copies are a third stage behind the
    // second, because the first stage may feed nothing but the second while
    // it can still be unresolved. Every copy therefore enters and leaves
    // reset on the same edge, one edge after a direct output would. The keep
    // attribute stops synthesis from merging the copies.
    for (genvar n = 0; n < COPIES; n++) begin : g_copy
      logic copy;

      (* keep *)
      always_ff @(posedge clk) begin
        copy <= ~stage2_n;
      end

      assign rst[n] = copy & ~test_mode;
    end
  end

endmodule
