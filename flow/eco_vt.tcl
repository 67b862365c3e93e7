# Hold repair by Vt, and the electrical counts, for the timing ECO

# A hold miss on the routed block is mended here, where setup allows, by
# swapping a cell of the failing path to a slower Vt of the same footprint
# (SLVT to LVT, LVT to RVT), which moves no pin and needs no new routing.
# Each round takes the paths under the hold target at every corner and, on
# each, swaps the one cell whose worst setup slack is largest, if that slack
# is at least the guard: a combinational cell of the data path, or else the
# launching register. Cells of the clock network, clock gates and
# dont_touch cells keep their masters. After each round the parasitics are
# estimated again and the extracted SPEF is read again, as in vt_swap.tcl.
# The rounds stop when no path is under the target, nothing can be swapped
# or the worst hold slack stops improving; a round that takes the worst
# setup slack below zero, or lowers the worst hold slack, is undone.

# The slower master for a cell, or "" where it has none
# DONT_USE_CELLS bars every scan flop (SDF*), which the flow places itself;
# a register keeps its footprint and pins when its Vt changes, so the bar
# is not applied to sequential cells here.
proc rxtl_vt_slower {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set name ${base}_ASAP7_75t_$next
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  if {![$master isSequential] && [rxtl_vt_barred $name]} {
    return ""
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Estimate again and read the extracted SPEF again after swaps
proc rxtl_vt_reread {parasitics spef} {
  estimate_parasitics -$parasitics
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# The worst slack (ps) of one kind over some of an instance's pins, at
# every corner: slack_max over its outputs (setup), or slack_min over its
# data inputs (hold)
proc rxtl_inst_slack {inst property} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$property eq "slack_max"} {
      set take [$iterm isOutputSignal]
    } else {
      set take [expr {[$iterm isInputSignal] && ![$iterm isClocked] && [$net getSigType] ne "CLOCK"}]
    }
    if {!$take} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A slower register needs more hold time as the capture end of its own
# inputs' paths: on r29's routed block, taking 844 launching registers to
# RVT lowered the worst hold slack at FF from +4.81 to +3.36 ps. So a
# launching register is taken only where its data inputs have 10 ps of hold
# slack over the target.
proc rxtl_hold_vt {label parasitics spef target guard {rounds 6}} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    # Read every path's cells first: timing a setup slack updates the
    # search, and the path ends found before it are then stale (an STA
    # abort on the kit's small example).
    set paths {}
    foreach end $ends {
      set cells {}
      set launch ""
      foreach pin [[$end path] pins] {
        set sta_inst [$pin instance]
        if {$sta_inst eq "NULL" || [$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL"} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          # The launching register is the first sequential cell; the
          # capturing one is not a candidate.
          if {$launch eq ""} {
            set launch $inst
          }
          continue
        }
        if {$inst ni $cells} {
          lappend cells $inst
        }
      }
      lappend paths [list $cells $launch]
    }
    set ends {}
    set targets [dict create]
    foreach path $paths {
      lassign $path cells launch
      set best ""
      set best_slack $guard
      foreach inst $cells {
        if {[dict exists $targets [$inst getName]] || ![rxtl_vt_swappable $inst]} {
          continue
        }
        if {[rxtl_vt_slower [[$inst getMaster] getName]] eq ""} {
          continue
        }
        set slack [rxtl_inst_slack $inst slack_max]
        if {$slack >= $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best eq "" && $launch ne "" && ![$launch isDoNotTouch]
          && ![string match *ICG* [[$launch getMaster] getName]]
          && ![dict exists $targets [$launch getName]]
          && [rxtl_vt_slower [[$launch getMaster] getName]] ne ""
          && [rxtl_inst_slack $launch slack_max] >= $guard
          && [rxtl_inst_slack $launch slack_min] >= $target + 10.0} {
        set best $launch
      }
      if {$best ne ""} {
        dict set targets [$best getName] [rxtl_vt_slower [[$best getMaster] getName]]
      }
    }
    set setup_before [sta::worst_slack -max]
    set hold_before [sta::worst_slack -min]
    set undo [dict create]
    dict for {name master} $targets {
      dict set undo $name [[[$block findInst $name] getMaster] getName]
      replace_cell $name $master
    }
    set made [dict size $targets]
    if {$made > 0} {
      rxtl_vt_reread $parasitics $spef
    }
    set setup_after [sta::worst_slack -max]
    set hold_after [sta::worst_slack -min]
    puts [format "%s round %d: %d paths under %.1f ps of hold slack, %d cells swapped, worst hold %.2f ps, worst setup %.2f ps" \
      $label $round [llength $paths] $target $made $hold_after $setup_after]
    # A round that breaks setup is undone; on the kit's small example with
    # a hold uncertainty added, the fifth and sixth rounds took setup from
    # +49.56 to -4.02 ps (several swaps in a row on shared paths).
    # A round that lowers the worst hold slack is undone too (the fourth
    # round there, 3.95 to 2.75 ps).
    if {$made > 0 && (($setup_after < 0 && $setup_after < $setup_before) || $hold_after < $hold_before)} {
      dict for {name master} $undo {
        replace_cell $name $master
      }
      rxtl_vt_reread $parasitics $spef
      puts [format "%s round %d undone: setup %.2f ps, hold %.2f ps" $label $round \
        [sta::worst_slack -max] [sta::worst_slack -min]]
      break
    }
    incr swapped $made
    # Stop when a round no longer improves the worst hold slack
    if {$made == 0 || $hold_after == $hold_before} {
      break
    }
  }
  puts [format "%s: %d cells swapped to a slower Vt" $label $swapped]
  return $swapped
}
