# Slice route after the repair

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common wires.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Read the repaired database at every corner
read_platform_liberty $all_corners
read_db $::env(SLICE_ECO_ROUTE_INPUT)
read_unwired_nets $build_dir/6_1_eco_unwired.txt
restore_guides $build_dir/6_1_eco_guides.txt
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15

# Route the touched nets
proc route_globally {} {
  global report_dir
  global_route -congestion_report_file $report_dir/6_1_eco_congestion.rpt
}
if {![route_touched_nets $report_dir/6_1_eco_drc.rpt $::env(SLICE_ECO_ROUTE_ITERATIONS) route_globally \
      $::env(SLICE_ECO_RETRY)]} {
  exit
}

# Check the route
# Violations that remain send their nets to another attempt while the
# attempts last.
check_routed_nets
set violations [routing_violations $report_dir/6_1_eco_drc.rpt]
if {$violations && $::env(SLICE_ECO_ATTEMPT) < $::env(SLICE_ECO_ROUTE_ATTEMPTS)
    && [reroute_violating_nets $report_dir/6_1_eco_drc.rpt route_globally $::env(SLICE_ECO_RETRY)]} {
  exit
}
if {$violations} {
  write_db $build_dir/6_1_eco_failed.odb
  flow_fail "eco: $violations routing violations, see $report_dir/6_1_eco_drc.rpt"
}

# Count the nets with covered wire ends
# Rerouting them brought the same nets back on the slice, so the GDS step
# adds their shapes instead.
puts "wires: [llength [covered_stub_nets]] nets end in a covered segment"

# Save
# The database is written ahead of the extraction, which drops the router's
# patches from the wires. Written after it, the repaired slice came to
# sign-off with 8,100 corner spacing and end-of-line markers.
write_db $::env(SLICE_ECO_OUTPUT)
puts "eco: wrote $::env(SLICE_ECO_OUTPUT)"

# Extract the new wires
extract_routed_parasitics $build_dir/6_1_eco.spef $all_corners

# Report slack and slew at each corner
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
report_eco_corners routed $all_corners [get_ports scan_en] $report_dir/6_1_eco_electrical_routed.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_1_eco_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_1_eco_hold_paths.rpt
unset_case_analysis [get_ports scan_en]
