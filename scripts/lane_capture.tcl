# Lane capture slack

set figure_name lane_capture
source [file join [file dirname [info script]] figures_load.tcl]

set lanes [limit RXTL_LANES {0 1 2 3}]
set port_pattern [limit RXTL_LANE_PORTS "rx_lane%s_*"]
set marker_pattern [limit RXTL_CAPTURE_MARKER "g_lane\[%s\].u_capture."]
set clock_pattern [limit RXTL_LANE_CLOCK rx_fclk%s]
set setup_limit [limit RXTL_CAPTURE_SETUP_PS 0]
set hold_limit [limit RXTL_CAPTURE_HOLD_PS 0]

# The sign-off figure needs the built tree: an ideal capture clock hides the
# lane insertion that eats into both windows.
item $tree_built "capture clocks at $corner: $clocking"

proc short {pin} {
  string map {\\ ""} [get_full_name $pin]
}

foreach lane $lanes {
  set ports [get_ports -quiet [format $port_pattern $lane]]
  set inputs {}
  foreach port $ports {
    if {[sta::port_direction $port] eq "input"} {
      lappend inputs $port
    }
  }
  if {![llength $inputs]} {
    item 0 "lane $lane at $corner: no input port [format $port_pattern $lane]"
    continue
  }
  set marker [format $marker_pattern $lane]
  puts "lane $lane at $corner: [llength $inputs] input ports"

  # Find the worst path of each side
  foreach side {max min} {
    set ends [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    set endpoints 0
    set strays 0
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      incr endpoints
      if {[string first $marker [short [$end pin]]] < 0} {
        incr strays
      }
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      item 0 "lane $lane $side at $corner: no constrained path from the lane ports"
      continue
    }
    set slack($side) [ps [$worst slack]]
    set endpoint($side) [short [$worst pin]]
    set capture_clock [sta::get_name [$worst target_clk]]
    item [expr {$strays == 0}] "lane $lane $side: $endpoints endpoints, $strays outside *$marker*"
    item [expr {$endpoints == [llength $inputs]}] \
      "lane $lane $side: one endpoint for each input port ($endpoints for [llength $inputs])"
    item [expr {$capture_clock eq [format $clock_pattern $lane]}] \
      "lane $lane $side: worst path captured by $capture_clock"
  }
  if {![info exists slack(max)] || ![info exists slack(min)]} {
    array unset slack
    continue
  }
  item [expr {$slack(max) >= $setup_limit}] \
    "lane $lane setup slack $slack(max) ps at $endpoint(max) (limit $setup_limit ps)"
  item [expr {$slack(min) >= $hold_limit}] \
    "lane $lane hold slack $slack(min) ps at $endpoint(min) (limit $hold_limit ps)"
  puts "TABLE lane $lane $corner $slack(max) $slack(min) $endpoint(max) $endpoint(min)"
  array unset slack
}

finish
