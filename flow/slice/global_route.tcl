# Slice global routing

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Read the clock tree database
read_platform_liberty [list $slow_corner $fast_corner]
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_platform_dont_use

# Route M2 to M6
# Lower layers are derated so that detailed routing finds room at the SRAM pins.
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Report the slack at each SRAM's inputs
# The clock tree stage chose each SRAM's branch for its hold slack. Where the
# global route's wires read it below the hold margin, repair adds delay cells
# in front of the SRAM, and they cost the same inputs setup.
proc report_sram_input_slack {stage} {
  foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
    set hold 1e30
    set setup 1e30
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "clk"} { continue }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $setup} { set setup $slack }
    }
    puts [format "grt: %s, %s inputs, setup %.1f ps, hold %.1f ps" $stage [get_full_name $inst] $setup $hold]
  }
}

# Repair on global-route parasitics
# The routes of the cells that repair moves or adds are redone incrementally.
estimate_parasitics -global_routing
report_tns -digits 1
puts [format "grt: before repair, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_sram_input_slack "before repair"
# Setup is repaired in func and hold with scan_en free, as after the tree.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -max_iterations $::env(SLICE_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# Repair antennas
repair_antennas -iterations 3
check_antennas -report_file $report_dir/5_1_antenna.rpt

# Report timing on global-route parasitics
estimate_parasitics -global_routing
foreach corner [list $slow_corner $fast_corner] {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -digits 1 \
    > $report_dir/5_1_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 \
    > $report_dir/5_1_hold_paths_$corner.rpt
}
report_sram_input_slack "after repair"
report_tns -digits 1
puts [format "grt: setup WNS %.1f ps, hold WNS %.1f ps over both corners, scan_en free" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
report_tns -digits 1
puts [format "grt: setup WNS %.1f ps, hold WNS %.1f ps over both corners in func" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
unset_case_analysis [get_ports scan_en]

# Save
write_db $build_dir/5_1_grt.odb
puts "grt: wrote $build_dir/5_1_grt.odb"
