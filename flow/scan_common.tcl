# Scan helpers

namespace eval rxtl {
  variable clock_ports {core_clk hclk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
  variable async_ports {core_rst_n hresetn rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}
  variable roots
  variable ahead
  array set roots {}
  array set ahead {}
}

proc rxtl::is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc rxtl::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Return the functional clock port that a net is traced back to through
# buffers, clock gates and the clock muxes, or "" for none.
proc rxtl::clock_root {net {depth 0}} {
  variable roots
  variable clock_ports
  set key [$net getName]
  if {[info exists roots($key)]} { return $roots($key) }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} { set found [$bterm getName] }
  }
  set driver [driver $net]
  if {$found eq "" && $driver ne "" && $depth < 32} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[is_register $master]} {
      set inputs {}
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
    foreach iterm $inputs {
      set input [$iterm getNet]
      if {$input eq "NULL"} continue
      set root [clock_root $input [expr {$depth + 1}]]
      if {$root ne ""} { set found $root; break }
    }
  }
  set roots($key) $found
  return $found
}

proc rxtl::tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  return [clock_root $net]
}

proc rxtl::is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Registers and ports within a few gates ahead of a net, buffers not counted
proc rxtl::sources {net depth} {
  variable ahead
  if {$net eq "NULL"} { return {} }
  set key "[$net getName] $depth"
  if {[info exists ahead($key)]} { return $ahead($key) }
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found port [$bterm getName]
  }
  set driver [driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set step [expr {[is_buffer [$inst getMaster]] ? 0 : 1}]
    if {[is_register [$inst getMaster]]} {
      lappend found register $inst
    } elseif {$depth > 0 || !$step} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          foreach {kind item} [sources [$iterm getNet] [expr {$depth - $step}]] {
            if {[lsearch -exact $found $item] < 0} { lappend found $kind $item }
          }
        }
      }
    }
  }
  set ahead($key) $found
  return $found
}

# Registers whose D pins a net reaches within a few gates, buffers not counted
proc rxtl::readers {net depth} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } else {
      set step [expr {[is_buffer [$inst getMaster]] ? 0 : 1}]
      if {$depth == 0 && $step} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [concat $found [readers [$output getNet] [expr {$depth - $step}]]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The first stage of a synchronizer takes exactly one register of another
# tree, or one asynchronous port, within six gates, and within three gates
# feeds one register of its own tree and no other. A FIFO read register takes
# several foreign entries and is not one. A register that reads itself holds
# its value under an enable, and that loop does not count.
proc rxtl::is_sync_first_stage {inst} {
  variable async_ports
  set tree [tree $inst]
  set output [$inst findITerm QN]
  if {$output eq "NULL"} { set output [$inst findITerm Q] }
  set next {}
  foreach reader [readers [$output getNet] 3] {
    if {[$reader getName] ne [$inst getName]} { lappend next $reader }
  }
  if {[llength $next] != 1 || [tree [lindex $next 0]] ne $tree} { return 0 }
  set foreign {}
  foreach {kind item} [sources [[$inst findITerm D] getNet] 6] {
    if {$kind eq "port" && $item in $async_ports} { lappend foreign $item }
    if {$kind eq "register" && [tree $item] ne $tree} { lappend foreign [$item getName] }
  }
  return [expr {[llength [lsort -unique $foreign]] == 1}]
}
