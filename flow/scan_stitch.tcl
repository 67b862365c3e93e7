# Scan chain stitch

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(RXTL_SCAN_CHAINS)
set core_chains $::env(RXTL_CORE_CHAINS)

# Group the scan flops by clock tree
array set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set tree [rxtl::tree $inst]
  if {$tree eq ""} {
    utl::error FLW 920 "scan flop [$inst getName] has no functional clock"
  }
  lassign [$inst getLocation] x y
  lappend trees($tree) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Order flops along a serpentine of 10 um bands
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / 10.0)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Split the core tree into vertical slices of equal count
set lanes {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
set plan {}
foreach tree [concat $lanes hclk] {
  if {![info exists trees($tree)]} {
    utl::error FLW 921 "no scan flops on $tree"
  }
  lappend plan [serpentine $trees($tree)]
}
set core_flops [lsort -real -index 1 $trees(core_clk)]
set count [llength $core_flops]
for {set slice 0} {$slice < $core_chains} {incr slice} {
  set first [expr {$slice * $count / $core_chains}]
  set last [expr {($slice + 1) * $count / $core_chains - 1}]
  lappend plan [serpentine [lrange $core_flops $first $last]]
}
if {[llength $plan] != $chains} {
  utl::error FLW 922 "planned [llength $plan] chains, expected $chains"
}
if {[llength [array names trees]] != 6} {
  utl::error FLW 923 "scan flops on unexpected trees: [array names trees]"
}

# Net driven by an output, made if the output is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cell and buffers left driving nothing
proc prune {net port} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} {
    utl::error FLW 924 "$port was driven by $master [$inst getName], not by a tie cell"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs { prune $input $port }
}

# Distance from a port to a flop
proc distance {bterm inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$bterm getBBox]
  lassign [$inst getLocation] x y
  return [expr {(abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
}

# Stitch each chain from scan_in to scan_out
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach order $plan {
  # Start each chain at the end nearer its scan_in pin
  set start [$block findBTerm "scan_in\[$index\]"]
  if {[distance $start [lindex $order end]] < [distance $start [lindex $order 0]]} {
    set order [lreverse $order]
  }
  set net [$start getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # Drive scan_out from the last flop
  # The RTL ties scan_out low. The port moves to a net of its own, driven by a
  # buffer, and the tie cell and buffers that drove it go.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  $port connect $port_net
  prune $tie_net "scan_out\[$index\]"
  set last [lindex $order end]
  set drive [odb::dbInst_create $block $buffer "scan_out_buf_$index"]
  [$drive findITerm A] connect $net
  [$drive findITerm Y] connect $port_net
  lassign [$last getLocation] x y
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED
  puts "scan stitch: chain $index, [llength $order] flops"
  incr index
}
