# Outline from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the mapper's buffers now
# The floorplan step would remove them after sizing the core, which left the
# utilization two points short.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFHx$drive$suffix]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_delta [expr {$scan_delta + $twin_area - $area}]
  }
}

# Size the core
# Width and height are rounded up to whole sites and rows. The margin is a
# common multiple of the row height and the M4 pitch, so macros flush with
# the core edge keep their pins on track.
set site_width 0.054
set row_height 0.27
set margin 2.16
set core_area [expr {($cell_area + $scan_delta + $macro_area) / $::env(RXTL_UTILIZATION)}]
set width [expr {sqrt($core_area / $::env(RXTL_ASPECT))}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width * $::env(RXTL_ASPECT) / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# Report the sizing
puts [format "outline: cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_delta $macro_area]
puts [format "outline: core %.3f x %.3f um at %.1f%% utilization" $width $height [expr {100.0 * $::env(RXTL_UTILIZATION)}]]
puts "outline: CORE_AREA $::env(CORE_AREA)"
puts "outline: DIE_AREA $::env(DIE_AREA)"
