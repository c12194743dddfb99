# MLA tile clock and slew mends after the swap

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Check the inputs
set source_db $::env(TILE_MEND_SOURCE)
set parasitics_dir $::env(TILE_MEND_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the swapped tile with sign-off's parasitics of the routed tile
# The swap kept every wire, so they hold for the swapped cells.
read_tile_database $source_db
read_tile_timing [signoff_spef_files $parasitics_dir] 1
report_eco_corners before $all_corners $test_ports $out_dir/mend_electrical_before.rpt

# Note the nets of slew misses
# Their wires cross a slice row in the channel on M2 and M3, where 140 um
# of wire gives 0.33 to 0.41 ns at SS from any driver. The route stage
# takes them to the upper layers.
set upper_nets [lsort -unique [lmap name [slew_violators] {
  get_full_name [get_nets -of_objects [sta::find_pin $name]]
}]]
set handle [open $out_dir/5_3_mend_upper_nets.txt w]
puts $handle [join $upper_nets "\n"]
close $handle
puts "mend: [llength $upper_nets] nets of slew misses go to the upper layers"

# Move the port registers' clock toward the mean
# Moves may take hold down to a floor near zero, and the hold swaps that
# follow give the margin back on the data paths.
set_case_analysis 0 $test_ports
swap_clock_for_port_skew clk $all_corners $slow_corner $::env(TILE_MEND_PORT_SKEW_PS) \
  $::env(TILE_MEND_SETUP_MARGIN_PS) $::env(TILE_MEND_HOLD_FLOOR_PS)
swap_for_hold $all_corners $slow_corner $::env(TILE_MEND_HOLD_MARGIN_PS) \
  $::env(TILE_MEND_SETUP_MARGIN_PS) $::env(TILE_SWAP_ROUNDS)
unset_case_analysis $test_ports
report_eco_corners swapped $all_corners $test_ports $out_dir/mend_electrical_swapped.rpt

# Note the layout
# A swap keeps footprint and pins, so the cells swapped above keep their wires.
record_layout
write_unwired_nets $out_dir/5_3_mend_unwired.txt

# Give a lone register on a slow clock net its own copy of the driver
# Sign-off reads clock pin slew at TT, which the limit here keeps a margin
# under. The slow leaf nets of the weight distributor's columns are left:
# split as in the repair, each copy stood up to 120 um from the rest of
# its parent's loads, whose wire then made a column's registers 100 ps
# later (hold -36.4 ps at FF, setup -37.1 ps at SS into slice 3).
split_slow_clock_nets $::env(TILE_MEND_CLOCK_SLEW_PS) $typical_corner lone
legalize_changed_cells

# Take the wires and guides off the touched nets and the nets of slew misses
lassign [touched_nets] changed touched
set block [ord::get_db_block]
set cleared [lsort -unique [concat $touched $upper_nets]]
foreach name $cleared {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net clearGuides
  }
}
puts "mend: $changed cells new or moved, [llength $touched] nets touched, wires taken off [destroy_wires $cleared]"

# Save
write_swap_log $out_dir/mend_cells.txt
write_db $out_dir/5_3_mend_edited.odb
puts "mend: wrote $out_dir/5_3_mend_edited.odb"
