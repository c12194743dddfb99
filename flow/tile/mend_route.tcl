# MLA tile route after the clock and slew mends

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common wires.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] upper_shorts.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the mended database at the slow and fast corners
read_db $::env(TILE_MEND_ROUTE_INPUT)
read_tile_corners
set corners [list $slow_corner $fast_corner]
read_unwired_nets $out_dir/5_3_mend_unwired.txt
set handle [open $out_dir/5_3_mend_upper_nets.txt]
set upper_nets [split [string trim [read $handle]] "\n"]
close $handle
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)

# Route the nets without wires
# The global router keeps clock nets to their own layers, M5 and up, and
# has no such range for one signal net. The nets of slew misses are typed
# clock while it routes them, so that they leave M2 and M3, and typed
# signal again before the detailed route. Their guides are written out.
proc route_globally {} {
  global out_dir upper_nets
  set block [ord::get_db_block]
  set typed {}
  foreach name $upper_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      $net setSigType CLOCK
      lappend typed $net
    }
  }
  set obstructions [block_upper_shorts $out_dir/mend_drc.rpt [lmap net $typed {$net getName}] 1.0]
  if {[llength $obstructions]} {
    puts "mend: M6 and M7 blocked at [expr {[llength $obstructions] / 2}] shorts of upper nets"
  }
  set_slice_master_type CORE
  global_route -allow_congestion -congestion_iterations $::env(TILE_ROUTE_ROUNDS) \
    -congestion_report_file $out_dir/mend_congestion.rpt
  set_slice_master_type BLOCK
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $typed {
    $net setSigType SIGNAL
    set layers [lsort -unique [lmap guide [$net getGuides] {[$guide getLayer] getName}]]
    puts "mend: [$net getName] guides on [join $layers {, }]"
  }
}
if {$::env(TILE_MEND_ATTEMPT) == 1} {
  file delete -force $out_dir/mend_drc.rpt
  route_globally
}
if {![route_touched_nets $out_dir/mend_drc.rpt $::env(TILE_ROUTE_ITERATIONS) route_globally \
      $::env(TILE_MEND_RETRY)]} {
  exit
}

# Check the route
check_routed_nets
set violations [routing_violations $out_dir/mend_drc.rpt]
if {$violations && $::env(TILE_MEND_ATTEMPT) < $::env(TILE_ECO_ROUTE_ATTEMPTS)
    && [reroute_violating_nets $out_dir/mend_drc.rpt route_globally $::env(TILE_MEND_RETRY)]} {
  exit
}
if {$violations > $::env(TILE_ECO_VIOLATION_LIMIT)} {
  write_db $out_dir/5_3_mend_failed.odb
  flow_fail "mend: $violations routing violations, over the limit of $::env(TILE_ECO_VIOLATION_LIMIT)"
}
check_antennas -report_file $out_dir/mend_antenna.rpt
puts "wires: [llength [covered_stub_nets]] nets end in a covered segment"

# Save
write_db $out_dir/5_3_mend.odb
write_tile_status mend
puts "tile mend: wrote $out_dir/5_3_mend.odb"

# Extract the new wires
extract_routed_parasitics $out_dir/5_3_mend.spef $corners

# Report slack and slew at each corner
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_in[*]}]
set test_ports [get_ports {scan_en test_mode}]
report_eco_corners routed $corners $test_ports $out_dir/mend_electrical_routed.rpt
set_case_analysis 0 $test_ports
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $out_dir/mend_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $out_dir/mend_hold_paths.rpt
unset_case_analysis $test_ports
