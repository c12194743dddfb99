# MLA tile route after the repair

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common wires.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the repaired database at the slow and fast corners
read_db $::env(TILE_ECO_ROUTE_INPUT)
read_tile_corners
set corners [list $slow_corner $fast_corner]
read_unwired_nets $out_dir/5_1_eco_unwired.txt
restore_guides $out_dir/5_1_eco_guides.txt

# Take every wire off on the first attempt
# After a repair that touched 5,586 nets, the router's passes over the kept
# wires took 20 minutes an iteration on the whole tile and stopped at a pin
# without access with 586 violations left. A full route on the kept guides
# takes about 10 minutes an iteration.
if {$::env(TILE_ECO_REROUTE_ALL) && $::env(TILE_ECO_ATTEMPT) == 1} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires taken off all $destroyed wired nets"
}
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)

# Route the touched nets
proc route_globally {} {
  global out_dir
  set_slice_master_type CORE
  global_route -allow_congestion -congestion_iterations $::env(TILE_ROUTE_ROUNDS) \
    -congestion_report_file $out_dir/eco_congestion.rpt
  set_slice_master_type BLOCK
}
if {![route_touched_nets $out_dir/eco_drc.rpt $::env(TILE_ROUTE_ITERATIONS) route_globally \
      $::env(TILE_ECO_RETRY)]} {
  exit
}

# Check the route
# Violations that remain send their nets to another attempt while the
# attempts last.
check_routed_nets
set violations [routing_violations $out_dir/eco_drc.rpt]
if {$violations && $::env(TILE_ECO_ATTEMPT) < $::env(TILE_ECO_ROUTE_ATTEMPTS)
    && [reroute_violating_nets $out_dir/eco_drc.rpt route_globally $::env(TILE_ECO_RETRY)]} {
  exit
}
if {$violations > $::env(TILE_ECO_VIOLATION_LIMIT)} {
  write_db $out_dir/5_1_eco_failed.odb
  flow_fail "eco: $violations routing violations, over the limit of $::env(TILE_ECO_VIOLATION_LIMIT)"
}
check_antennas -report_file $out_dir/eco_antenna.rpt

# Count the nets with covered wire ends
# Rerouting them brought the same nets back on the slice, so the GDS step
# adds their shapes instead.
puts "wires: [llength [covered_stub_nets]] nets end in a covered segment"

# Save
# The database is written ahead of the extraction, which drops the router's
# patches from the wires. Written after it, the repaired slice came to
# sign-off with 8,100 corner spacing and end-of-line markers.
write_db $out_dir/5_1_eco.odb
write_tile_status eco
puts "tile eco: wrote $out_dir/5_1_eco.odb"

# Extract the new wires
extract_routed_parasitics $out_dir/5_1_eco.spef $corners

# Report slack and slew at each corner
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_in[*]}]
set test_ports [get_ports {scan_en test_mode}]
report_eco_corners routed $corners $test_ports $out_dir/eco_electrical_routed.rpt
set_case_analysis 0 $test_ports
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $out_dir/eco_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $out_dir/eco_hold_paths.rpt
unset_case_analysis $test_ports
