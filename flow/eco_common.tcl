# Procedures shared by the timing ECO (eco.tcl), its reroute
# (eco_route.tcl) and its resumed route (eco_resume.tcl)

# Extract the routed wires and read them at every corner
# extract_parasitics drops the router's RECT patches from the wires in the
# session (rxtl_eco_write), so a session that goes on to write its wires
# extracts in a session of its own (rxtl_extract_apart).
proc rxtl_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Extract DB_FILE (under RESULTS_DIR) in a session of its own into SPEF, and
# read that at every corner, so that this session's wires keep their patches
proc rxtl_extract_apart {db_file spef} {
  set script [file join $::env(OBJECTS_DIR) rxtl_extract.tcl]
  set channel [open $script w]
  puts $channel "source \$::env(SCRIPTS_DIR)/load.tcl"
  puts $channel [list load_design $db_file 5_1_grt.sdc]
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file \$::env(RCX_RULES)"
  puts $channel [list write_spef $spef.part]
  close $channel
  file delete $spef.part
  if { [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                  $script >@ stdout 2>@ stderr } message] } {
    error "ECO: extraction session failed: $message"
  }
  if { ![file readable $spef.part] } {
    error "ECO: the extraction session wrote no $spef.part"
  }
  file rename -force $spef.part $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report the worst setup and hold slack at each corner
proc rxtl_slacks {label} {
  set fails 0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    puts [format "ECO %s %s: setup %.2f, hold %.2f" $label $corner $setup $hold]
    if { $setup < 0 || $hold < 0 } {
      incr fails
    }
  }
  return $fails
}

# Pins over the slew limit and drivers over the capacitance limit
proc rxtl_electrical {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "ECO $label: $slew pins over the slew limit, $cap over the capacitance limit"
  return [expr {$slew + $cap}]
}

# Have the router write the database after each iteration
# The ECO's reroute is a full detailed route of the block (hours). Its
# snapshots go to RESULTS_DIR/NAME (RXTL_ECO_SNAPSHOT_DIR to change it), so
# that 'make eco-resume' continues from the last of them, as 'make
# route-resume' does for the route stage.
proc rxtl_eco_snapshots {name} {
  if { ![env_var_equals RXTL_ROUTE_SNAPSHOTS 1] } {
    return
  }
  set dir $::env(RESULTS_DIR)/$name
  if { [env_var_exists_and_non_empty RXTL_ECO_SNAPSHOT_DIR] } {
    set dir $::env(RXTL_ECO_SNAPSHOT_DIR)
  }
  file mkdir $dir
  detailed_route_debug -snapshot_dir $dir
  set_debug_level DRT snapshot 1
  puts "ECO router snapshots: $dir"
}

# Detailed route, antenna repair, and a second pass for nets left unwired
proc rxtl_eco_route {extra_args} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$extra_args]
  log_cmd detailed_route {*}$route_args
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
       && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
    set iters 0
    while { [check_antennas] && $iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      detailed_route {*}$route_args
      incr iters
    }
  }

  # Route again what the router left without wires
  # On the kit's small example, the incremental route dropped the wires of
  # two nets that nothing had changed (ODB-0232), and a second pass routed
  # them.
  set tries 0
  while { ![design_is_routed -verbose] && $tries < 2 } {
    puts "ECO: routing the nets without wires again"
    detailed_route {*}$route_args
    incr tries
  }
}

# Fill where repair removed the fillers, connect the supplies, check
proc rxtl_eco_fill {fillers_removed} {
  if { $fillers_removed && [env_var_exists_and_non_empty FILL_CELLS] } {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  if { ![design_is_routed -verbose] } {
    error "ECO: design has unrouted nets"
  }
}

# Write the database, then report the result on new extraction
# The database is written first: extract_parasitics drops the router's RECT
# patches from the wires. On r33 the ECO's router snapshot of iteration 3
# held 410,946 patches in its DEF before an extraction and none after it,
# and the ECO's database, written after its extraction, had none, which
# left 46,831 V1.M2.EN.2 markers of the kit's deck in the GDS.
proc rxtl_eco_write {out} {
  orfs_write_db $out
  rxtl_extract $::env(RESULTS_DIR)/5_4_eco_out.spef
  rxtl_slacks after
  rxtl_electrical after
}

# Cells and nets of a block, for telling what an ECO changed
# The kit's Vt flavours of a cell differ only in their implant layers, so a
# cell's footprint is its master without the Vt: a Vt swap moves no pin.
set ::rxtl_eco_common [file normalize [info script]]
proc rxtl_eco_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
proc rxtl_eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Write each cell's footprint and place, and each signal net's pins, to FILE
proc rxtl_eco_state {block file} {
  set channel [open $file w]
  foreach inst [$block getInsts] {
    puts $channel [list i [$inst getName] [rxtl_eco_footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      puts $channel [list n [$net getName] {*}[rxtl_eco_pins $net]]
    }
  }
  close $channel
}

# Read DB_FILE (under RESULTS_DIR) in a session of its own and return its
# cells (name to footprint and place) and nets (name to pins) as two dicts
proc rxtl_eco_state_apart {db_file} {
  set state [file join $::env(OBJECTS_DIR) eco_state_[file rootname [file tail $db_file]].txt]
  set script [file join $::env(OBJECTS_DIR) rxtl_eco_state.tcl]
  set channel [open $script w]
  puts $channel [list read_db [file join $::env(RESULTS_DIR) $db_file]]
  puts $channel [list source $::rxtl_eco_common]
  puts $channel "rxtl_eco_state \[ord::get_db_block\] [list $state.part]"
  close $channel
  file delete $state.part
  if { [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $script >@ stdout 2>@ stderr } message] } {
    error "ECO: the session that reads $db_file failed: $message"
  }
  if { ![file readable $state.part] } {
    error "ECO: the session that reads $db_file wrote no $state.part"
  }
  file rename -force $state.part $state
  set cells [dict create]
  set nets [dict create]
  set channel [open $state]
  while { [gets $channel line] >= 0 } {
    set kind [lindex $line 0]
    if { $kind eq "i" } {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } elseif { $kind eq "n" } {
      dict set nets [lindex $line 1] [lrange $line 2 end]
    } else {
      close $channel
      error "ECO: unparsed line in $state: $line"
    }
  }
  close $channel
  if { [dict size $cells] == 0 || [dict size $nets] == 0 } {
    error "ECO: $state holds [dict size $cells] cells and [dict size $nets] nets"
  }
  return [list $cells $nets]
}

# Nets of BLOCK that an ECO changed against the state CELLS and NETS of the
# block it started from (rxtl_eco_state_apart): a net is changed if it is
# new, its pins changed, it has a pin on a cell that is new, resized or
# moved, or it lost its wire. HALO (dbu, or -1 for none) adds the signal
# nets with a pin on a cell within that distance of a changed cell. Clock
# nets join only by their own pins, so that a leaf net beside a new buffer
# keeps its wire. Returns the changed cells and the changed nets.
proc rxtl_eco_changed {block cells nets halo} {
  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name]
         || [dict get $cells $name] != [list [rxtl_eco_footprint $inst] {*}[$inst getLocation] [$inst getOrient]] } {
      dict set changed_insts $name $inst
    }
  }
  set near [dict create]
  if { $halo >= 0 } {
    set bin [ord::microns_to_dbu 10.0]
    set bins [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict lappend bins "[expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]" $inst
    }
    foreach inst [dict values $changed_insts] {
      set box [$inst getBBox]
      for { set bx [expr { ([$box xMin] - $halo) / $bin - 1 }] } { $bx <= ([$box xMax] + $halo) / $bin } { incr bx } {
        for { set by [expr { ([$box yMin] - $halo) / $bin - 1 }] } { $by <= ([$box yMax] + $halo) / $bin } { incr by } {
          if { ![dict exists $bins "$bx $by"] } {
            continue
          }
          foreach other [dict get $bins "$bx $by"] {
            set obox [$other getBBox]
            if { [$obox xMin] <= [$box xMax] + $halo && [$obox xMax] >= [$box xMin] - $halo
                 && [$obox yMin] <= [$box yMax] + $halo && [$obox yMax] >= [$box yMin] - $halo } {
              dict set near [$other getName] 1
            }
          }
        }
      }
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set changed [expr { ![dict exists $nets $name]
                        || [dict get $nets $name] != [rxtl_eco_pins $net]
                        || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1) }]
    if { !$changed } {
      set clock [expr { [$net getSigType] eq "CLOCK" }]
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if { [dict exists $changed_insts $inst_name] || (!$clock && [dict exists $near $inst_name]) } {
          set changed 1
          break
        }
      }
    }
    if { $changed } {
      lappend touched $net
    }
  }
  return [list [dict values $changed_insts] $touched]
}
