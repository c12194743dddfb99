# MLA tile port revision route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the repaired revision at the slow and fast corners
read_db $::env(TILE_REV2_ROUTE_INPUT)
read_tile_corners
set corners [list $slow_corner $fast_corner]
read_unwired_nets $out_dir/eco_rev2_unwired.txt
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)

# Route the touched nets
# A net whose wires a stopped attempt took off is added to the retried list,
# which make empties before the first attempt.
proc route_globally {} {
  global out_dir
  set_slice_master_type CORE
  global_route -allow_congestion -congestion_report_file $out_dir/eco_rev2_congestion.rpt
  set_slice_master_type BLOCK
}
set retried $out_dir/eco_rev2_retried.txt
if {![route_touched_nets $out_dir/eco_rev2_drc.rpt $::env(TILE_REV2_ROUTE_ITERATIONS) route_globally \
      $::env(TILE_REV2_RETRY) $retried]} {
  exit
}

# Check the route
# Violations that the router leaves go to sign-off's DRC, as in the base's
# detailed route, so they are counted and not held against a limit.
check_routed_nets
set violations [routing_violations $out_dir/eco_rev2_drc.rpt]
check_antennas -report_file $out_dir/eco_rev2_antenna.rpt

# Count the rerouted nets
proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}
set rerouted [lsort -unique [concat [read_names $out_dir/eco_rev2_touched.txt] [read_names $retried]]]
set report $out_dir/eco_rev2_routed.rpt
set handle [open $report w]
puts $handle "nets_rerouted [llength $rerouted]"
puts $handle "route_violations $violations"
close $handle
puts "eco: [llength $rerouted] nets rerouted, [llength [read_names $retried]] of them after a stopped attempt"

# Extract the new wires
extract_routed_parasitics $out_dir/eco_rev2.spef $corners

# Read the revision's func constraints
set ::clock_tree_built 1
foreach sdc $::env(TILE_REV2_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]

# Report slack and slew at each corner and port group
set changed [dict create]
foreach name [read_names $out_dir/eco_rev2_changed.txt] {
  dict set changed $name 1
}
report_eco_corners routed $corners {} $out_dir/eco_electrical_routed.rpt
report_eco_ports routed [port_groups] $changed $report $out_dir/eco_slew_routed.rpt
report_checks -path_delay max -to [get_ports {lat_data[*] lat_valid act_ready}] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $out_dir/eco_routed_output_paths.rpt
report_checks -path_delay max -from [get_ports {act_data[*] act_scale[*] act_valid lat_ready}] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/eco_routed_input_paths.rpt
report_checks -path_delay min -from [get_ports {act_data[*] act_scale[*] act_valid lat_ready}] \
  -group_path_count 5 -digits 1 > $out_dir/eco_routed_hold_paths.rpt
report_checks -path_delay min -to [get_ports {lat_data[*] lat_valid act_ready}] \
  -group_path_count 5 -digits 1 >> $out_dir/eco_routed_hold_paths.rpt

# Save the routed revision
write_db $out_dir/5_route.odb
puts "eco: wrote $out_dir/5_route.odb"
