# Timing ECO, last step: reroute of the changed nets, and fill

# Reads the block that eco.tcl repaired (RXTL_ECO_STOP=repaired) and
# eco_shift.tcl then repaired in the shift mode (5_4_eco_shift.odb, or
# 5_4_eco_repaired.odb with RXTL_SHIFT_HOLD_REPAIR=0), and writes
# 5_4_eco.odb. A Vt swap alone changes no cell and keeps every wire.
#
# Which nets are rerouted (RXTL_ECO_REROUTE):
# - guides (the default): the nets that the two repairs changed, against
#   the route stage's block (5_3_fillcell.odb, read in a session of its
#   own), get new guides from a global route: new nets, nets whose pins
#   changed, nets with a pin on a new, resized or moved cell, nets without
#   a wire, and the nets of pins named in 5_4_eco_route_pins.txt (below).
#   RXTL_ECO_HALO (um) adds the signal nets with a pin on a cell that near
#   a changed one. Then every wire is removed and every net is routed in
#   detail, each other net on the route stage's own guides.
# - changed: as guides, but every other net keeps its wires and RECT
#   patches, and the router works on the changed nets alone. On r33 that
#   stopped twice with DRT-1231 (a pin without access point): once on a
#   changed net, and, with that net removed too, in the router's third
#   iteration on u_front.u_aligner.res_valid[1]/D, a net that had kept its
#   wires and that the router had ripped up. Both pins fit the router
#   finding access points only for the nets that it is to route (not
#   shown in its source), so any net it rips up later could stop it.
#   make tries the reroute again, up to
#   RXTL_ECO_ROUTE_TRIES times in all, with the nets of the pins that the
#   last try's log names (5_4_eco_route_pins.txt).
# - all: every wire is removed and every net is routed from a new global
#   route. On r33 that lengthened 449 nets to over 1.5 times their
#   capacitance, a leaf clock net among them, and setup at SS fell from
#   -16.94 ps before the reroute to -191.64 ps after it.
source $::env(SCRIPTS_DIR)/load.tcl
set in 5_4_eco_shift.odb
if { !$::env(RXTL_SHIFT_HOLD_REPAIR) } {
  set in 5_4_eco_repaired.odb
}
foreach file [list $in 5_4_eco_repaired.txt 5_3_fillcell.odb] {
  if { ![file readable $::env(RESULTS_DIR)/$file] } {
    error "ECO route: cannot read $::env(RESULTS_DIR)/$file"
  }
}
set reroute guides
if { [env_var_exists_and_non_empty RXTL_ECO_REROUTE] } {
  set reroute $::env(RXTL_ECO_REROUTE)
}
if { $reroute ni {all changed guides} } {
  error "ECO route: RXTL_ECO_REROUTE is $reroute, not all, changed or guides"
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
  if { $reroute eq "all" } {
    set touched {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        lappend touched $net
      }
    }
  } else {
    set halo -1
    if { [env_var_exists_and_non_empty RXTL_ECO_HALO] } {
      set halo [ord::microns_to_dbu $::env(RXTL_ECO_HALO)]
    }
    lassign [rxtl_eco_state_apart 5_3_fillcell.odb] before_cells before_nets
    lassign [rxtl_eco_changed $block $before_cells $before_nets $halo] changed_insts touched
    puts "ECO route: [llength $changed_insts] cells new, resized or moved, [llength $touched] nets changed"
    # Nets of the pins without access point in an earlier try
    set pins_file $::env(RESULTS_DIR)/5_4_eco_route_pins.txt
    if { [file exists $pins_file] } {
      set channel [open $pins_file]
      set count 0
      foreach pin [split [string trim [read $channel]] \n] {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr { $slash - 1 }]]
        set inst [$block findInst $inst_name]
        if { $inst eq "NULL" } {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if { $inst eq "NULL" } {
          close $channel
          error "ECO route: no cell $inst_name for pin $pin of $pins_file"
        }
        set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
        if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
          close $channel
          error "ECO route: pin $pin of $pins_file has no net"
        }
        lappend touched [$iterm getNet]
        incr count
      }
      close $channel
      set touched [lsort -unique $touched]
      puts "ECO route: $count pins without access point in an earlier try, [llength $touched] nets to reroute"
    }
  }
  set count 0
  foreach net $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "ECO route: wires of $count nets removed ($reroute)"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  # The global route leaves wired nets and their guides alone, so only now
  # do the other nets lose their wires
  if { $reroute eq "guides" } {
    set count 0
    set unguided 0
    foreach net [$block getNets] {
      if { [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr count
      }
      if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr unguided
      }
    }
    puts "ECO route: wires of $count more nets removed, to be routed on their own guides"
    if { $unguided > 0 } {
      error "ECO route: $unguided nets with two pins or more have no guide"
    }
  }
  # Reroute, with a router snapshot after each iteration
  rxtl_eco_snapshots eco_snapshots
  rxtl_eco_route {}
} else {
  puts "ECO route: no cell changed, wires kept"
}

# Fill (eco.tcl removed the fillers in every case), connect, check
rxtl_eco_fill 1
rxtl_eco_write $::env(RESULTS_DIR)/5_4_eco.odb
