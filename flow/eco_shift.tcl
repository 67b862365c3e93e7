# Timing ECO, middle step: shift-mode hold repair of the repaired block

# Runs the three sessions of shift_hold.tcl (func figures, shift repair,
# func figures again) on 5_4_eco_repaired.odb, the block that eco.tcl
# repaired and legalized before any wire change, with the routed wires'
# SPEF (5_4_eco_in.spef) and a placement estimate for the nets that it does
# not hold, and writes 5_4_eco_shift.odb for eco_route.tcl. The repair is
# kept only if func setup gains no more than RXTL_ECO_SHIFT_NEW_FAILS
# failing endpoints at any corner, its worst slack falls by no more than
# RXTL_SHIFT_HOLD_SETUP_TOLERANCE, and no func hold miss appears. Otherwise
# it is tried again from the same input with the next guard of
# RXTL_ECO_SHIFT_HOLD_GUARDS (ps of func setup slack under which nets are
# kept from hold buffers). On r33, whose func check read the new nets with
# no wire, a repair that passed with 13 new failing endpoints left paths
# into the error log at -72.47 ps once routed. The session procedure and the
# comparison repeat those of shift_hold.tcl with this rule, since
# shift_hold.tcl is an input of the tree stage.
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
set new_fails $::env(RXTL_ECO_SHIFT_NEW_FAILS)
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

set work [file join $::env(OBJECTS_DIR) eco_shift]
file mkdir $work
set ::env(RXTL_SHIFT_HOLD_BOUNDS) $work/func_bounds.tcl
set kept 0
foreach guard $::env(RXTL_ECO_SHIFT_HOLD_GUARDS) {
  set start [clock seconds]
  set ::env(RXTL_SHIFT_HOLD_SETUP_GUARD) $guard
  set ::env(RXTL_SHIFT_HOLD_GUARDED) $work/guarded_nets.txt
  set func_before [rxtl_eco_session func $in $work/func_before.txt]
  set ::env(RXTL_SHIFT_HOLD_WRITE) $work/repaired.odb
  set shift [rxtl_eco_session shift $in $work/shift.txt]
  unset ::env(RXTL_SHIFT_HOLD_GUARDED)
  set func_after [rxtl_eco_session func $work/repaired.odb $work/func_after.txt]

  # Compare the func figures
  utl::report "ECO shift hold repair, guard $guard ps, [dict get $shift added] cells added, [expr {[clock seconds] - $start}] s"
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
  if {[llength $losses] == 0} {
    set kept 1
    break
  }
  foreach loss $losses {
    utl::warn FLW 976 "guard $guard ps: $loss"
  }
}
if {!$kept} {
  utl::error FLW 977 "shift hold repair cost func timing at every guard of $::env(RXTL_ECO_SHIFT_HOLD_GUARDS) ps, so $out is not written"
}
file copy -force $work/repaired.odb $out
utl::info FLW 978 "wrote $out (guard $guard ps)"
