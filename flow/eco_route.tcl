# Timing ECO, last step: reroute and fill

# Reads the block that eco.tcl repaired (RXTL_ECO_STOP=repaired) and
# eco_shift.tcl then repaired in the shift mode (5_4_eco_shift.odb, or
# 5_4_eco_repaired.odb with RXTL_SHIFT_HOLD_REPAIR=0), and writes
# 5_4_eco.odb. Every net is rerouted from a new global route if either
# repair changed a cell; a Vt swap alone changes none and keeps the wires.
# eco.tcl explains why the reroute takes every net.
source $::env(SCRIPTS_DIR)/load.tcl
set in 5_4_eco_shift.odb
if { !$::env(RXTL_SHIFT_HOLD_REPAIR) } {
  set in 5_4_eco_repaired.odb
}
foreach file [list $in 5_4_eco_repaired.txt] {
  if { ![file readable $::env(RESULTS_DIR)/$file] } {
    error "ECO route: cannot read $::env(RESULTS_DIR)/$file"
  }
}
load_design $in 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] eco_common.tcl]

set channel [open $::env(RESULTS_DIR)/5_4_eco_repaired.txt]
set note [read $channel]
close $channel
if { ![dict exists $note repair] || ![dict exists $note cells] } {
  error "ECO route: 5_4_eco_repaired.txt holds no repair flag or cell count: $note"
}
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set added [expr { $cells - [dict get $note cells] }]
puts "ECO route: func repair [dict get $note repair], $added cells added by shift-mode repair"

if { [dict get $note repair] || $added != 0 } {
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "ECO route: wires of $count nets removed, every net to reroute"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  # Reroute, with a router snapshot after each iteration
  rxtl_eco_snapshots eco_snapshots
  rxtl_eco_route {}
} else {
  puts "ECO route: no cell changed, wires kept"
}

# Fill (eco.tcl removed the fillers in every case), connect, check
rxtl_eco_fill 1
rxtl_eco_write $::env(RESULTS_DIR)/5_4_eco.odb
