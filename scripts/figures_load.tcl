# Figure session setup

source [file join [file dirname [info script]] session.tcl]

# One corner per session: with several corners loaded, generated-clock
# latencies mix corners.
require_env $figure_name {RXTL_ODB RXTL_CORNER RXTL_LIBS RXTL_SDC RXTL_SET_RC}
set corner $::env(RXTL_CORNER)
require_files $figure_name [concat $::env(RXTL_LIBS) [list $::env(RXTL_ODB) $::env(RXTL_SDC) $::env(RXTL_SET_RC)]]

# Read the corner and the database
read_libraries
read_db $::env(RXTL_ODB)
set block [ord::get_db_block]
puts "$figure_name: database $::env(RXTL_ODB), corner $corner"

# Find the clock tree and the routing
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree_built [expr {$tree_buffers > 0}]

# Load parasitics
# A routed database is extracted once and the SPEF is shared by the later
# sessions, because extraction of the full block takes minutes.
set spef [expr {[info exists ::env(RXTL_SPEF)] ? $::env(RXTL_SPEF) : ""}]
set rules [expr {[info exists ::env(RXTL_RCX_RULES)] ? $::env(RXTL_RCX_RULES) : ""}]
if {$routed} {
  if {$rules eq "" || ![file readable $rules] || $spef eq ""} {
    puts "$figure_name: FAIL, a routed database needs RXTL_RCX_RULES and RXTL_SPEF"
    exit 2
  }
  if {![file readable $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef.part
    file rename -force $spef.part $spef
    puts "$figure_name: SPEF $spef written"
  }
  read_spef $spef
  set parasitics "OpenRCX extraction with [file tail $rules]"
} elseif {[info exists ::env(RXTL_FASTROUTE_TCL)] && $::env(RXTL_FASTROUTE_TCL) ne ""} {
  # A global route in the session, with the flow's layer settings, gives
  # each net the layers and detours that the global router chooses. The
  # guides file of a global route cannot serve: read_guides allows no
  # parasitic estimate from it (GRT-0008).
  require_env $figure_name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER}
  require_files $figure_name [list $::env(RXTL_FASTROUTE_TCL)]
  source $::env(RXTL_SET_RC)
  source $::env(RXTL_FASTROUTE_TCL)
  if {[catch {global_route -allow_congestion} message]} {
    puts "$figure_name: FAIL, global route: $message"
    exit 2
  }
  estimate_parasitics -global_routing
  set parasitics "estimate_parasitics -global_routing after a global route in the session ([file tail $::env(RXTL_FASTROUTE_TCL)], [file tail $::env(RXTL_SET_RC)])"
} else {
  source $::env(RXTL_SET_RC)
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement with [file tail $::env(RXTL_SET_RC)]"
}
puts "$figure_name: parasitics from $parasitics"

# Read the mode's constraints
# Port budgets that use at_mean_arrival need the built tree, as in the flow.
set ::clock_tree_built $tree_built
read_sdc $::env(RXTL_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks, $tree_buffers clock tree buffers"
} else {
  set clocking "ideal clocks, no clock tree in the database"
}
puts "$figure_name: $clocking"

# Print one item and keep the count
set passed 0
set failed 0
proc item {ok text} {
  if {$ok} {
    incr ::passed
    puts "  PASS $text"
  } else {
    incr ::failed
    puts "  FAIL $text"
  }
}

proc finish {} {
  puts "$::figure_name $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc limit {var default} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    return $::env($var)
  }
  return $default
}
