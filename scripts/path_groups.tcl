# Failing paths by unit
#
#   ODB=... SDC=... LIBS="..." openroad -exit scripts/path_groups.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Name the unit of a pin by its top instance
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_lane\[\d\])} $name unit]} {
    return $unit
  }
  return top
}

# Group the failing endpoints by the units at both ends
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
array set count {}
array set worst {}
array set example {}
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "[unit_of $from] -> [unit_of $to]"
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) 0
  }
  incr count($key)
  if {$slack < $worst($key)} {
    set worst($key) $slack
    set example($key) "$from -> $to"
  }
}
puts "path groups: [llength $paths] failing endpoints"
foreach key [lsort [array names count]] {
  puts [format "%-32s %6d %9.1f  %s" $key $count($key) $worst($key) $example($key)]
}
