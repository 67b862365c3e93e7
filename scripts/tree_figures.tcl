# Clock tree figures

set figure_name tree_figures
source [file join [file dirname [info script]] figures_load.tcl]

set core_clock [limit RXTL_CORE_CLOCK core_clk]
set lane_clocks [limit RXTL_LANE_CLOCKS {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}]
set core_insertion_limit [limit RXTL_CORE_INSERTION_PS 350]
set core_skew_limit [limit RXTL_CORE_SKEW_PS 80]
set lane_insertion_limit [limit RXTL_LANE_INSERTION_PS 120]
set lane_skew_limit [limit RXTL_LANE_SKEW_PS 20]
set balance_ratio [limit RXTL_BALANCE_RATIO 0.5]

# Collect the late rise latency of every register clock pin
# Latency is the late (max) arrival of the rising clock edge, with the SDC's
# derates, so insertion and skew are both taken from the same analysis side.
sta::find_timing_cmd 1
set latency {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set name [string map {\\ ""} [get_full_name $inst]]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} continue
    set clock_edge [[sta::find_clock $clock] time rise]
    set time [expr {[$path arrival] - $clock_edge}]
    if {![dict exists $latency $clock $name] || $time > [dict get $latency $clock $name]} {
      dict set latency $clock $name $time
    }
  }
  $paths finish
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macro_pins $name
  }
}

# Count the SRAMs in the database, which need not show up as registers
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}

proc spread {times} {
  set sorted [lsort -real [dict values $times]]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}] [llength $sorted]
}

proc extreme {times value} {
  dict for {name time} $times {
    if {$time == $value} {
      return $name
    }
  }
}

# Measure the core tree
if {![dict exists $latency $core_clock]} {
  item 0 "$core_clock at $corner: no register clock pin is reached"
  finish
}
set core [dict get $latency $core_clock]
lassign [spread $core] core_min core_max core_mean core_sinks

# Print latencies only from a built tree, because an ideal clock's arrivals
# at the sinks mean nothing
puts "$core_clock at $corner: $core_sinks sinks"
if {$tree_built} {
  puts "  latency [ps $core_min] to [ps $core_max] ps, mean [ps $core_mean] ps"
  puts "  earliest [extreme $core $core_min]"
  puts "  latest   [extreme $core $core_max]"
}
set core_macros 0
foreach name $macro_pins {
  if {[dict exists $core $name]} {
    incr core_macros
  }
}
item [expr {$core_macros == $macros}] "$core_clock reaches $core_macros of $macros SRAM clock pins"
set core_skew [format %.1f [expr {[ps $core_max] - [ps $core_min]}]]
puts "FIGURE ${core_clock}_sinks $core_sinks"
if {$tree_built} {
  item [expr {[ps $core_max] <= $core_insertion_limit}] \
    "$core_clock insertion [ps $core_max] ps (limit $core_insertion_limit ps)"
  item [expr {$core_skew <= $core_skew_limit}] "$core_clock skew $core_skew ps (limit $core_skew_limit ps)"
  puts "FIGURE ${core_clock}_insertion_ps [ps $core_max]"
  puts "FIGURE ${core_clock}_skew_ps $core_skew"
} else {
  item 0 "$core_clock insertion and skew at $corner: not measured, the database has no clock tree"
}

# Measure each lane tree
set balance_limit [format %.1f [expr {$balance_ratio * [ps $core_mean]}]]
foreach clock $lane_clocks {
  set lane [string index $clock end]
  if {![dict exists $latency $clock]} {
    item 0 "$clock at $corner: no register clock pin is reached"
    continue
  }
  set sinks [dict get $latency $clock]
  lassign [spread $sinks] lane_min lane_max lane_mean lane_sinks
  puts "$clock at $corner: $lane_sinks sinks"
  puts "FIGURE ${clock}_sinks $lane_sinks"

  # Pick the capture flops by name
  set marker [format [limit RXTL_CAPTURE_MARKER "g_lane\[%s\].u_capture."] $lane]
  set capture {}
  set strays 0
  dict for {clock_name pins} $latency {
    dict for {name time} $pins {
      if {[string first $marker $name] < 0} continue
      if {$clock_name eq $clock} {
        dict set capture $name $time
      } else {
        incr strays
      }
    }
  }
  item [expr {$strays == 0}] "$clock: $strays capture flops clocked by another clock"
  if {![dict size $capture]} {
    item 0 "$clock: no capture flop named *$marker*"
    continue
  }
  lassign [spread $capture] capture_min capture_max capture_mean capture_count
  set capture_skew [format %.1f [expr {[ps $capture_max] - [ps $capture_min]}]]
  puts "  $capture_count capture flops"
  puts "FIGURE ${clock}_capture_flops $capture_count"
  if {!$tree_built} {
    item 0 "$clock insertion and skew at $corner: not measured, the database has no clock tree"
    continue
  }
  puts "  latency [ps $lane_min] to [ps $lane_max] ps, capture flops [ps $capture_min] to [ps $capture_max] ps"
  item [expr {[ps $lane_max] <= $lane_insertion_limit}] \
    "$clock insertion [ps $lane_max] ps (limit $lane_insertion_limit ps)"
  item [expr {$capture_skew <= $lane_skew_limit}] \
    "$clock capture skew $capture_skew ps (limit $lane_skew_limit ps)"
  puts "FIGURE ${clock}_insertion_ps [ps $lane_max]"
  puts "FIGURE ${clock}_capture_skew_ps $capture_skew"

  # Compare with the core tree
  # A lane tree counts as balanced to the core tree when its latest sink
  # reaches half of the core tree's mean latency.
  item [expr {[ps $lane_max] < $balance_limit}] \
    "$clock not balanced to $core_clock: insertion [ps $lane_max] ps below $balance_limit ps ($balance_ratio of the $core_clock mean)"
}

finish
