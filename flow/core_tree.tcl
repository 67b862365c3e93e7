# Core clock trunk

# Cells and sizes
# The flow sources this file inside a procedure, so names that the procedures
# below share are global.
set ::core_block [ord::get_db_block]
set ::core_dbu [$::core_block getDbUnitsPerMicron]
set ::core_skip_nets {}
set ::core_trunk_nets {}
set core_fanouts $::env(RXTL_CORE_FANOUTS)
set core_splits {}
if {[info exists ::env(RXTL_CORE_SPLITS)]} {
  set core_splits $::env(RXTL_CORE_SPLITS)
}
set core_masters $::env(RXTL_CORE_MASTERS)
set core_trunk_master [[ord::get_db] findMaster $::env(RXTL_CORE_TRUNK_MASTER)]
set core_trunk_step [expr {round($::env(RXTL_CORE_TRUNK_STEP) * $::core_dbu)}]
set core_leaves $::env(RXTL_CORE_LEAVES)
set core_leaf_span [expr {round($::env(RXTL_CORE_LEAF_SPAN) * $::core_dbu)}]

proc core_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc core_centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [core_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# Halve a group of clock pins across its longer side until each part fits
# its count and, if given, its span
proc core_split {iterms limit {span 0}} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [core_xy $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= $limit && ($span == 0 || max($width, $height) <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [core_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
         [core_split [lrange $sorted $half end] $limit $span]
}

# Move a point off the SRAMs and into the core
# A buffer dropped onto a macro would be legalized to the nearest free row,
# which can be tens of um away, so it goes to the nearest macro edge instead.
set ::core_macros {}
foreach inst [$::core_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::core_macros [$inst getBBox]
  }
}
proc core_free {xy} {
  lassign $xy x y
  set margin [expr {2 * $::core_dbu}]
  set core [$::core_block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach box $::core_macros {
    if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin ||
        $y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} continue
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance nx ny
      if {$nx >= [$core xMin] + $margin && $nx <= [$core xMax] - $margin &&
          $ny >= [$core yMin] + $margin && $ny <= [$core yMax] - $margin} {
        set x $nx
        set y $ny
        break
      }
    }
  }
  list $x $y
}

proc core_place {inst xy} {
  lassign [core_free $xy] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Point at a fraction of the way along an L-shaped path, x first
proc core_along {from to fraction} {
  lassign $from fx fy
  lassign $to tx ty
  set length [expr {$fraction * (abs($tx - $fx) + abs($ty - $fy))}]
  if {$length <= abs($tx - $fx)} {
    return [list [expr {round($fx + ($tx > $fx ? 1 : -1) * $length)}] $fy]
  }
  list $tx [expr {round($fy + ($ty > $fy ? 1 : -1) * ($length - abs($tx - $fx)))}]
}

proc core_net {name} {
  set net [odb::dbNet_create $::core_block $name]
  $net setSigType CLOCK
  lappend ::core_skip_nets $net
  lappend ::core_trunk_nets $net
  return $net
}

# Find the core clock select and its sinks
set port_net [$::core_block findNet core_clk]
set select ""
foreach iterm [$port_net getITerms] {
  if {[string match AO21* [[[$iterm getInst] getMaster] getName]]} {
    set select [$iterm getInst]
  }
}
if {$select eq ""} {
  utl::error FLW 950 "no clock select on core_clk"
}
# The select is SLVT, as the lane selects are: in LVT it took 29.4 ps at SS
# on the routed r29 block, the port net included.
set select_master [[ord::get_db] findMaster $::env(RXTL_CORE_SELECT_MASTER)]
if {$select_master eq "NULL"} {
  utl::error FLW 959 "no master $::env(RXTL_CORE_SELECT_MASTER)"
}
$select swapMaster $select_master
set root [[$select findITerm Y] getNet]
$root setSigType CLOCK
lappend ::core_skip_nets $root
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential]} {
    utl::error FLW 951 "[[$iterm getInst] getName] on the core_clk root is not a flop"
  }
  lappend sinks $iterm
}
utl::info FLW 952 "core_clk: [llength $sinks] flops below [$select getName]"

# Take the SRAM clock pins of core_clk from the list that post_cts.tcl hangs
# on register leaves
set ::core_srams {}
set others {}
foreach entry $::rxtl_sram_clocks {
  lassign $entry inst_name net_name
  if {$net_name eq [$root getName]} {
    lappend ::core_srams [[$::core_block findInst $inst_name] findITerm clk]
  } else {
    lappend others $entry
  }
}
set ::rxtl_sram_clocks $others
utl::info FLW 958 "core_clk: [llength $::core_srams] SRAM clock pins on leaf buffers of their own"

# Build the levels from the flops up
# Each level halves its pins into groups of at most its fanout and puts a
# buffer at the middle of each group. Hops longer than the repeater step get
# the same number of repeaters on every branch of the level, so that each
# path passes the same number of stages. With builder leaves the first
# level's nets are left to the tree builder.
set taps {}
set level 0
set repeaters 0
foreach fanout $core_fanouts master_name $core_masters {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 953 "no master $master_name"
  }
  set groups [core_split $sinks $fanout [expr {$level == 0 ? $core_leaf_span : 0}]]

  # Give each SRAM clock pin a leaf buffer of its own
  # An SRAM clock pin loads about as much as 50 flops, and hung on a leaf
  # of 28 flops it made that leaf the latest sink by 20 ps.
  if {$level == 0} {
    foreach iterm $::core_srams {
      lappend groups [list $iterm]
    }
  }
  set centres {}
  set longest 0
  foreach group $groups {
    set centre [core_free [core_centroid $group]]
    lappend centres $centre
    foreach iterm $group {
      lassign [core_xy $iterm] x y
      set longest [expr {max($longest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
  }

  # Split a group's net among buffers side by side at its centre
  # The clock wires, not the pins, load these levels: on the routed r31
  # block the quadrant buffer's net reached its near branch buffers in 40.3
  # ps and its far ones in 92.1 ps, the far ones waiting on the shared wire
  # that charges the whole net. With a level split in N, each group's
  # members are halved by place into N parts and each part gets a buffer
  # of its own at the group's centre, so that each wire carries only its
  # part's load and the number of stages stays the same.
  set split [lindex $core_splits $level]
  if {$split eq ""} {
    set split 1
  }
  set parents [llength $groups]
  if {$split > 1} {
    set parts {}
    set part_centres {}
    foreach group $groups centre $centres {
      foreach part [core_split $group [expr {int(ceil([llength $group] / double($split)))}]] {
        lappend parts $part
        lappend part_centres $centre
      }
    }
    set groups $parts
    set centres $part_centres
  }
  set hops [expr {$level == 0 || $core_trunk_step == 0 ? 0 : max(0, int(ceil($longest / double($core_trunk_step))) - 1)}]
  set next {}
  set index 0
  foreach group $groups centre $centres {
    set buffer [odb::dbInst_create $::core_block $master clkbuf_core_${level}_$index]
    core_place $buffer $centre
    set net [odb::dbNet_create $::core_block clknet_core_${level}_$index]
    $net setSigType CLOCK
    if {$level == 0 && $core_leaves eq "builder"} {
      lappend taps [$net getName]
    } else {
      lappend ::core_skip_nets $net
    }
    if {$level > 0} {
      lappend ::core_trunk_nets $net
    }
    [$buffer findITerm Y] connect $net
    set member 0
    foreach iterm $group {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set end [core_xy $iterm]
      set driver $net
      for {set hop 1} {$hop <= $hops} {incr hop} {
        set repeater [odb::dbInst_create $::core_block $master clkbuf_core_${level}_${index}_${member}_$hop]
        core_place $repeater [core_along $centre $end [expr {double($hop) / ($hops + 1)}]]
        [$repeater findITerm A] connect $driver
        set driver [core_net clknet_core_${level}_${index}_${member}_$hop]
        [$repeater findITerm Y] connect $driver
        incr repeaters
      }
      $iterm connect $driver
      incr member
    }
    lappend next [$buffer findITerm A]
    incr index
  }
  utl::info FLW 954 "core_clk level $level: [llength $groups] $master_name ($parents groups, split in $split), fanout up to $fanout, longest hop [format %.1f [expr {$longest / double($::core_dbu)}]] um, $hops repeaters a hop"
  set sinks $next
  incr level
}
if {$parents != 1} {
  utl::error FLW 955 "core_clk tree ends in $parents groups, not one root"
}
set top [lindex $sinks 0]

# Put the select at the port
set pin [[lindex [[$::core_block findBTerm core_clk] getBPins] 0] getBBox]
lassign [core_free [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]] px py
core_place $select [list $px $py]

# Run the trunk from the select to the root in repeated steps
set root_xy [core_xy $top]
set select_xy [list $px $py]
set distance [expr {abs([lindex $root_xy 0] - $px) + abs([lindex $root_xy 1] - $py)}]
set steps [expr {$core_trunk_step > 0 ? max(1, int(ceil($distance / double($core_trunk_step)))) : 0}]
set driver_net $root
for {set index 0} {$index < $steps} {incr index} {
  set buffer [odb::dbInst_create $::core_block $core_trunk_master clkbuf_core_trunk$index]
  core_place $buffer [core_along $select_xy $root_xy [expr {double($index) / $steps}]]
  [$buffer findITerm A] connect $driver_net
  set driver_net [core_net clknet_core_trunk$index]
  [$buffer findITerm Y] connect $driver_net
}
foreach root_pin $sinks {
  $root_pin connect $driver_net
}
utl::info FLW 956 "core_clk trunk: $steps [$core_trunk_master getName] over [format %.1f [expr {$distance / double($::core_dbu)}]] um, $repeaters repeaters in the levels"

# Keep the tree builder off the trunk, or hand it the leaves
foreach net $::core_skip_nets {
  cts::set_skip_clock_nets $net
}
if {$core_leaves eq "builder"} {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$taps bus_clock}"
}

# Route the trunk on M6 and M7 at double spacing
# The global router keeps every clock net that drives no register within the
# clock layers, so the trunk and the branch nets stay on M6 and M7 and the
# leaf nets route as signals. The wires keep the minimum width: the kit's
# deck bars M6 and M7 widths that are even multiples of the minimum (M6.W.3,
# M7.W.3) and wants each V5 and V6 cut as wide as its wire, so a double-width
# rule fails DRC, and the kit's extraction rules give it no less resistance.
set_routing_layers -clock M6-M7
create_ndr -name CORE_CLOCK_2S -spacing {M6:M7 *2}
foreach net $::core_trunk_nets {
  assign_ndr -ndr CORE_CLOCK_2S -net [$net getName]
}
utl::info FLW 957 "core_clk: [llength $::core_trunk_nets] trunk and branch nets on M6 and M7 at double spacing"
