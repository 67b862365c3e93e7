# Timing ECO: its reroute resumed from a saved router iteration

# The ECO's detailed route, started from a snapshot that eco_route.tcl (or
# eco.tcl run alone) had the router write (RXTL_ECO_FROM, relative to
# RESULTS_DIR, for example eco_snapshots/drt_iter3.odb), then the rest of the ECO: antenna repair,
# fill, supply connection, extraction and 5_4_eco.odb. The repair before the
# reroute is in the snapshot already. Pin access is read from the database,
# as in route_resume.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
if { ![env_var_exists_and_non_empty RXTL_ECO_FROM] } {
  error "give RXTL_ECO_FROM, a snapshot under RESULTS_DIR"
}
if { ![file exists $::env(RESULTS_DIR)/$::env(RXTL_ECO_FROM)] } {
  error "no snapshot $::env(RESULTS_DIR)/$::env(RXTL_ECO_FROM)"
}
load_design $::env(RXTL_ECO_FROM) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] eco_common.tcl]

rxtl_eco_snapshots eco_snapshots/from_[file rootname [file tail $::env(RXTL_ECO_FROM)]]
rxtl_eco_route -no_pin_access
# A reroute follows repair only, which removed the fillers
rxtl_eco_fill 1
rxtl_eco_write $::env(RESULTS_DIR)/5_4_eco.odb
