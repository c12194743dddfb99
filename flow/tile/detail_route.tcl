# MLA tile detailed route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the global route
read_db $out_dir/4_global_route.odb
read_guides $out_dir/4_global_route.guide

# Stop on overflow beyond the limit
# Detailed routing through an overflowed region may not converge, so more
# congested gcells than TILE_ROUTE_OVERFLOW_LIMIT end the run here. The
# first full pass routes through the port strip's few hundred.
set handle [open $out_dir/global_route_congestion.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "tile detailed route: global route left $markers congested gcells"
if {$markers > $::env(TILE_ROUTE_OVERFLOW_LIMIT)} {
  flow_fail "global route left $markers congested gcells, over the limit of $::env(TILE_ROUTE_OVERFLOW_LIMIT)"
}

# Route on M2 to M7
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
# Stop after TILE_ROUTE_ITERATIONS iterations
# On the first pass the iterations after the fifth ran on one or two
# workers, up to 11 minutes each, and removed few violations, so the rest
# are left to sign-off's DRC.
detailed_route -output_drc $out_dir/detail_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(TILE_ROUTE_ITERATIONS)

# Count what is left
set handle [open $out_dir/detail_route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "tile detailed route: $violations DRC violations left"
check_antennas -report_file $out_dir/detail_route_antenna.rpt

# Save the database
write_db $out_dir/5_route.odb
puts "tile detailed route: wrote $out_dir/5_route.odb"
