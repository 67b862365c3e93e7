// Chimneyswift-RXTL top

module rxtl #(
  parameter int LANE_FIFO_DEPTH = 5
) (
  // lane 0
  input  logic         rx_fclk0,
  input  logic         rx_rst0_n,
  input  logic [127:0] rx_lane0_data,
  input  logic [15:0]  rx_lane0_mark,
  input  logic         rx_lane0_valid,

  // lane 1
  input  logic         rx_fclk1,
  input  logic         rx_rst1_n,
  input  logic [127:0] rx_lane1_data,
  input  logic [15:0]  rx_lane1_mark,
  input  logic         rx_lane1_valid,

  // lane 2
  input  logic         rx_fclk2,
  input  logic         rx_rst2_n,
  input  logic [127:0] rx_lane2_data,
  input  logic [15:0]  rx_lane2_mark,
  input  logic         rx_lane2_valid,

  // lane 3
  input  logic         rx_fclk3,
  input  logic         rx_rst3_n,
  input  logic [127:0] rx_lane3_data,
  input  logic [15:0]  rx_lane3_mark,
  input  logic         rx_lane3_valid,

  // credits to the link layer
  output logic [8:0]   cr_ph,
  output logic [8:0]   cr_nph,
  output logic [8:0]   cr_cplh,
  output logic [9:0]   cr_pd,
  output logic [9:0]   cr_npd,
  output logic [9:0]   cr_cpld,
  output logic         cr_ready,

  // fabric header channel
  output logic         fab_hdr_valid,
  output logic [127:0] fab_hdr,
  output logic [1:0]   fab_hdr_type,

  // fabric payload channel
  output logic [511:0] fab_data,
  output logic [3:0]   fab_data_qvalid,
  output logic [3:0]   fab_data_qstart,
  output logic [3:0]   fab_data_qend,
  output logic [7:0]   fab_data_dwend,

  // fabric flow control
  input  logic         fab_ready_p,
  input  logic         fab_ready_np,
  input  logic         fab_ready_cpl,

  // register port
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
