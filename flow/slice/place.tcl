# Slice placement and repair

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Read the global placement
read_platform_liberty $slow_corner
read_db $build_dir/3_1_global_place.odb
read_sdc_strict $::env(SLICE_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Buffer the ports
buffer_ports -inputs -outputs
puts "place: buffered the ports"

# Rebuild scan_en by place
# The tree from before placement groups flops by name, and its leaves
# spread over the slice reached SE pins at 0.40 ns after routing.
rebuild_scan_enable_tree $::env(SLICE_SCAN_ENABLE_FANOUT)
global_connect

# Repair slew, capacitance and fanout
# The margin covers the estimate's error against extraction on the long
# scan_en and control nets.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN) -cap_margin $::env(SLICE_SLEW_MARGIN)
detailed_placement

# Repair setup
# Iterations are bounded, because on logic that misses by hundreds of picoseconds the
# repair runs on for hours with little gain. Such misses go back to the RTL.
estimate_parasitics -placement
repair_timing -setup -max_iterations $::env(SLICE_REPAIR_ITERATIONS)
detailed_placement

# Check the placement
optimize_mirroring
check_placement -verbose
check_macro_placement
global_connect
check_supply_pins

# Report timing at the slow corner
# Clocks are still ideal, so hold is reported for reference only.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_2_setup_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format end -digits 1 > $report_dir/3_2_setup_endpoints.rpt
report_checks -path_delay max -from [get_ports scan_en] -fields fanout -digits 1 > $report_dir/3_2_scan_enable.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/3_2_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_2_electrical.rpt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at %s" $worst $total $slow_corner]

# Report area and utilization
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set placed_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "place: %d instances, utilization %.1f%% (cells, taps and macros over the core)" \
  $cells [expr {100.0 * $placed_area / $core_area}]]

# Save
write_verilog $build_dir/3_2_place.v
write_def $build_dir/3_2_place.def
write_db $build_dir/3_2_place.odb
puts "place: wrote $build_dir/3_2_place.odb"
