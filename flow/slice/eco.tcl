# Slice repair on the routed database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Check the inputs
set source_db $::env(SLICE_ECO_SOURCE)
set parasitics_dir $::env(SLICE_ECO_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the final database at every corner
read_platform_liberty $all_corners
read_db $source_db
set block [ord::get_db_block]
remove_fillers

# Read sign-off's parasitics
# The placement estimate is set first, so that nets which the repair makes
# or changes get an estimate. Every other net keeps sign-off's figures.
set_platform_rc
estimate_parasitics -placement
foreach corner $all_corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Read the constraints
# The SDC measures the mean clock arrival as it is read, so it comes after the parasitics.
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_platform_dont_use
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15

# Report slack and slew at each corner
# Setup and hold are read in func, as sign-off reads them.
proc report_corners {stage} {
  global all_corners report_dir
  set_case_analysis 0 [get_ports scan_en]
  foreach corner $all_corners {
    puts [format "eco: %s, %s func, setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  unset_case_analysis [get_ports scan_en]
  set report $report_dir/6_1_eco_electrical_$stage.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set violations [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  puts "eco: $stage, $violations slew and capacitance violations"
}
report_corners before

# Note the layout before the repair
record_layout

# Repair slew with a margin
repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN)

# Repair setup in func
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN_PS) \
  -max_iterations $::env(SLICE_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]

# Repair hold with scan_en free
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS)
report_corners repaired

# Place the new and resized cells
legalize_changed_cells

# Take the wires off the touched nets
lassign [touched_nets] changed_cells touched
set destroyed [destroy_wires $touched]
puts "eco: $changed_cells cells new, moved or resized, [llength $touched] nets touched, wires taken off $destroyed"

# Route globally again
# The incremental global route stopped at the repair's first change on the
# routed slice (GRT-0703, no segment reaching a pin), as on the tile, so the
# whole slice is routed globally, which gives the touched nets their guides.
global_route -congestion_report_file $report_dir/6_1_eco_congestion.rpt

# Route the touched nets again
# The router's memory follows the whole design, not the touched nets: give
# the stage as much as the slice's first route.
route_touched_nets $report_dir/6_1_eco_drc.rpt $::env(SLICE_ROUTE_ITERATIONS)
check_routed_nets
set violations [routing_violations $report_dir/6_1_eco_drc.rpt]
if {$violations} {
  write_db $build_dir/6_1_eco_failed.odb
  flow_fail "eco: $violations routing violations, see $report_dir/6_1_eco_drc.rpt"
}

# Extract the new wires and report
# The extraction rules are sign-off's, but the via resistances are the
# kit's, so these figures come near sign-off's without equalling them.
global_connect
set rc_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_1_eco.spef
foreach corner $all_corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
report_corners routed
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_1_eco_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_1_eco_hold_paths.rpt
unset_case_analysis [get_ports scan_en]

# Save
write_db $::env(SLICE_ECO_OUTPUT)
puts "eco: wrote $::env(SLICE_ECO_OUTPUT)"
