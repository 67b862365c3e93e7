# Useful skew by Vt, for the Vt trim

# A failing setup endpoint whose register is clocked early gains time if
# the leaf buffer that clocks it is swapped to a slower Vt of the same
# footprint (LVT to RVT): that moves no pin and needs no new routing. Every
# register on that leaf is then clocked later, which takes setup slack from
# the paths it launches and hold slack from the paths it captures. On r33's
# routed block the worst path (u_front.u_aligner.pay_count[8] to
# u_payload.macro_wdata_q[432]) had its launch register reached 50.2 ps
# after its capture register.
#
# Each round takes the leaf buffers of the failing setup endpoints (one
# path an endpoint), and swaps those whose registers all have at least
# GUARD ps of hold slack at their data inputs and of setup slack at their
# outputs, at every corner loaded. After the swaps it times again and puts
# back each swap that took its registers' hold or launch setup slack below
# both zero and its earlier value, or the slew at its registers' clock pins
# above SLEW_LIMIT ps at any corner loaded (sign-off's clock slew limit is
# 60 ps at TT, and the slow corner's slews are the higher). A round that
# lowers the worst setup or
# hold slack below both zero and its earlier value is undone. Only the
# func mode is timed here: hold of the scan inputs in the shift mode is not
# checked by this step, and sign-off's timing reads it.
# Worst slew (ps, over the corners loaded) at some clock pins
proc rxtl_useful_skew_slew {pins} {
  set worst 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "useful skew: no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc rxtl_useful_skew {label parasitics spef guard slew_limit {rounds 3}} {
  set block [ord::get_db_block]
  set total 0
  set blocked [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [rxtl_skew_slacks] setup_before hold_before
    if {$setup_before >= 0} {
      break
    }
    # Leaf buffers of the failing endpoints' registers, with their registers
    set leaves [dict create]
    set leaf_pins [dict create]
    set endpoints 0
    foreach path_end [find_timing_paths -path_delay max -slack_max -0.001 \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      incr endpoints
      set iterm [sta::sta_to_db_pin [$path_end pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      foreach clock_iterm [$inst getITerms] {
        set net [$clock_iterm getNet]
        if {$net eq "NULL" || ![$clock_iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set leaf [$driver getInst]
        set name [$leaf getName]
        if {[dict exists $leaves $name] || [dict exists $blocked $name] || [$leaf isDoNotTouch]
            || ![string match BUF* [[$leaf getMaster] getName]]} {
          continue
        }
        set registers {}
        set clock_pins {}
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
            lappend registers [$sink getInst]
            lappend clock_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
          }
        }
        dict set leaves $name $registers
        dict set leaf_pins $name $clock_pins
      }
    }
    # Candidates: a slower Vt exists and every register has the guard
    set swaps [dict create]
    set slacks [dict create]
    set short_hold 0
    set short_setup 0
    set no_vt 0
    dict for {name registers} $leaves {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set slower [rxtl_vt_slower $master]
      if {$slower eq ""} {
        incr no_vt
        continue
      }
      set hold 1e30
      set setup 1e30
      foreach register $registers {
        set hold [expr {min($hold, [rxtl_inst_slack $register slack_min])}]
        set setup [expr {min($setup, [rxtl_inst_slack $register slack_max])}]
      }
      incr short_hold [expr {$hold < $guard}]
      incr short_setup [expr {$setup < $guard}]
      if {$hold < $guard || $setup < $guard} {
        continue
      }
      dict set swaps $name [list $master $slower]
      dict set slacks $name [list $hold $setup]
    }
    puts [format "%s round %d: %d failing endpoints, %d leaf buffers, %d with %.1f ps of hold and launch slack (%d without a slower Vt, %d short of hold, %d of launch setup)" \
      $label $round $endpoints [dict size $leaves] [dict size $swaps] $guard $no_vt $short_hold $short_setup]
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {name masters} $swaps {
      replace_cell $name [lindex $masters 1]
    }
    rxtl_vt_reread $parasitics $spef
    # Put back each swap that took its registers' slack below zero
    set back 0
    dict for {name masters} $swaps {
      set hold 1e30
      set setup 1e30
      foreach register [dict get $leaves $name] {
        set hold [expr {min($hold, [rxtl_inst_slack $register slack_min])}]
        set setup [expr {min($setup, [rxtl_inst_slack $register slack_max])}]
      }
      lassign [dict get $slacks $name] hold0 setup0
      set slew [rxtl_useful_skew_slew [dict get $leaf_pins $name]]
      if {($hold < 0 && $hold < $hold0) || ($setup < 0 && $setup < $setup0) || $slew > $slew_limit} {
        replace_cell $name [lindex $masters 0]
        dict unset swaps $name
        dict set blocked $name 1
        incr back
      }
    }
    if {$back > 0} {
      rxtl_vt_reread $parasitics $spef
    }
    lassign [rxtl_skew_slacks] setup_after hold_after
    puts [format "%s round %d: %d leaf buffers slowed, %d put back, worst setup %.2f ps (%.2f before), worst hold %.2f ps (%.2f before)" \
      $label $round [dict size $swaps] $back $setup_after $setup_before $hold_after $hold_before]
    if {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)} {
      dict for {name masters} $swaps {
        replace_cell $name [lindex $masters 0]
      }
      rxtl_vt_reread $parasitics $spef
      puts "$label round $round undone"
      break
    }
    foreach name [dict keys $swaps] {
      dict set blocked $name 1
    }
    incr total [dict size $swaps]
  }
  puts "$label: $total leaf buffers slowed"
  return $total
}
