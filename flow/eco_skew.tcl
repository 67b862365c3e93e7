# Clock skew balance by Vt, for the timing ECO

# The core_clk tree is built at the tree stage on estimated wires, and its
# routed skew can differ: on r31 the tree stage estimated 46.0 ps and the
# routed block read 86.7 ps at SS, the branch buffers near a quadrant
# buffer being reached about 50 ps before the far ones on the same net.
# Here, with the routed wires extracted, the clock buffers whose registers
# are all reached early are swapped to a slower Vt of the same footprint
# (SLVT to LVT, LVT to RVT). That moves no pin and needs no new routing,
# and it raises the earliest arrivals without moving the latest one, so
# insertion stays as it is and skew falls.
#
# Each round times the late rise arrival of every register clock pin of the
# clock (as scripts/tree_figures.tcl does, over all corners loaded, so the
# slow corner's arrival counts). A buffer of the clock's tree, from the
# leaves up to the clock select, is a candidate when some register below it
# is reached earlier than the latest arrival less the target and none later
# than the latest less the guard; of a candidate and its ancestors only the
# highest is swapped, so that one buffer near the root moves a whole early
# quadrant (on r32c's global route the four root buffers, side by side,
# reached their quadrant buffers 21 ps apart). After the swap the arrivals
# are timed again: a swapped buffer that now reaches a register later than
# the latest arrival less the guard, or that took the hold slack into its
# registers or the setup slack out of them below both zero and its earlier
# value, is put back. A round that raises the skew or lowers the worst
# setup or hold slack at any corner below both its earlier value and zero
# is undone. The rounds stop when no register is under the floor or nothing
# can be swapped.

# Late rise arrival (ps, clock edge removed) of each register clock pin of
# one clock; for each buffer of its tree, the pins and registers below it;
# and each buffer's parent buffer
proc rxtl_skew_arrivals {clock} {
  sta::find_timing_cmd 1
  set arrivals [dict create]
  set drivers [dict create]
  set found [sta::find_clock $clock]
  if {$found eq "NULL"} {
    error "skew balance: no clock $clock"
  }
  set edge [$found time rise]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set worst ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - $edge) * 1e12}]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
    $paths finish
    if {$worst eq ""} {
      continue
    }
    set name [get_full_name $pin]
    dict set arrivals $name $worst
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend drivers [[$driver getInst] getName] [list $name [$iterm getInst]]
    }
  }
  # Each buffer above the leaves takes the pins of every leaf below it, up
  # to the first cell that is not a buffer (the clock select)
  set parents [dict create]
  foreach leaf [dict keys $drivers] {
    set child $leaf
    while {1} {
      set inst [[ord::get_db_block] findInst $child]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set up [[$input getNet] getFirstOutput]
      if {$up eq "NULL" || ![string match BUF* [[[$up getInst] getMaster] getName]]} {
        break
      }
      set parent [[$up getInst] getName]
      dict set parents $child $parent
      dict lappend drivers $parent {*}[dict get $drivers $leaf]
      set child $parent
    }
  }
  return [list $arrivals $drivers $parents]
}

# The clock pin names of a leaf's registers
proc rxtl_skew_pins {leaf} {
  set pins {}
  foreach entry $leaf {
    lappend pins [lindex $entry 0]
  }
  return $pins
}

# Worst hold slack over the data inputs and worst setup slack over the
# outputs of a leaf's registers (ps)
proc rxtl_skew_leaf_slacks {leaf} {
  set hold 1e30
  set setup 1e30
  foreach entry $leaf {
    set inst [lindex $entry 1]
    set hold [expr {min($hold, [rxtl_inst_slack $inst slack_min])}]
    set setup [expr {min($setup, [rxtl_inst_slack $inst slack_max])}]
  }
  return [list $hold $setup]
}

# Earliest and latest of some pins' arrivals
proc rxtl_skew_span {arrivals pins} {
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set time [dict get $arrivals $pin]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  return [list $low $high]
}

# Worst setup and hold slack over the corners loaded (ps)
proc rxtl_skew_slacks {} {
  set setup 1e30
  set hold 1e30
  foreach corner $::env(CORNERS) {
    set setup [expr {min($setup, [sta::worst_slack -scene $corner -max])}]
    set hold [expr {min($hold, [sta::worst_slack -scene $corner -min])}]
  }
  return [list $setup $hold]
}

proc rxtl_skew_vt {label parasitics spef clock target guard {rounds 4}} {
  set block [ord::get_db_block]
  set total 0
  # Buffers put back once are not tried again, so that the ones below them
  # get their turn
  set blocked [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [rxtl_skew_arrivals $clock] arrivals drivers parents
    if {[dict size $arrivals] == 0} {
      error "$label: no register clock pin of $clock is reached"
    }
    lassign [rxtl_skew_span $arrivals [dict keys $arrivals]] low high
    set floor [expr {$high - $target}]
    set ceiling [expr {$high - $guard}]
    puts [format "%s round %d: %d pins of %s, arrivals %.1f to %.1f ps, skew %.1f ps (target %.1f)" \
      $label $round [dict size $arrivals] $clock $low $high [expr {$high - $low}] $target]
    if {$low >= $floor} {
      break
    }
    lassign [rxtl_skew_slacks] setup_before hold_before
    # Clock buffers with a pin under the floor and none over the ceiling
    set undo [dict create]
    set leaf_slacks [dict create]
    dict for {name leaf} $drivers {
      lassign [rxtl_skew_span $arrivals [rxtl_skew_pins $leaf]] leaf_low leaf_high
      if {$leaf_low >= $floor || $leaf_high > $ceiling || $leaf_high >= $high || [dict exists $blocked $name]} {
        continue
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || ![string match BUF* $master]} {
        continue
      }
      set slower [rxtl_vt_slower $master]
      if {$slower eq ""} {
        continue
      }
      dict set undo $name [list $master $slower]
    }
    # Of a candidate and its ancestors, only the highest is swapped: one
    # buffer near the root then moves a whole early quadrant
    foreach name [dict keys $undo] {
      set up $name
      while {[dict exists $parents $up]} {
        set up [dict get $parents $up]
        if {[dict exists $undo $up]} {
          dict unset undo $name
          break
        }
      }
    }
    # Slacks of the candidates' registers before any swap, then the swaps
    dict for {name masters} $undo {
      dict set leaf_slacks $name [rxtl_skew_leaf_slacks [dict get $drivers $name]]
    }
    dict for {name masters} $undo {
      replace_cell $name [lindex $masters 1]
    }
    if {[dict size $undo] == 0} {
      puts "$label round $round: no clock buffer left to slow"
      break
    }
    rxtl_vt_reread $parasitics $spef
    # Put back each swap that made a pin later than the ceiling, or took
    # the hold slack into its registers or the setup slack out of them
    # below both zero and its earlier value
    lassign [rxtl_skew_arrivals $clock] after after_drivers after_parents
    set back 0
    dict for {name masters} $undo {
      lassign [rxtl_skew_span $after [rxtl_skew_pins [dict get $drivers $name]]] leaf_low leaf_high
      lassign [dict get $leaf_slacks $name] hold0 setup0
      lassign [rxtl_skew_leaf_slacks [dict get $drivers $name]] hold1 setup1
      if {$leaf_high > $ceiling || ($hold1 < 0 && $hold1 < $hold0) || ($setup1 < 0 && $setup1 < $setup0)} {
        replace_cell $name [lindex $masters 0]
        dict unset undo $name
        dict set blocked $name 1
        incr back
      }
    }
    if {$back > 0} {
      rxtl_vt_reread $parasitics $spef
      lassign [rxtl_skew_arrivals $clock] after after_drivers after_parents
    }
    lassign [rxtl_skew_span $after [dict keys $after]] low_after high_after
    lassign [rxtl_skew_slacks] setup_after hold_after
    puts [format "%s round %d: %d clock buffers slowed, %d put back, skew %.1f ps (latest %.1f), worst setup %.2f ps, worst hold %.2f ps" \
      $label $round [expr {[dict size $undo]}] $back [expr {$high_after - $low_after}] $high_after $setup_after $hold_after]
    if {[dict size $undo] == 0} {
      continue
    }
    if {$high_after - $low_after > $high - $low
        || ($setup_after < 0 && $setup_after < $setup_before)
        || ($hold_after < 0 && $hold_after < $hold_before)} {
      dict for {name masters} $undo {
        replace_cell $name [lindex $masters 0]
      }
      rxtl_vt_reread $parasitics $spef
      lassign [rxtl_skew_slacks] setup_after hold_after
      puts [format "%s round %d undone: worst setup %.2f ps, worst hold %.2f ps" $label $round $setup_after $hold_after]
      break
    }
    incr total [dict size $undo]
  }
  puts "$label: $total clock buffers of $clock slowed"
  return $total
}
