# Slice repair on the routed database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set source_db $::env(SLICE_ECO_SOURCE)
set output_db $::env(SLICE_ECO_OUTPUT)
set_thread_count $::env(SLICE_THREADS)

# Read the routed database at the slow and fast corners
read_platform_liberty [list $slow_corner $fast_corner]
read_db $source_db
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Extract the routed wires
set rc_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: before repair, setup WNS %.1f ps, hold WNS %.1f ps in func" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_1_eco_electrical_before.rpt

# Note each net's pins and each cell's place
# Nets whose pins change or whose cells move lose their wires below.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Repair slew, setup in func and hold in both modes
# Setup is repaired with scan_en held low, as after the tree.
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -max_iterations $::env(SLICE_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# Take the wires off every net that the repair touched
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, wires taken off $destroyed"

# Route the touched nets globally
# A session that reads a routed database starts the incremental route with
# no congestion map of its own, so it reports the old wires as congestion.
# The detailed router below is the judge of what fits.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_eco_congestion.rpt

# Route the touched nets again
# detailed_route can stop at DRT-1231 on a pin that a repaired neighbour
# blocks, on nets that were not touched. Every wire then comes off and the
# routes are redone on the kept guides.
if {[catch {detailed_route -output_drc $report_dir/6_1_eco_drc.rpt \
      -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS) -verbose 1} message]} {
  puts "eco: detailed route stopped ($message), routing every net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/6_1_eco_drc.rpt \
    -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS) -verbose 1
}

# Report timing on the new wires
extract_parasitics -ext_model_file $rc_rules
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_1_eco_electrical.rpt
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps over both corners, scan_en free" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps over both corners in func" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_1_eco_setup_paths.rpt
unset_case_analysis [get_ports scan_en]

# Save
write_db $output_db
puts "eco: wrote $output_db"
