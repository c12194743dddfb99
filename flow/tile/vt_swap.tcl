# MLA tile threshold voltage swap

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Check the inputs
set source_db $::env(TILE_SWAP_SOURCE)
set parasitics_dir $::env(TILE_SWAP_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the repaired tile at every corner, slices included
read_db $source_db
read_platform_liberty $all_corners
foreach corner $all_corners {
  read_liberty -corner $corner [lsearch -inline $::env(TILE_SLICE_LIBS) *_$corner.lib]
}

# Take the fill out
# A filler takes its neighbours' implant, so the final stage fills again
# around the swapped cells.
remove_fillers

# Read sign-off's parasitics and the constraints on the built tree
foreach corner $all_corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]
set_platform_dont_use

# Cut the scan inputs' setup paths, as the func mode does
set_false_path -setup -from [get_ports {scan_in[*]}]
set test_ports [get_ports {scan_en test_mode}]
report_eco_corners before $all_corners $test_ports $out_dir/swap_electrical_before.rpt

# Speed up the drivers of slew misses
swap_for_slew 2

# Speed up the setup misses in func
set_case_analysis 0 $test_ports
swap_for_setup $slow_corner $::env(TILE_SWAP_SETUP_MARGIN_PS) $::env(TILE_SWAP_ROUNDS)
unset_case_analysis $test_ports

# Slow down the hold misses in func
# The setup guard then reads func setup, as sign-off does.
set_case_analysis 0 $test_ports
swap_for_hold $all_corners $slow_corner $::env(TILE_SWAP_HOLD_MARGIN_PS) \
  $::env(TILE_SWAP_SETUP_MARGIN_PS) $::env(TILE_SWAP_ROUNDS)
swap_clock_for_hold $all_corners $slow_corner $::env(TILE_SWAP_HOLD_MARGIN_PS) \
  $::env(TILE_SWAP_SETUP_MARGIN_PS) $::env(TILE_SWAP_ROUNDS)
unset_case_analysis $test_ports

# Slow down the loads of slew misses
set_case_analysis 0 $test_ports
swap_loads_for_slew $slow_corner $::env(TILE_SWAP_SETUP_MARGIN_PS) $::env(TILE_SWAP_ROUNDS)
unset_case_analysis $test_ports
report_eco_corners swapped $all_corners $test_ports $out_dir/swap_electrical_swapped.rpt

# Hold the SLVT share to its limit
set share [slvt_share]
puts [format "vt swap: %d cells swapped, SLVT share %.1f%%" [llength $swap_log] $share]
if {$share > $::env(TILE_MAX_SLVT_PCT)} {
  flow_fail [format "vt swap: SLVT share %.1f%% over %s%%" $share $::env(TILE_MAX_SLVT_PCT)]
}

# Report the remaining paths
set_case_analysis 0 $test_ports
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $out_dir/swap_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $out_dir/swap_hold_paths.rpt
unset_case_analysis $test_ports

# Save
write_swap_log $out_dir/swap_cells.txt
write_db $out_dir/5_2_swap.odb
puts "vt swap: wrote $out_dir/5_2_swap.odb"
