# Instance boxes of a database, by group

set db_file $::env(ODB)
set out_file $::env(BOXES)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $out_file w]

# Write the die
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Write every placed instance with its group
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master isFiller] || [string match "TAPCELL*" [$master getName]]} {
    continue
  } elseif {[regexp {^(g_lane|u_merge)} $name]} {
    set group lane
  } elseif {[regexp {^u_front} $name]} {
    set group front
  } elseif {[regexp {^(u_hdrq|u_arb)} $name]} {
    set group header
  } elseif {[regexp {^(u_payload|u_fab)} $name]} {
    set group payload
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
puts "layout_boxes: wrote $out_file"
