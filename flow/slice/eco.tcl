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

# Take the guides off
# The guides saved with the routed database no longer reach every pin, and
# the resizer's first move stopped at GRT-0703 with them, and at RSZ-0074
# on a global route made in this session. Without guides the resizer
# estimates changed nets by placement. The global route after the repair
# routes only the nets without wires, which are then the touched ones.
set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
  $net clearGuides
}
puts "eco: took off $guides guides"

# Read sign-off's parasitics
proc read_signoff_parasitics {} {
  global all_corners parasitics_dir
  set_platform_rc
  estimate_parasitics -placement
  foreach corner $all_corners {
    read_spef -corner $corner $parasitics_dir/$corner.spef
  }
}
read_signoff_parasitics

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
proc report_corners {stage} {
  global all_corners report_dir
  report_eco_corners $stage $all_corners [get_ports scan_en] $report_dir/6_1_eco_electrical_$stage.rpt
}
report_corners before

# Note the layout before the repair
record_layout

# Split slow clock nets
# slew_max is the slow corner's, about a tenth above the typical slew that
# the clock limit of 60 ps is judged at.
split_slow_clock_nets $::env(SLICE_ECO_CLOCK_SLEW_PS)

# Read the parasitics again
# The estimator stops at EST-0104 after the split made nets outside the
# resizer. Nets that the split moved keep the part of sign-off's figures
# that still fits them.
read_signoff_parasitics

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

# Connect the new cells to the supplies
global_connect

# Take the wires off the touched nets
lassign [touched_nets] changed_cells touched
set destroyed [destroy_wires $touched]
puts "eco: $changed_cells cells new, moved or resized, [llength $touched] nets touched, wires taken off $destroyed"

# Route the touched nets globally
global_route -congestion_report_file $report_dir/6_1_eco_congestion.rpt

# Save
write_unwired_nets $build_dir/6_1_eco_unwired.txt
write_db $::env(SLICE_ECO_REPAIRED)
puts "eco: wrote $::env(SLICE_ECO_REPAIRED)"
