# MLA tile hold swaps on a route's own extraction

# The calling stage sets stage, routed, setup_margin_ps and hold_margin_ps,
# and has read the platform, check, ECO and swap procedures. A stage that
# also sets port_skew_ps has read the port skew procedures.

source [file join [file dirname [info script]] eco_session.tcl]

# Read the routed stage with the route stage's own extraction
# New or moved clock cells and clock nets routed again shift some
# registers' clock, which their short paths feel as hold. The extraction
# reads the wires as sign-off's does.
read_tile_database $out_dir/$routed.odb
set spef_files [dict create]
foreach corner $all_corners {
  dict set spef_files $corner $out_dir/$routed.spef
}
read_tile_timing $spef_files 0
report_eco_corners routed $all_corners $test_ports $out_dir/${stage}_hold_electrical_before.rpt

# Slow down the hold misses in func
set_case_analysis 0 $test_ports
swap_for_hold $all_corners $slow_corner $hold_margin_ps \
  $setup_margin_ps $::env(TILE_SWAP_ROUNDS)
swap_clock_for_hold $all_corners $slow_corner $hold_margin_ps \
  $setup_margin_ps $::env(TILE_SWAP_ROUNDS)

# Bring the port registers back toward the mean where the stage asks
# Clock moves for hold can take the port strip's clock off the mean, so
# this pass may move it back as far as hold keeps its margin.
if {[info exists port_skew_ps]} {
  swap_clock_for_port_skew clk $all_corners $slow_corner $port_skew_ps $setup_margin_ps \
    [expr {min($hold_margin_ps, [worst_of min $all_corners])}]
}
unset_case_analysis $test_ports
report_eco_corners swapped $all_corners $test_ports $out_dir/${stage}_hold_electrical_swapped.rpt
puts [format "$stage: %d cells swapped, SLVT share %.1f%%" [llength $swap_log] [slvt_share]]

# Save
write_swap_log $out_dir/${stage}_hold_cells.txt
write_db $out_dir/${routed}_held.odb
puts "$stage: wrote $out_dir/${routed}_held.odb"
