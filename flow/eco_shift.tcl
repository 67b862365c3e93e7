# Timing ECO, middle step: shift-mode hold repair of the repaired block

# Runs the three sessions of shift_hold.tcl (func figures, shift repair,
# func figures again) on 5_4_eco_repaired.odb, the block that eco.tcl
# repaired and legalized before any wire change, with the routed wires'
# SPEF (5_4_eco_in.spef), and writes 5_4_eco_shift.odb for eco_route.tcl.
# Its rule differs from the tree stage's in one point: func setup may gain
# up to RXTL_ECO_SHIFT_NEW_FAILS failing endpoints at a corner (default 20).
# Here the changed nets keep their old SPEF and the reroute that follows
# changes every wire, while a shift hold miss can be mended only by new
# cells, which need that reroute. The worst func setup slack may still fall
# by no more than RXTL_SHIFT_HOLD_SETUP_TOLERANCE at a corner, and no func
# hold miss may appear. On r33 the tree stage's rule stopped the step with
# a guard of 0 ps (39 to 45 failing endpoints at SS, worst -45.23 ps
# unchanged) and of 30 ps (39 to 52). The session procedure and the
# comparison repeat those of shift_hold.tcl with this rule, since
# shift_hold.tcl is an input of the tree stage, and a change to it would
# rebuild every stage from there.
source $::env(SCRIPTS_DIR)/load.tcl

if {!$::env(RXTL_SHIFT_HOLD_REPAIR)} {
  utl::info FLW 970 "shift hold repair is off (RXTL_SHIFT_HOLD_REPAIR 0)"
  exit
}
set rxtl_shift_script [file join [file dirname [file normalize [info script]]] shift_hold.tcl]
set in $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set out $::env(RESULTS_DIR)/5_4_eco_shift.odb
set ::env(RXTL_SHIFT_HOLD_SPEF) $::env(RESULTS_DIR)/5_4_eco_in.spef
foreach file [list $in $::env(RXTL_SHIFT_HOLD_SPEF) $::env(RXTL_SHIFT_SDC) $::env(RXTL_SDC)] {
  if {![file readable $file]} {
    utl::error FLW 971 "cannot read $file"
  }
}
set new_fails 20
if {[env_var_exists_and_non_empty RXTL_ECO_SHIFT_NEW_FAILS]} {
  set new_fails $::env(RXTL_ECO_SHIFT_NEW_FAILS)
}
set tolerance $::env(RXTL_SHIFT_HOLD_SETUP_TOLERANCE)

# One session of shift_hold.tcl in a phase of its own
proc rxtl_eco_session {phase db_file figures_file} {
  set ::env(RXTL_SHIFT_HOLD_PHASE) $phase
  set ::env(RXTL_SHIFT_HOLD_LOAD) $db_file
  set ::env(RXTL_SHIFT_HOLD_FIGURES) $figures_file
  file delete $figures_file
  utl::info FLW 972 "$phase session on $db_file"
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
         $::rxtl_shift_script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 973 "$phase session failed: $message"
  }
  if {![file readable $figures_file]} {
    utl::error FLW 974 "$phase session wrote no figures ($figures_file)"
  }
  set channel [open $figures_file]
  set figures [read $channel]
  close $channel
  return $figures
}

set start [clock seconds]
set work [file join $::env(OBJECTS_DIR) eco_shift]
file mkdir $work
set ::env(RXTL_SHIFT_HOLD_GUARDED) $work/guarded_nets.txt
set ::env(RXTL_SHIFT_HOLD_BOUNDS) $work/func_bounds.tcl
set func_before [rxtl_eco_session func $in $work/func_before.txt]
set ::env(RXTL_SHIFT_HOLD_WRITE) $work/repaired.odb
set shift [rxtl_eco_session shift $in $work/shift.txt]
unset ::env(RXTL_SHIFT_HOLD_GUARDED)
set func_after [rxtl_eco_session func $work/repaired.odb $work/func_after.txt]

utl::report "ECO shift hold repair, [dict get $shift added] cells added, [expr {[clock seconds] - $start}] s"
utl::report [format "%-6s %-6s %-6s %12s %8s %12s %8s" mode check corner "worst before" failing "worst after" failing]
set losses {}
foreach corner $::env(CORNERS) {
  lassign [dict get $shift before $corner hold] worst failing
  lassign [dict get $shift after $corner hold] new_worst new_failing
  utl::report [format "%-6s %-6s %-6s %12s %8s %12s %8s" shift hold $corner $worst $failing $new_worst $new_failing]
  if {$new_failing > 0} {
    utl::warn FLW 975 "shift hold still fails at $corner on $new_failing endpoints, worst $new_worst ps"
  }
  foreach check {setup hold} {
    lassign [dict get $func_before $corner $check] worst failing
    lassign [dict get $func_after $corner $check] new_worst new_failing
    utl::report [format "%-6s %-6s %-6s %12s %8s %12s %8s" func $check $corner $worst $failing $new_worst $new_failing]
    if {$check eq "setup" && $new_worst < $worst - $tolerance} {
      lappend losses "func setup at $corner fell from $worst to $new_worst ps, more than $tolerance ps"
    }
    if {$check eq "setup" && $new_failing > $failing + $new_fails} {
      lappend losses "func setup at $corner fails on $new_failing endpoints, $failing before, more than $new_fails new"
    }
    if {$check eq "hold" && $new_failing > $failing} {
      lappend losses "func hold at $corner fails on $new_failing endpoints, $failing before"
    }
  }
}
if {[llength $losses] > 0} {
  foreach loss $losses {
    utl::warn FLW 976 $loss
  }
  utl::error FLW 977 "shift hold repair cost func timing, so $out is not written"
}
file copy -force $work/repaired.odb $out
utl::info FLW 978 "wrote $out"
