# Credit bus skew

set figure_name credit_skew
source [file join [file dirname [info script]] figures_load.tcl]

set launch_clock [limit RXTL_CREDIT_CLOCK core_clk]
set buses [limit RXTL_CREDIT_BUSES {cr_ph 9 cr_nph 9 cr_cplh 9 cr_pd 10 cr_npd 10 cr_cpld 10 cr_ready 1}]
set arrival_limit [limit RXTL_CREDIT_ARRIVAL_PS 800]
set skew_limit [limit RXTL_CREDIT_SKEW_PS 800]

item $tree_built "credit launch clock at $corner: $clocking"
sta::find_timing_cmd 1

# Earliest and latest arrival at one port
# Both edges of the bit count, from registers launched on the rising edge of
# the clock. The result is in seconds after that edge.
proc port_arrivals {port clock} {
  set pin [[sta::top_instance] find_pin $port]
  set edge [[sta::find_clock $clock] time rise]
  set early ""
  set late ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](min|max) (\S+) \^ } [$path tag] -> tag_side tag_clock]} continue
        if {$tag_clock ne $clock || [string match "*(clock*" [$path tag]]} continue
        set time [expr {[$path arrival] - $edge}]
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
        if {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
      }
      $paths finish
    }
  }
  list $early $late
}

foreach {bus width} $buses {
  if {$width == 1} {
    set ports [list $bus]
  } else {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend ports "$bus\[$bit\]"
    }
  }

  # Collect the bits
  set missing {}
  set early_min ""
  set late_max ""
  set late_min ""
  foreach port $ports {
    if {[get_ports -quiet $port] eq ""} {
      lappend missing $port
      continue
    }
    lassign [port_arrivals $port $launch_clock] early late
    if {$early eq "" || $late eq ""} {
      lappend missing $port
      continue
    }
    if {$early_min eq "" || $early < $early_min} {
      set early_min $early
      set early_port $port
    }
    if {$late_max eq "" || $late > $late_max} {
      set late_max $late
      set late_port $port
    }
    if {$late_min eq "" || $late < $late_min} {
      set late_min $late
    }
  }
  if {[llength $missing]} {
    item 0 "$bus at $corner: no arrival from $launch_clock at [join $missing {, }]"
    continue
  }

  # The bus can be changing from its earliest early arrival to its latest late
  # arrival, so that window is its skew.
  set skew [format %.1f [expr {[ps $late_max] - [ps $early_min]}]]
  set spread [format %.1f [expr {[ps $late_max] - [ps $late_min]}]]
  puts "$bus at $corner: $width bits, earliest [ps $early_min] ps ($early_port), latest [ps $late_max] ps ($late_port), late spread $spread ps"
  item [expr {$skew <= $skew_limit}] "$bus skew $skew ps (limit $skew_limit ps)"
  item [expr {[ps $late_max] <= $arrival_limit}] "$bus latest arrival [ps $late_max] ps (limit $arrival_limit ps)"
  puts "TABLE credit $bus $corner $width [ps $early_min] [ps $late_max] $skew $spread"
}

finish
