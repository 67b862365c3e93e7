# Timing repair after the clock tree

# Read the SDC again
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(RXTL_SDC)
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
