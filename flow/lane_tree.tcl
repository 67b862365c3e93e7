# Lane clock trees

# Cells and sizes
# The flow sources this file inside a procedure, so names that the procedures
# below share are global.
# Six bands keep each trunk buffer near 45 fF, and a gate clone drives at most
# 40 flops. Ten bands gained nothing, as the root buffer's load grew (r19).
set ::lane_block [ord::get_db_block]
set lane_root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set lane_trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set lane_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set lane_bands 6
set lane_gate_fanout 40
set ::lane_skip_nets {}

proc lane_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc lane_centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [lane_pin_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# Halve a group of clock pins across its longer side until each part fits
proc lane_split {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [lane_pin_xy $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [lane_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [lane_split [lrange $sorted $half end] $limit]
}

proc lane_place {inst xy} {
  lassign $xy x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc lane_band_of {y cuts} {
  set band 0
  foreach cut $cuts {
    if {$y >= $cut} {
      incr band
    }
  }
  return $band
}

proc lane_net {name} {
  set net [odb::dbNet_create $::lane_block $name]
  $net setSigType CLOCK
  lappend ::lane_skip_nets $net
  return $net
}

foreach lane {0 1 2 3} {
  set port_net [$::lane_block findNet rx_fclk$lane]
  set select ""
  foreach iterm [$port_net getITerms] {
    if {[string match AO21* [[[$iterm getInst] getMaster] getName]]} {
      set select [$iterm getInst]
    }
  }
  if {$select eq ""} {
    utl::error FLW 940 "no clock select on rx_fclk$lane"
  }
  set root [[$select findITerm Y] getNet]
  $root setSigType CLOCK
  lappend ::lane_skip_nets $root

  # Sort the root's pins into flops and entry clock gates
  set flops {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } elseif {[$master isSequential]} {
      lappend flops $iterm
    } else {
      utl::error FLW 941 "[[$iterm getInst] getName] on the rx_fclk$lane root is neither a flop nor a clock gate"
    }
  }

  # Cut the lane into bands of equal sink count along its height
  set sinks $flops
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [lane_pin_xy $iterm] 1] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set cuts {}
  for {set band 1} {$band < $lane_bands} {incr band} {
    lappend cuts [lindex $keyed [expr {$band * [llength $keyed] / $lane_bands}] 0]
  }

  # Move the clock select to the middle of the lane with one root buffer
  # The select is an AO21x2, so the wire from the pin edge is left to the
  # port's driver and the select sees only the root buffer.
  set middle [lane_centroid $sinks]
  lane_place $select $middle
  set root_buffer [odb::dbInst_create $::lane_block $lane_root_master clkbuf_lane${lane}_root]
  lane_place $root_buffer $middle
  foreach iterm $flops {
    $iterm disconnect
  }
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
  [$root_buffer findITerm A] connect $root
  set root_net [lane_net clknet_lane${lane}_root]
  [$root_buffer findITerm Y] connect $root_net

  # Clone the driver of the select's functional enable next to the select
  # The shared enable net crosses the die at over 1.7 ns of transition. Though
  # held by case analysis, its slew still reaches the select output and slows
  # the root buffer.
  set enable_pin [$select findITerm A1]
  set enable_net [$enable_pin getNet]
  set driver [$enable_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 943 "no driver on the enable of the rx_fclk$lane select"
  }
  set source [$driver getInst]
  set copy [odb::dbInst_create $::lane_block [$source getMaster] "[$source getName]_lane$lane"]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $::lane_block "[$enable_net getName]_lane$lane"]
  [$copy findITerm [[$driver getMTerm] getName]] connect $net
  $enable_pin disconnect
  $enable_pin connect $net
  lane_place $copy $middle

  # Place one trunk buffer at the middle of each band
  set band_sinks [dict create]
  foreach entry $keyed {
    dict lappend band_sinks [lane_band_of [lindex $entry 0] $cuts] [lindex $entry 1]
  }
  set trunks {}
  for {set band 0} {$band < $lane_bands} {incr band} {
    set buffer [odb::dbInst_create $::lane_block $lane_trunk_master clkbuf_lane${lane}_trunk$band]
    lane_place $buffer [lane_centroid [dict get $band_sinks $band]]
    [$buffer findITerm A] connect $root_net
    set net [lane_net clknet_lane${lane}_trunk$band]
    [$buffer findITerm Y] connect $net
    lappend trunks $net
  }

  # Hang the ungated flops on their band's trunk
  foreach iterm $flops {
    set band [lane_band_of [lindex [lane_pin_xy $iterm] 1] $cuts]
    $iterm connect [lindex $trunks $band]
  }

  # Clone each entry gate next to every group of its flops
  # The clones share the original's enable and test enable, so each one
  # gates exactly the same cycles.
  set clones 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set inputs {}
    foreach iterm [$gate getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
        lappend inputs $name [$iterm getNet]
      }
    }
    set groups {}
    for {set band 0} {$band < $lane_bands} {incr band} {
      set members {}
      foreach iterm [dict get $band_sinks $band] {
        if {[$iterm getNet] eq $gated} {
          lappend members $iterm
        }
      }
      if {[llength $members]} {
        foreach group [lane_split $members $lane_gate_fanout] {
          lappend groups [list $band $group]
        }
      }
    }
    set index 0
    foreach entry $groups {
      lassign $entry band group
      if {$index == 0} {
        set clone $gate
        $clone swapMaster $lane_gate_master
        set net $gated
        $net setSigType CLOCK
        lappend ::lane_skip_nets $net
      } else {
        set clone [odb::dbInst_create $::lane_block $lane_gate_master "[$gate getName]_clone$index"]
        foreach {pin input} $inputs {
          [$clone findITerm $pin] connect $input
        }
        set net [lane_net "[$gated getName]_clone$index"]
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      lane_place $clone [lane_centroid $group]
      set clock_pin [$clone findITerm CLK]
      if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
      }
      $clock_pin connect [lindex $trunks $band]
      incr index
    }
  }
  utl::info FLW 942 "rx_fclk$lane: [llength $flops] flops and [llength $gates] entry gates on $lane_bands trunk buffers, $clones gate clones"
}

# Keep the tree builder off the lane nets
foreach net $::lane_skip_nets {
  cts::set_skip_clock_nets $net
}
