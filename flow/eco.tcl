# Timing ECO on the routed block

# Repairs what setup and hold repair left after detailed routing, with the
# routed wires extracted. Swaps of Vt come first, since they move no pin
# and need no new routing: to a slower Vt on the core_clk leaf buffers that
# reach their registers early, where skew is over its aim (eco_skew.tcl),
# to a faster Vt on failing setup paths
# (vt_swap.tcl), to a slower one on paths under the hold target where setup
# allows (eco_vt.tcl). Only what they leave, and any slew or capacitance
# miss, goes to sizing, hold buffers and design repair, which are then
# legalized and rerouted. It
# reads 5_3_fillcell.odb (the route stage's end) and writes 5_4_eco.odb,
# which the finish stage reads as 5_route.odb. Func mode only. 'make eco'
# runs it in three steps, so that one reroute serves both modes: this
# script up to the legalized repair (RXTL_ECO_STOP=repaired, which writes
# 5_4_eco_repaired.odb), shift_hold.tcl on that database with the routed
# wires' SPEF (5_4_eco_shift.odb), and eco_route.tcl, which reroutes and
# fills. Run alone, without RXTL_ECO_STOP, it reroutes and fills itself.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set out $::env(RESULTS_DIR)/5_4_eco.odb
set spef $::env(RESULTS_DIR)/5_4_eco_in.spef

source [file join [file dirname [info script]] eco_common.tcl]

# Note each cell's footprint and place, and each net's pins
# A cell is changed only if its footprint (its master without the Vt) or
# its place changed: a Vt swap needs no legalization and no new routing.
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [rxtl_eco_footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before_nets [$net getName] [rxtl_eco_pins $net]
  }
}

# Give each input port that drives a flop or several cells a buffer of its own
source [file join [file dirname [info script]] port_buffers.tcl]
set port_buffers [rxtl_port_buffers]

source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] eco_vt.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]

# Skew balance settings: the clock, the skew aimed at and the guard under
# the latest arrival (ps)
set skew_clock core_clk
if { [env_var_exists_and_non_empty RXTL_ECO_SKEW_CLOCK] } {
  set skew_clock $::env(RXTL_ECO_SKEW_CLOCK)
}
set skew_target $::env(RXTL_ECO_SKEW_TARGET)
set skew_guard $::env(RXTL_ECO_SKEW_GUARD)

rxtl_extract_apart 5_3_fillcell.odb $spef
lassign [rxtl_skew_arrivals $skew_clock] arrivals drivers
lassign [rxtl_skew_span $arrivals [dict keys $arrivals]] low high
set skew_over [expr { $high - $low > $skew_target }]
puts [format "ECO before: %s skew %.1f ps (aimed at %.1f ps)" $skew_clock [expr { $high - $low }] $skew_target]
if { [rxtl_slacks before] == 0 && [rxtl_electrical before] == 0 && $port_buffers == 0 && !$skew_over } {
  puts "ECO: nothing fails, database passed on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $out
  exit
}


# Parasitics of changed nets
# Every net keeps its SPEF until repair changes it; a changed or new net is
# then estimated from RXTL_ECO_PARASITICS: global_routing (a global route in
# the session, which routes no net here since every net is wired) or
# placement (Steiner trees at the flow's wire RC). On r29 the buffering
# moves of setup repair stopped the stage in both: a load split's net whose
# route tree missed one of its seven pins (RSZ-0074, global_routing), and a
# rebuffered net whose tree reached one of three (RSZ-0074, placement, since
# rebuffering builds its tree from the global route either way). Sizing and
# hold buffers under global_routing ran through (r29: setup -105.40 to
# -75.28 ps, 748 hold buffers).
set parasitics global_routing
if { [env_var_exists_and_non_empty RXTL_ECO_PARASITICS] } {
  set parasitics $::env(RXTL_ECO_PARASITICS)
}
if { $parasitics ni {global_routing placement} } {
  error "ECO: RXTL_ECO_PARASITICS is $parasitics, not global_routing or placement"
}
# Either way the session needs a global route: without one, the first Vt
# swap crashed in the global router's database callback (r29).
# An estimate from the global route leaves nets that the port buffers or the
# Vt swaps changed marked invalid, and the next repair stops on them
# (EST-0104, r30); a placement estimate first clears them.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -placement
estimate_parasitics -$parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Vt swaps, outside the incremental global route
# On the kit's small example (gcd, routed, outside the repository), 40
# swaps by replace_cell kept every wire, and 40 more made inside
# 'global_route -start_incremental' lost their nets' wires at
# '-end_incremental' (111 nets unrouted).
# On the extracted block a round takes about five minutes, since the SPEF is
# read again at each corner, and on r29 the third setup round gained 16 of
# 2,495 endpoints: two rounds unless RXTL_VT_SWAP_ROUNDS says otherwise.
if { ![info exists ::env(RXTL_VT_SWAP_ROUNDS)] || $::env(RXTL_VT_SWAP_ROUNDS) eq "" } {
  set ::env(RXTL_VT_SWAP_ROUNDS) 2
}
# Skew first, since it moves the clock arrivals that both swaps time against
if { $skew_over } {
  rxtl_skew_vt eco_skew_vt $parasitics $spef $skew_clock $skew_target $skew_guard
}
rxtl_vt_swap eco_vt_swap $parasitics $spef
# Hold: paths under the flow's hold margin, swapping only cells with at
# least RXTL_ECO_HOLD_VT_GUARD ps (default 30) of setup slack
set hold_guard 30.0
if { [env_var_exists_and_non_empty RXTL_ECO_HOLD_VT_GUARD] } {
  set hold_guard $::env(RXTL_ECO_HOLD_VT_GUARD)
}
rxtl_hold_vt eco_hold_vt $parasitics $spef $::env(HOLD_SLACK_MARGIN) $hold_guard
estimate_parasitics -placement
estimate_parasitics -$parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# Port buffers need legalizing, so they go the repair's way too
set repair [expr { [rxtl_slacks vt_swaps] > 0 }]
set repair [expr { [rxtl_electrical vt_swaps] > 0 || $repair || $port_buffers > 0 }]

# A trial can stop here (RXTL_ECO_STOP=vt), before any repair
if { [info exists ::env(RXTL_ECO_STOP)] && $::env(RXTL_ECO_STOP) eq "vt" } {
  puts "ECO: stopped after the Vt swaps (RXTL_ECO_STOP), nothing written"
  exit
}

# Repair what the swaps left
# Setup repair is capped (RXTL_ECO_SETUP_ITERATIONS). Since every net it
# changes is rerouted after it (below), it may buffer, clone and split loads as well
# as resize and swap: its default is the resizer's full move sequence. On
# r33 the sizing-only sequence (vt_swap,sizeup,swap, still available through
# RXTL_ECO_SETUP_SEQUENCE) stopped at -31.19 ps on u_hdrq_np.ring[3][39]
# after 81 resizes. Design repair then mends slew and capacitance misses
# with the extracted wires.
set fillers_removed 0
if { $repair } {
  remove_fillers
  set fillers_removed 1
  if { $parasitics == "global_routing" } {
    global_route -start_incremental
  }
  set setup_iters 300
  if { [env_var_exists_and_non_empty RXTL_ECO_SETUP_ITERATIONS] } {
    set setup_iters $::env(RXTL_ECO_SETUP_ITERATIONS)
  }
  set setup_sequence ""
  if { [info exists ::env(RXTL_ECO_SETUP_SEQUENCE)] } {
    set setup_sequence $::env(RXTL_ECO_SETUP_SEQUENCE)
  }
  set setup_args [list -setup -max_iterations $setup_iters -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose]
  if { $setup_sequence != "" } {
    lappend setup_args -sequence $setup_sequence
  }
  if { [sta::worst_slack -max] < 0 } {
    log_cmd repair_timing {*}$setup_args
    puts "ECO after setup repair: [rxtl_slacks setup_repair] corners fail"
  }
  if { [rxtl_electrical setup_repair] > 0 } {
    repair_design_helper
    rxtl_electrical design_repair
  }
  repair_timing_helper -hold
}

# Legalize new and resized cells only
# After Vt swaps alone nothing moved, and nothing is legalized.
set held {}
if { $repair } {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before_cells $name]
         && [lindex [dict get $before_cells $name] 0] == [rxtl_eco_footprint $inst]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set legal [expr { ![catch { detailed_placement }] }]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # Let every cell move if the new ones found no room between held ones
  if { !$legal } {
    puts "ECO: legalizing with every cell free to move"
    set held {}
    detailed_placement
  }
}

# In three steps (RXTL_ECO_STOP=repaired), stop before any wire changes
# Fillers go in every case, so that eco_route.tcl fills alike. The note
# tells eco_route.tcl whether repair changed cells (a Vt swap changes none)
# and how many cells there were, so that it can tell whether shift-mode
# repair added any.
if { [info exists ::env(RXTL_ECO_STOP)] && $::env(RXTL_ECO_STOP) eq "repaired" } {
  if { !$fillers_removed } {
    remove_fillers
  }
  rxtl_slacks repaired
  set channel [open $::env(RESULTS_DIR)/5_4_eco_repaired.txt w]
  puts $channel [list repair $repair cells [llength [$block getInsts]]]
  close $channel
  write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  puts "ECO: stopped after repair (RXTL_ECO_STOP), wrote 5_4_eco_repaired.odb"
  exit
}

# Find the nets to reroute
# RXTL_ECO_REROUTE=changed reroutes the nets that repair changed, as
# eco_route.tcl does, with the signal nets of the cells within RXTL_ECO_HALO
# um (default 1.0 here) of a changed cell; all (the default when run
# alone) reroutes every net from new guides. On the kit's small example
# (gcd with a 260 ps clock, outside the repository), the router, given only
# the changed nets and their neighbours', broke the connectivity of 6 to 16
# nets it had not been given (checkConnectivity break), with a halo of 0 or
# 1 um and with or without the incremental global route; rerouting every
# net routed clean (52, 10, 8, 0 violations). With no cell and no net
# changed (Vt swaps alone) nothing is rerouted.
set halo [ord::microns_to_dbu 1.0]
if { [env_var_exists_and_non_empty RXTL_ECO_HALO] } {
  set halo [ord::microns_to_dbu $::env(RXTL_ECO_HALO)]
}
set reroute all
if { [info exists ::env(RXTL_ECO_REROUTE)] && $::env(RXTL_ECO_REROUTE) ne "" } {
  set reroute $::env(RXTL_ECO_REROUTE)
}
if { $reroute ni {all changed} } {
  error "ECO: RXTL_ECO_REROUTE is $reroute, not all or changed"
}
lassign [rxtl_eco_changed $block $before_cells $before_nets $halo] changed_insts touched
set changed_nets [llength $touched]
if { $reroute eq "all" } {
  set touched {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      lappend touched $net
    }
  }
}
if { [llength $changed_insts] == 0 && $changed_nets == 0 } {
  set reroute none
  set touched {}
}
puts "ECO: [llength $held] cells held in place, [llength $changed_insts] changed, $changed_nets nets changed or near a changed cell, [llength $touched] nets to reroute ($reroute)"

# A trial can stop here (RXTL_ECO_STOP=route), before any wire changes
if { [info exists ::env(RXTL_ECO_STOP)] && $::env(RXTL_ECO_STOP) eq "route" } {
  rxtl_slacks repaired
  puts "ECO: stopped before routing (RXTL_ECO_STOP), nothing written"
  exit
}

# Route the changed nets globally
# The incremental global route gives new guides to the nets that repair
# created or changed. A full global route after it then routes every net
# without wires, since it leaves wired nets alone: with the incremental one
# alone, a net beside a moved cell kept guides that missed its pin (DRT-0206
# on the kit's small example).
if { $reroute ne "none" } {
  foreach net $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  if { $parasitics == "global_routing" } {
    global_route -end_incremental
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)

  # Reroute, with a router snapshot after each iteration
  rxtl_eco_snapshots eco_snapshots
  rxtl_eco_route {}
}

# Fill, connect, check
rxtl_eco_fill $fillers_removed

rxtl_eco_write $out
