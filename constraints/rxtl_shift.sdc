# rxtl scan shift mode

# Test controls
# Shift mode selects scan_clk in every clock mux and the scan input of every
# scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/rxtl_common.tcl

# Functional ports
set functional_inputs [get_ports {rx_lane* fab_ready_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
  ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {fab_hdr* fab_data* ahb_hreadyout ahb_hresp ahb_hrdata[*] cr_*}]
set_input_delay -clock scan_clk 0 $functional_inputs
set_output_delay -clock scan_clk 0 $functional_outputs
# While shifting, every scan flop loads its scan input, so nothing that the
# functional ports carry is captured or observed by the tester.
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs
