# Scan flop swap

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Pick the flops to swap
# Flops with an asynchronous reset have no scan twin and stay as they are, as
# do synchronizer first stages, so that no chain shifts into one.
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
  if {[rxtl::is_sync_first_stage $inst]} {
    incr kept
    continue
  }
  lappend swaps $inst [$db findMaster SDFHx$drive$suffix]
}
puts "scan swap: [expr {[llength $swaps] / 2}] flops to swap, $kept synchronizer first stages kept"

# Replace each flop by its scan twin
# The scan enables are gathered on a net of their own and merged into scan_en
# at the end, because each connection made straight to scan_en takes time in
# proportion to its fanout.
set enables [odb::dbNet_create $block rxtl_scan_swap_se]
foreach {inst master} $swaps {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] $net
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enables
}
$scan_en mergeNet $enables
puts "scan swap: done"
