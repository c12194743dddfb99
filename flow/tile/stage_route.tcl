# MLA tile route of the nets that an ECO stage touched

# The calling stage sets stage and routed, and has read the platform,
# check, ECO, wire, timing and stage procedures. The route reads
# TILE_ROUTE_INPUT, and a stopped attempt writes TILE_ROUTE_RETRY.

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the edited database at the slow and fast corners
read_db $::env(TILE_ROUTE_INPUT)
read_tile_corners
set corners [list $slow_corner $fast_corner]
read_unwired_nets $out_dir/${routed}_unwired.txt
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)

# Route the nets without wires
# The slices are typed CORE while the global router builds its grid, so
# that M7 over them stays free.
proc route_globally {} {
  global out_dir stage
  set_slice_master_type CORE
  global_route -allow_congestion -congestion_iterations $::env(TILE_ROUTE_ROUNDS) \
    -congestion_report_file $out_dir/${stage}_congestion.rpt
  set_slice_master_type BLOCK
}
if {$::env(TILE_ROUTE_ATTEMPT) == 1} {
  route_globally
}
if {![route_touched_nets $out_dir/${stage}_drc.rpt $::env(TILE_ROUTE_ITERATIONS) route_globally \
      $::env(TILE_ROUTE_RETRY)]} {
  exit
}

# Check the route
check_routed_nets
set violations [routing_violations $out_dir/${stage}_drc.rpt]
if {$violations && $::env(TILE_ROUTE_ATTEMPT) < $::env(TILE_ECO_ROUTE_ATTEMPTS)
    && [reroute_violating_nets $out_dir/${stage}_drc.rpt route_globally $::env(TILE_ROUTE_RETRY)]} {
  exit
}
if {$violations > $::env(TILE_ECO_VIOLATION_LIMIT)} {
  write_db $out_dir/${routed}_failed.odb
  flow_fail "$stage: $violations routing violations, over the limit of $::env(TILE_ECO_VIOLATION_LIMIT)"
}
check_antennas -report_file $out_dir/${stage}_antenna.rpt
puts "wires: [llength [covered_stub_nets]] nets end in a covered segment"

# Save
write_db $out_dir/$routed.odb
write_tile_status $stage
puts "tile $stage: wrote $out_dir/$routed.odb"

# Extract the new wires
extract_routed_parasitics $out_dir/$routed.spef $corners

# Report slack and slew at each corner
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_in[*]}]
set test_ports [get_ports {scan_en test_mode}]
report_eco_corners routed $corners $test_ports $out_dir/${stage}_electrical_routed.rpt
set_case_analysis 0 $test_ports
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $out_dir/${stage}_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $out_dir/${stage}_hold_paths.rpt
unset_case_analysis $test_ports
