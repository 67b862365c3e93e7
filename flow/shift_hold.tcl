# Hold repair in the shift mode

# Each mode is timed in a session of its own. The port budgets of the func
# SDC refer to register clock pins, and the SDC helper refuses to replace or
# unset such an input delay, so the shift SDC cannot be read over it. This
# script therefore runs itself three times: func figures of the input
# database, shift repair, and func figures of the repaired database.

source $::env(SCRIPTS_DIR)/load.tcl

set rxtl_script [file normalize [info script]]
set rxtl_flow_dir [file dirname $rxtl_script]

# Load a database, its libraries and wire RC
proc rxtl_load {db_file} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $db_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Estimate clock wires as post_cts.tcl does, so both modes see one tree
  set_wire_rc -clock {*}$::env(RXTL_CLOCK_WIRE_RC)
}

# Estimate parasitics, and read SPEF over the estimate where given
# One SPEF serves every corner, or one is given for each corner in CORNERS.
# Nets that the SPEF does not hold, such as those of cells added since its
# extraction, keep their placement estimate instead of having no wire.
proc rxtl_parasitics {} {
  estimate_parasitics -placement
  if {![env_var_exists_and_non_empty RXTL_SHIFT_HOLD_SPEF]} {
    return
  }
  set files $::env(RXTL_SHIFT_HOLD_SPEF)
  if {[llength $files] == 1} {
    set files [lrepeat [llength $::env(CORNERS)] $files]
  }
  foreach corner $::env(CORNERS) file $files {
    read_spef -corner $corner $file
  }
}

# Return the worst slack and the failing endpoints of one check
proc rxtl_slack {corner min_max} {
  set worst [sta::worst_slack -scene $corner -$min_max]
  set failing {}
  foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -slack_max -0.001 \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set failing [get_full_name [$path_end pin]] 1
  }
  return [list [format %.2f $worst] [dict size $failing]]
}

# Report one mode's figures and save them for the comparison
proc rxtl_figures {mode checks file} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach check $checks {
      set min_max [expr {$check eq "setup" ? "max" : "min"}]
      lassign [rxtl_slack $corner $min_max] worst failing
      dict set figures $corner $check [list $worst $failing]
      utl::info FLW 950 "$mode $check at $corner: worst slack $worst ps, $failing failing endpoints"
    }
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $figures
    close $channel
  }
  return $figures
}

# Save the nets that func setup cannot spare
proc rxtl_save_guarded {file guard} {
  set channel [open $file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    set slack [sta::pin_property $pin slack_max]
    if {$slack ne "" && $slack < $guard} {
      puts $channel [$net getName]
      incr count
    }
  }
  close $channel
  utl::info FLW 961 "$count nets have less than $guard ps of func setup slack"
}

# Save the func crossing bounds as bounds between register groups
proc rxtl_save_bounds {file} {
  set sdc [file rootname $file].sdc
  write_sdc -no_timestamp $sdc
  set channel [open $sdc]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  set channel [open $file w]
  set domains {}
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^set_max_delay (.*)-from \[get_clocks \{(\S+)\}\]\s+-to \[get_clocks \{(\S+)\}\] (\S+)$} \
            $line -> options from to value]} continue
    foreach clock [list $from $to] {
      if {![dict exists $domains $clock]} {
        set names {}
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
          lappend names [get_full_name $cell]
        }
        dict set domains $clock [llength $names]
        puts $channel [list set rxtl_domain($clock) $names]
      }
    }
    puts $channel "set_max_delay $value [string trim $options] -from \[get_cells \$rxtl_domain($from)\] -to \[get_cells \$rxtl_domain($to)\]"
    incr count
  }
  close $channel
  utl::info FLW 963 "$count func crossing bounds over the registers of [dict keys $domains]"
}

# Run one phase of this script in a new session
proc rxtl_session {phase db_file figures_file} {
  set ::env(RXTL_SHIFT_HOLD_PHASE) $phase
  set ::env(RXTL_SHIFT_HOLD_LOAD) $db_file
  set ::env(RXTL_SHIFT_HOLD_FIGURES) $figures_file
  utl::info FLW 951 "$phase session on $db_file"
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
         $::rxtl_script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 952 "$phase session failed: $message"
  }
  set channel [open $figures_file]
  set figures [read $channel]
  close $channel
  return $figures
}

set phase [env_var_or_empty RXTL_SHIFT_HOLD_PHASE]

# Func figures
if {$phase eq "func"} {
  rxtl_load $::env(RXTL_SHIFT_HOLD_LOAD)
  set ::clock_tree_built 1
  read_sdc $::env(RXTL_SDC)
  source [file join $rxtl_flow_dir scan_enable.tcl]
  rxtl_parasitics
  rxtl_figures func {setup hold} $::env(RXTL_SHIFT_HOLD_FIGURES)
  if {[env_var_exists_and_non_empty RXTL_SHIFT_HOLD_GUARDED]} {
    rxtl_save_bounds $::env(RXTL_SHIFT_HOLD_BOUNDS)
    rxtl_save_guarded $::env(RXTL_SHIFT_HOLD_GUARDED) $::env(RXTL_SHIFT_HOLD_SETUP_GUARD)
  }
  exit
}

# Shift repair
if {$phase eq "shift"} {
  rxtl_load $::env(RXTL_SHIFT_HOLD_LOAD)
  read_sdc $::env(RXTL_SHIFT_SDC)
  set_propagated_clock [all_clocks]

  # Bound the func crossings here as func does
  # Crossings of func are timed here against the 10 ns scan_clk, so repair
  # stacked hold buffers on them until the 900 ps func bound was broken (r19
  # tree database: u_err_log.reg_rdata[7] at -418.4 ps). These bounds only
  # steer repair and go into no SDC.
  source $::env(RXTL_SHIFT_HOLD_BOUNDS)
  rxtl_parasitics
  set before [rxtl_figures shift hold ""]
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1

  # Bar and free cells as cts.tcl and post_cts.tcl do
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

  # Keep hold buffers off the nets that func setup needs
  # Same-domain func paths are timed here against the 10 ns scan_clk, so
  # nets with less func setup slack than the guard are marked dont_touch for
  # the repair and released before the database is written.
  set block [ord::get_db_block]
  set guarded {}
  set channel [open $::env(RXTL_SHIFT_HOLD_GUARDED)]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  close $channel
  utl::info FLW 962 "[llength $guarded] nets kept from hold repair"

  set cells [llength [$block getInsts]]
  repair_timing_helper -hold -max_buffer_percent $::env(RXTL_HOLD_BUFFER_PERCENT) {*}$::env(RXTL_HOLD_ARGS)
  set added [expr {[llength [$block getInsts]] - $cells}]
  utl::info FLW 953 "shift hold repair added $added cells"
  foreach net $guarded {
    $net setDoNotTouch 0
  }

  # Legalize as cts.tcl does
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose

  # Time the legalized placement
  rxtl_parasitics
  set after [rxtl_figures shift hold ""]
  report_checks -path_delay min -format full_clock_expanded -digits 1

  write_db $::env(RXTL_SHIFT_HOLD_WRITE)
  set channel [open $::env(RXTL_SHIFT_HOLD_FIGURES) w]
  puts $channel [list before $before after $after added $added]
  close $channel
  exit
}

# Check the switch and the inputs
if {!$::env(RXTL_SHIFT_HOLD_REPAIR)} {
  utl::info FLW 954 "shift hold repair is off (RXTL_SHIFT_HOLD_REPAIR 0)"
  exit
}
foreach name {RXTL_SHIFT_HOLD_DB RXTL_SHIFT_HOLD_OUT RXTL_SHIFT_SDC RXTL_SDC} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 955 "$name is not set"
  }
}
set inputs [list $::env(RXTL_SHIFT_HOLD_DB) $::env(RXTL_SHIFT_SDC) $::env(RXTL_SDC)]
if {[env_var_exists_and_non_empty RXTL_SHIFT_HOLD_SPEF]} {
  lappend inputs {*}$::env(RXTL_SHIFT_HOLD_SPEF)
  set count [llength $::env(RXTL_SHIFT_HOLD_SPEF)]
  if {$count != 1 && $count != [llength $::env(CORNERS)]} {
    utl::error FLW 956 "RXTL_SHIFT_HOLD_SPEF names $count files for the corners $::env(CORNERS)"
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    utl::error FLW 957 "cannot read $file"
  }
}
set tolerance $::env(RXTL_SHIFT_HOLD_SETUP_TOLERANCE)
set start [clock seconds]
set work [file join $::env(OBJECTS_DIR) shift_hold]
file mkdir $work

# Repair in the shift mode between two func measurements
set ::env(RXTL_SHIFT_HOLD_GUARDED) $work/guarded_nets.txt
set ::env(RXTL_SHIFT_HOLD_BOUNDS) $work/func_bounds.tcl
set func_before [rxtl_session func $::env(RXTL_SHIFT_HOLD_DB) $work/func_before.txt]
set ::env(RXTL_SHIFT_HOLD_WRITE) $work/repaired.odb
set shift [rxtl_session shift $::env(RXTL_SHIFT_HOLD_DB) $work/shift.txt]
unset ::env(RXTL_SHIFT_HOLD_GUARDED)
set func_after [rxtl_session func $work/repaired.odb $work/func_after.txt]

# Compare the func figures
utl::report "Shift hold repair, [dict get $shift added] cells added, [expr {[clock seconds] - $start}] s"
utl::report [format "%-6s %-6s %-6s %12s %8s %12s %8s" mode check corner "worst before" failing "worst after" failing]
set losses {}
foreach corner $::env(CORNERS) {
  lassign [dict get $shift before $corner hold] worst failing
  lassign [dict get $shift after $corner hold] new_worst new_failing
  utl::report [format "%-6s %-6s %-6s %12s %8s %12s %8s" shift hold $corner $worst $failing $new_worst $new_failing]
  foreach check {setup hold} {
    lassign [dict get $func_before $corner $check] worst failing
    lassign [dict get $func_after $corner $check] new_worst new_failing
    utl::report [format "%-6s %-6s %-6s %12s %8s %12s %8s" func $check $corner $worst $failing $new_worst $new_failing]
    if {$check eq "setup" && $new_worst < $worst - $tolerance} {
      lappend losses "func setup at $corner fell from $worst to $new_worst ps, more than $tolerance ps"
    }
    if {$new_failing > $failing} {
      lappend losses "func $check at $corner fails on $new_failing endpoints, $failing before"
    }
  }
}
foreach corner $::env(CORNERS) {
  lassign [dict get $shift after $corner hold] worst failing
  if {$failing > 0} {
    utl::warn FLW 964 "shift hold still fails at $corner on $failing endpoints, worst $worst ps"
  }
}
if {[llength $losses] > 0} {
  foreach loss $losses {
    utl::warn FLW 958 $loss
  }
  utl::error FLW 959 "shift hold repair cost func timing, so $::env(RXTL_SHIFT_HOLD_OUT) is not written"
}
file copy -force $work/repaired.odb $::env(RXTL_SHIFT_HOLD_OUT)
utl::info FLW 960 "wrote $::env(RXTL_SHIFT_HOLD_OUT)"
