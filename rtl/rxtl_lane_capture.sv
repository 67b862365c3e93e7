// Lane capture flops

module rxtl_lane_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] pin_data,
  input  logic [15:0]  pin_mark,
  input  logic         pin_valid,
  output logic [127:0] data,
  output logic [15:0]  mark,
  output logic         valid
);

  // Data and marks are only read with valid, so they go without reset
  always_ff @(posedge clk) begin
    data <= pin_data;
    mark <= pin_mark;
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= pin_valid;
    end
  end

endmodule
