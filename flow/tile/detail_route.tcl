# MLA tile detailed route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the global route
read_db $out_dir/4_global_route.odb
read_guides $out_dir/4_global_route.guide

# Stop on overflow
# Detailed routing through an overflowed region does not converge, so any
# overflow in the congestion report ends the run here.
set handle [open $out_dir/global_route_congestion.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
if {$markers} {
  flow_fail "global route left $markers congestion markers"
}

# Route on M2 to M7
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
detailed_route -output_drc $out_dir/detail_route_drc.rpt -save_guide_updates -verbose 1

# Count what is left
set handle [open $out_dir/detail_route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "tile detailed route: $violations DRC violations left"
check_antennas -report_file $out_dir/detail_route_antenna.rpt

# Save the database
write_db $out_dir/5_route.odb
puts "tile detailed route: wrote $out_dir/5_route.odb"
