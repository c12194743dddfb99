# MLA tile clock wire trim after the mend

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Check the inputs
set source_db $::env(TILE_TRIM_SOURCE)
set parasitics_dir $::env(TILE_TRIM_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the mended tile at every corner, slices included
read_tile_database $source_db

# Give each split copy's net a name of its own
# The mend named the lone register's new clock net after its cell. The
# final stage adds _net to such a name, so sign-off's parasitics, read
# next, know the net by that name.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco_clock_split_* $name] && [$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "trim: net $name named ${name}_net"
  }
}

# Read sign-off's parasitics of the mended tile
read_tile_timing [signoff_spef_files $parasitics_dir] 1
report_eco_corners before $all_corners $test_ports $out_dir/trim_electrical_before.rpt

# Note the layout
record_layout
write_unwired_nets $out_dir/5_4_trim_unwired.txt
set microns [$block getDbUnitsPerMicron]

# Find the clock leaf nets with a slow clock pin
# Sign-off reads clock pin slew at TT. The tree builder left some leaf
# buffers at the column's tap, 30 to 70 um from their registers, so the
# leaf wire on M2 and M3 sets the slew.
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin $typical_corner] > $::env(TILE_TRIM_CLOCK_SLEW_PS)} {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}

# Move each such net's driver to the middle of its loads
# The long wire then lies on the driver's input net, whose load is a
# buffer's input pin, and the leaf stays short.
set moved_cells {}
foreach name [dict keys $slow_nets] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver ""
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$driver eq "" || !$loads || [[$driver getMaster] getType] ne "CORE"} {
    puts "trim: $name has no cell to move"
    continue
  }
  set box [$driver getBBox]
  lassign [$driver getLocation] x y
  set new_x [expr {$x_sum / $loads - ([$box xMax] - [$box xMin]) / 2}]
  set new_y [expr {$y_sum / $loads - ([$box yMax] - [$box yMin]) / 2}]
  if {![place_on_row $driver $new_x $new_y]} {
    flow_fail "trim: no row spans the middle of the loads of $name"
  }
  $driver setPlacementStatus PLACED
  lassign [$driver getLocation] new_x new_y
  puts [format "trim: %s from %.1f, %.1f to %.1f, %.1f um, %d loads" [$driver getName] \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}] \
    [expr {double($new_x) / $microns}] [expr {double($new_y) / $microns}] $loads]
  lappend moved_cells $driver
}

# Legalize the moved drivers alone
legalize_changed_cells

# Take the wires and guides off the touched nets
lassign [touched_nets] changed touched
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net clearGuides
  }
}
puts "trim: [llength $moved_cells] drivers moved, $changed cells moved, [llength $touched] nets touched, wires taken off [destroy_wires $touched]"

# Save
write_db $out_dir/5_4_trim_edited.odb
puts "trim: wrote $out_dir/5_4_trim_edited.odb"
