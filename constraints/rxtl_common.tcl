# rxtl constraints shared by every mode

source /opt/signoff/sdc.tcl

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the stock derate.
foreach sram {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Asynchronous resets
set resets [get_ports {core_rst_n hresetn rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]
# Each reset is asserted asynchronously and released through a synchronizer in
# its own domain, so only the wire to the synchronizer is bounded.
set_max_delay 900 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# The limits give scan_in and scan_out no port budget, so in every mode the
# wire between each pin and the end of its chain is bounded instead.
set_max_delay 900 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 900 -ignore_clock_latency -to [get_ports {scan_out[*]}]
