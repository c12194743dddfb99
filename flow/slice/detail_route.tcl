# Slice detailed routing

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Read the global route
read_platform_liberty $slow_corner
read_db $build_dir/5_1_grt.odb

# Route M2 to M6
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS) -save_guide_updates -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $report_dir/5_2_antenna.rpt

# Save
write_db $build_dir/5_2_route.odb
puts "drt: wrote $build_dir/5_2_route.odb"
