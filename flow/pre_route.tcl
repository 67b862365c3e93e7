# Before detailed routing

# Save the database after each router iteration
# Detailed routing of the full block takes hours, longer than the machine
# may stay up. The router writes its database after each iteration to
# RESULTS_DIR/drt_snapshots/drt_iterN.odb, so that 'make route-resume'
# continues from the last of them instead of from the global route. A
# resumed run writes its own into a folder named after its starting point.
if { [env_var_equals RXTL_ROUTE_SNAPSHOTS 1] } {
  set rxtl_snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
  if { [env_var_exists_and_non_empty RXTL_ROUTE_SNAPSHOT_DIR] } {
    set rxtl_snapshot_dir $::env(RXTL_ROUTE_SNAPSHOT_DIR)
  }
  file mkdir $rxtl_snapshot_dir
  detailed_route_debug -snapshot_dir $rxtl_snapshot_dir
  set_debug_level DRT snapshot 1
  puts "Router snapshots: $rxtl_snapshot_dir"
}
