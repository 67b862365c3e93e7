# Vt trim of the ECO's routed block

# Reads 5_4_eco.odb, which the ECO wrote after its reroute, with the SPEF
# that it extracted there (5_4_eco_out.spef), and swaps Vt only: to a
# faster Vt on failing setup paths (vt_swap.tcl), to a slower one on the
# clock leaf buffers of endpoints that still fail (eco_useful_skew.tcl),
# then to a slower one on paths under the hold margin where setup allows
# (eco_vt.tcl). A swap
# keeps the cell's footprint and pins, so every wire stays as routed and
# the SPEF stays true. It writes 5_5_trim.odb, which the finish stage
# reads as 5_route.odb, and stops with an error if any cell changed more
# than its Vt. What Vt cannot mend is left for the next ECO and reported.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco_out.spef
set out $::env(RESULTS_DIR)/5_5_trim.odb
if { ![file readable $spef] } {
  error "trim: cannot read $spef"
}
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]
source [file join [file dirname [info script]] eco_useful_skew.tcl]

proc rxtl_trim_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [rxtl_trim_footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
}

# A global route first, as in eco.tcl: without one, the first Vt swap
# crashed in the global router's database callback (r29)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
if { [rxtl_slacks before] == 0 } {
  puts "trim: nothing fails, database passed on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $out
  exit
}
if { ![info exists ::env(RXTL_VT_SWAP_ROUNDS)] || $::env(RXTL_VT_SWAP_ROUNDS) eq "" } {
  set ::env(RXTL_VT_SWAP_ROUNDS) 3
}
rxtl_vt_swap trim_vt_swap placement $spef
# Useful skew on the leaf buffers of the endpoints that still fail, where
# their registers have RXTL_TRIM_SKEW_GUARD ps (default 20) of hold and
# launch slack and their clock pins' slew stays within
# RXTL_TRIM_SKEW_SLEW ps (default 60) at both corners (eco_useful_skew.tcl)
set skew_guard 20.0
if { [env_var_exists_and_non_empty RXTL_TRIM_SKEW_GUARD] } {
  set skew_guard $::env(RXTL_TRIM_SKEW_GUARD)
}
set skew_slew 60.0
if { [env_var_exists_and_non_empty RXTL_TRIM_SKEW_SLEW] } {
  set skew_slew $::env(RXTL_TRIM_SKEW_SLEW)
}
rxtl_useful_skew trim_useful_skew placement $spef $skew_guard $skew_slew
set hold_guard 30.0
if { [env_var_exists_and_non_empty RXTL_ECO_HOLD_VT_GUARD] } {
  set hold_guard $::env(RXTL_ECO_HOLD_VT_GUARD)
}
rxtl_hold_vt trim_hold_vt placement $spef $::env(HOLD_SLACK_MARGIN) $hold_guard
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
rxtl_slacks after
rxtl_electrical after

# Only Vt may have changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] != [list [rxtl_trim_footprint $inst] {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
if { $moved > 0 || [llength [$block getInsts]] != [dict size $before] } {
  error "trim: $moved cells changed more than their Vt"
}
orfs_write_db $out
