# Before global routing

# Slew margin for the design repair after global routing
# The global route's wire estimate reads low: r29, repaired to no slew miss
# at its global route, had 173 pins over the 320 ps limit at SS once routed
# and extracted (worst 381.6 ps, 19% over). The design repair after global
# routing therefore aims 20% under the limit (RXTL_GRT_SLEW_MARGIN). Set
# here, so that it holds for this stage alone.
set ::env(SLEW_MARGIN) 20
if { [env_var_exists_and_non_empty RXTL_GRT_SLEW_MARGIN] } {
  set ::env(SLEW_MARGIN) $::env(RXTL_GRT_SLEW_MARGIN)
}
utl::info FLW 969 "design repair after global routing: slew margin $::env(SLEW_MARGIN)%"

# Setup margin for the repair after global routing
# The global route's estimate reads setup high: r33 went from -14.21 ps at
# its global route to -55.76 ps routed and extracted, r31 from -34.66 to
# -64.21 ps. The repair after global routing therefore aims above zero by
# RXTL_GRT_SETUP_MARGIN (ps), for this stage alone, so that the routed block
# needs Vt swaps rather than sizing and a second detailed route.
if { [env_var_exists_and_non_empty RXTL_GRT_SETUP_MARGIN] } {
  set ::env(SETUP_SLACK_MARGIN) $::env(RXTL_GRT_SETUP_MARGIN)
  utl::info FLW 979 "setup repair after global routing: setup margin $::env(SETUP_SLACK_MARGIN) ps"
}

# Cap setup repair after global routing
# The stock stage repairs until it stops gaining. On r22 that ran for over an
# hour and had taken setup from -187.50 to -65.58 ps at iteration 1,280 (from
# -82.68 at iteration 100), when the session ended. The timing ECO on the
# routed block (eco.tcl) repairs again with extracted wires.
if { [env_var_exists_and_non_empty RXTL_GRT_SETUP_ITERATIONS]
     && [info commands rxtl_stock_repair_timing_helper] == "" } {
  rename repair_timing_helper rxtl_stock_repair_timing_helper
  # Vt swaps by slack first (vt_swap.tcl), which move no cell and no route
  source [file join [file dirname [info script]] vt_swap.tcl]
  proc repair_timing_helper { args } {
    rxtl_vt_swap grt_vt_swap global_routing
    # An estimate from the global route leaves the nets on swapped cells
    # marked invalid, and the repair that follows stopped on it (EST-0104,
    # r30); a placement estimate clears them, and the global route's follows.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    rxtl_stock_repair_timing_helper {*}$args -setup -max_iterations $::env(RXTL_GRT_SETUP_ITERATIONS)
    # Hold repair keeps setup at zero slack, not at the setup margin, which
    # would bar hold buffers from every path within the margin.
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) 0
    rxtl_stock_repair_timing_helper {*}$args -hold -max_iterations $::env(RXTL_GRT_SETUP_ITERATIONS)
    set ::env(SETUP_SLACK_MARGIN) $setup_margin
  }
}
