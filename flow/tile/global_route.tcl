# MLA tile global route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the clock tree stage
read_db $out_dir/3_cts.odb
read_tile_corners
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc_strict $sdc
}
set_platform_rc
set_propagated_clock [all_clocks]

# Cut the scan inputs' setup paths, as the func mode does
# Shift at 10 ns leaves them slack, so the cut holds for the whole stage.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Keep flops, clock gates and the platform's barred sizes out of repair
set_platform_dont_use
set_dont_use [get_lib_cells */SDFH*]
set_dont_use [get_lib_cells */ICG*]

# Route globally on M2 to M7
# Clock nets take M5 and up, as their wire estimate assumed.
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)
# Stop congestion repair after TILE_ROUTE_ROUNDS rounds
# Past about 20 rounds each round took two to three minutes on the built
# tree, with the overflow confined to the port strip over the register
# block, so the rest is left to the detailed router.
set congestion_report $out_dir/global_route_congestion.rpt
file delete -force $congestion_report
set_slice_master_type CORE
global_route -allow_congestion -congestion_iterations $::env(TILE_ROUTE_ROUNDS) \
  -congestion_report_file $congestion_report -verbose
set_slice_master_type BLOCK

# Write an empty congestion report when nothing overflows
# The router writes the file only for congested gcells, and the detailed
# route stage reads it.
if {![file exists $congestion_report]} {
  set handle [open $congestion_report w]
  puts $handle "global route: no congested gcells"
  close $handle
}

# Repair on routed wire estimates
# Slew and setup are repaired in func mode, and the routes of moved and
# added cells are redone incrementally. Long nets that global route keeps
# on M2 and M3 are far slower than placement saw (a 2.98 ns slew at a slice
# pin), and the repair took setup from -578.1 to -296.9 ps on the 25 um
# strip. Hold repair here is off by default, since on that route it had
# not finished its first pass after 25 minutes.
if {$::env(TILE_ROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  report_tile_timing global_route_before_repair $out_dir/global_route_before_repair.txt
  report_func_timing global_route_before_repair $out_dir/global_route_before_repair_func
  global_route -start_incremental
  repair_design -slew_margin $::env(TILE_ROUTE_SLEW_MARGIN) -cap_margin $::env(TILE_ROUTE_SLEW_MARGIN)
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin $::env(TILE_ROUTE_SETUP_MARGIN) \
    -repair_tns $::env(TILE_REPAIR_TNS) -max_passes $::env(TILE_REPAIR_PASSES)
  unset_case_analysis $test_ports
  # Go on when hold repair reaches its buffer limit
  # The misses that remain are reported below and judged by sign-off.
  if {$::env(TILE_ROUTE_HOLD_REPAIR) && [catch {repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) \
      -max_buffer_percent 20} message]} {
    puts "tile global_route: hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
  set_slice_master_type CORE
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $congestion_report
  set_slice_master_type BLOCK
}

# Leave antennas alone
# The kit's LEFs carry no antenna rules, so repair finds nothing, and it
# dropped the global routes that the reports below read (EST-0005).

# Report timing and overflow
estimate_parasitics -global_routing
report_tile_timing global_route $out_dir/global_route_timing.txt
report_hold_timing global_route $out_dir/global_route_hold.txt
report_func_timing global_route $out_dir/global_route_func
report_clock_tree global_route $out_dir/global_route_clock.txt
foreach port {scan_out[33] scan_out[34] scan_out[35]} {
  puts "tile global_route: $port slack [worst_port_slack to [get_ports $port]] ps"
}
report_design_area

# Save the database
write_db $out_dir/4_global_route.odb
write_guides $out_dir/4_global_route.guide
write_tile_status global_route
puts "tile global route: wrote $out_dir/4_global_route.odb"
