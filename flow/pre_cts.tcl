# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that
# carries the trunks (19 ohm/um), which inflates insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the flops. post_cts.tcl joins each pin to the register tree.
set ::rxtl_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "SRAM [$inst getName] has no clock net"
  }
  lappend ::rxtl_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 931 "[llength $::rxtl_sram_clocks] SRAM clock pins taken off the tree"
