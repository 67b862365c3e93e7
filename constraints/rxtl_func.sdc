# rxtl functional mode

# Test controls
# Functional mode selects the functional clocks in every clock mux and the
# functional data input of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 941.17 [get_ports core_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name rx_fclk$lane -period 1000 [get_ports rx_fclk$lane]
  set_clock_uncertainty -setup 30 [get_clocks rx_fclk$lane]
}

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]

set_clock_uncertainty -hold 8 [all_clocks]

source constraints/rxtl_common.tcl

# Lane inputs
# Data is launched on the forwarded clock and timed against that clock at the
# pin, so no mean-arrival reference is used here.
foreach lane {0 1 2 3} {
  set inputs [get_ports "rx_lane${lane}_data[*] rx_lane${lane}_mark[*] rx_lane${lane}_valid"]
  set_input_delay -clock rx_fclk$lane -max 450 $inputs
  set_input_delay -clock rx_fclk$lane -min 100 $inputs
}

# Fabric interface
set fabric [at_mean_arrival core_clk]
set fab_outputs [get_ports {fab_hdr_valid fab_hdr[*] fab_hdr_type[*] fab_data[*] fab_data_qvalid[*]
  fab_data_qstart[*] fab_data_qend[*] fab_data_dwend[*]}]
set_output_delay {*}$fabric -max 380 $fab_outputs
set_output_delay {*}$fabric -min 0 $fab_outputs
set fab_inputs [get_ports {fab_ready_p fab_ready_np fab_ready_cpl}]
set_input_delay {*}$fabric -max 420 $fab_inputs
set_input_delay {*}$fabric -min 0 $fab_inputs

# Register port
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max 2000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 2000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Credit outputs
# The credit counts are Gray coded and sampled asynchronously by the link
# layer, so only their skew matters: every bit settles within 800 ps.
set_max_delay 800 -from [get_clocks core_clk] -to [get_ports {cr_ph[*] cr_nph[*] cr_cplh[*] cr_pd[*] cr_npd[*] cr_cpld[*] cr_ready}]

# Lane crossings
foreach lane {0 1 2 3} {
  # The write pointer is a Johnson count, and each of its bits and the lane
  # reset reach core_clk through two-flop synchronizers. A FIFO entry is read
  # only after the synchronized pointer has passed it, so the delay of these
  # paths is bounded, not timed.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
  # No read pointer crosses back. The one path into the lane domain is the
  # core reset copy into the reset synchronizer of each lane FIFO.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
}

# Register crossings
# The request toggle and the data it holds steady reach core_clk through a
# toggle synchronizer, so the delay is bounded rather than timed.
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The acknowledge toggle and the status it holds steady return the same way.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
