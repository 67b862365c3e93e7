# Detailed routing from a saved router iteration

# The stock detailed route stage, started from a snapshot that flow/pre_route.tcl
# had the router write (RXTL_ROUTE_FROM, relative to RESULTS_DIR). The router
# keeps the saved wires: with every net routed, its first three iterations
# reroute only what is unrouted or in violation, and the later ones work
# on the violations as usual. Pin access is read from the database, where
# the global route stage stored it.
source $::env(SCRIPTS_DIR)/load.tcl
if { ![env_var_exists_and_non_empty RXTL_ROUTE_FROM] } {
  error "give RXTL_ROUTE_FROM, a snapshot under RESULTS_DIR"
}
if { ![file exists $::env(RESULTS_DIR)/$::env(RXTL_ROUTE_FROM)] } {
  error "no snapshot $::env(RESULTS_DIR)/$::env(RXTL_ROUTE_FROM)"
}
load_design $::env(RXTL_ROUTE_FROM) 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] pre_route.tcl]

erase_non_stage_variables route
set_propagated_clock [all_clocks]

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -no_pin_access -drc_report_iter_step 5 -verbose 1]
log_cmd detailed_route {*}$route_args

# Antenna repair as in the stock stage
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) } {
  set iters 1
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  while { [check_antennas] && $iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr iters
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
