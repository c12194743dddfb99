# Slice threshold voltage swap

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Check the inputs
set source_db $::env(SLICE_SWAP_SOURCE)
set parasitics_dir $::env(SLICE_SWAP_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the repaired slice with sign-off's parasitics
read_platform_liberty $all_corners
read_db $source_db

# Take the fill out
# A filler takes its neighbours' implant, so the final stage fills again
# around the swapped cells.
remove_fillers
foreach corner $all_corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_platform_dont_use
report_eco_corners before $all_corners [get_ports scan_en] $report_dir/6_2_swap_electrical_before.rpt

# Speed up the drivers of slew misses
swap_for_slew 2

# Speed up the setup misses in func
set_case_analysis 0 [get_ports scan_en]
swap_for_setup $slow_corner $::env(SLICE_SWAP_SETUP_MARGIN_PS) $::env(SLICE_SWAP_ROUNDS)
unset_case_analysis [get_ports scan_en]

# Slow down the hold misses in func
# The scan hops' hold is timed in func too, so that the setup guard reads
# func setup as sign-off does. A guard with scan_en free let the swaps take
# func setup to -5.8 ps while it read +1.2 ps.
set_case_analysis 0 [get_ports scan_en]
swap_for_hold $all_corners $slow_corner $::env(SLICE_SWAP_HOLD_MARGIN_PS) \
  $::env(SLICE_SWAP_SETUP_MARGIN_PS) $::env(SLICE_SWAP_ROUNDS)
swap_clock_for_hold $all_corners $slow_corner $::env(SLICE_SWAP_HOLD_MARGIN_PS) \
  $::env(SLICE_SWAP_SETUP_MARGIN_PS) $::env(SLICE_SWAP_ROUNDS)
unset_case_analysis [get_ports scan_en]

# Slow down the loads of slew misses
set_case_analysis 0 [get_ports scan_en]
swap_loads_for_slew $slow_corner $::env(SLICE_SWAP_SETUP_MARGIN_PS) $::env(SLICE_SWAP_ROUNDS)
unset_case_analysis [get_ports scan_en]
report_eco_corners swapped $all_corners [get_ports scan_en] $report_dir/6_2_swap_electrical_swapped.rpt

# Hold the SLVT share to its limit
set share [slvt_share]
puts [format "vt swap: %d cells swapped, SLVT share %.1f%%" [llength $swap_log] $share]
if {$share > $::env(SLICE_MAX_SLVT_PCT)} {
  flow_fail [format "vt swap: SLVT share %.1f%% over %s%%" $share $::env(SLICE_MAX_SLVT_PCT)]
}

# Report the remaining paths
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_2_swap_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_2_swap_hold_paths.rpt
unset_case_analysis [get_ports scan_en]

# Save
write_swap_log $report_dir/6_2_swap_cells.txt
write_db $::env(SLICE_SWAP_OUTPUT)
puts "vt swap: wrote $::env(SLICE_SWAP_OUTPUT)"
