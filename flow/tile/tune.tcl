# MLA tile tune on slice views from sign-off's parasitics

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

# Setup slack at a clock gate's enable in ps
proc gate_slack {enable scene} {
  set paths [find_timing_paths -to $enable -path_delay max -scenes $scene]
  if {[llength $paths] == 0} {
    flow_fail "tune: no timed path to [get_full_name $enable]"
  }
  return [get_property [lindex $paths 0] slack]
}

# Put a delay cell between an input pin and its net
# The cell stands on the row site nearest the pin's cell, and the detailed
# placer gives it a legal place later.
proc add_delay_cell {pin master name type} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    flow_fail "tune: $name is taken"
  }
  set inst [$pin getInst]
  set net [$pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType $type
  [$cell findITerm A] connect $net
  $pin disconnect
  $pin connect $output
  [$cell findITerm Y] connect $output
  lassign [$inst getLocation] x y
  if {![place_on_row $cell $x $y]} {
    flow_fail "tune: no row near [$inst getName]"
  }
  $cell setPlacementStatus PLACED
}

# Delay the clock of each clock gate whose enable misses setup
# The enable of the result collector's gate copies at the tile's ends
# crosses half the tile from slice 0 and arrives after the gate's clock,
# while the gated column registers have over 300 ps of setup to spare on
# both sides. A gate's clock is delayed one cell at a time until its
# enable has the margin, and the stage stops where a cell takes the
# design's hold below the floor. Each gate is held by its enable pin,
# since a name with escaped brackets finds no instance in the database.
set gate_delay_count 0
proc delay_gate_clocks {scene margin_ps master max_cells hold_scenes hold_floor_ps} {
  global gate_delay_count
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $margin_ps] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "ENA" && [string match ICG* [get_property $cell ref_name]]} {
      dict set gates [get_full_name $cell] $pin
    }
  }
  foreach gate [lsort [dict keys $gates]] {
    set enable [dict get $gates $gate]
    set before [gate_slack $enable $scene]
    set cells 0
    set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $enable]] findITerm CLK]
    while {[gate_slack $enable $scene] < $margin_ps && $cells < $max_cells} {
      incr gate_delay_count
      add_delay_cell $clock_pin $master tune_gate_delay_$gate_delay_count CLOCK
      incr cells
      if {[worst_of min $hold_scenes] < $hold_floor_ps} {
        flow_fail [format "tune: a delay cell ahead of %s took hold to %.1f ps" $gate [worst_of min $hold_scenes]]
      }
    }
    puts [format "tune: %s enable from %.1f to %.1f ps with %d delay cells" $gate $before \
      [gate_slack $enable $scene] $cells]
  }
}

# Put delay cells ahead of the port registers whose input path misses hold
# Moving the port strip's clock toward the mean takes the same time off
# the hold slack of the input ports' paths, whose cells are already the
# slowest flavor and whose setup has over 80 ps to spare at the slow
# corner. A cell goes between each such register's data pin and its net,
# a round at a time, until hold has the margin or the pin has max_cells.
proc delay_input_paths {scenes setup_scene margin_ps setup_floor_ps master max_cells} {
  global input_delay_count
  set inputs [get_ports {wgt_* act_* lat_ready} -filter "direction == input"]
  set added [dict create]
  for {set round 1} {$round <= $max_cells} {incr round} {
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay min -scenes $scenes \
                    -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend pins [get_full_name $pin]
      }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
      break
    }
    foreach name $pins {
      incr input_delay_count
      add_delay_cell [sta::sta_to_db_pin [get_pins $name]] $master tune_input_delay_$input_delay_count SIGNAL
      dict incr added $name
    }
    puts [format "tune: input delay round %d, %d pins below %.1f ps, hold %.1f ps, setup %.1f ps" $round \
      [llength $pins] $margin_ps [worst_of min $scenes] [worst_of max $setup_scene]]
    if {[worst_of max $setup_scene] < $setup_floor_ps} {
      flow_fail [format "tune: input delay cells took setup to %.1f ps" [worst_of max $setup_scene]]
    }
  }
  puts "tune: [dict size $added] input paths delayed with $input_delay_count cells"
}
set input_delay_count 0

# Check the inputs
set source_db $::env(TILE_TUNE_SOURCE)
set parasitics_dir $::env(TILE_TUNE_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the trimmed tile with sign-off's parasitics
read_tile_database $source_db
read_tile_timing [signoff_spef_files $parasitics_dir] 1
report_eco_corners before $all_corners $test_ports $out_dir/tune_electrical_before.rpt

# Note the layout
record_layout
write_unwired_nets $out_dir/5_5_tune_unwired.txt

# Delay the clock gates whose enable misses setup
set setup_margin_ps $::env(TILE_TUNE_SETUP_MARGIN_PS)
set hold_margin_ps $::env(TILE_TUNE_HOLD_MARGIN_PS)
set_case_analysis 0 $test_ports
delay_gate_clocks $slow_corner $::env(TILE_TUNE_GATE_MARGIN_PS) $::env(TILE_TUNE_DELAY_CELL) \
  $::env(TILE_TUNE_MAX_DELAY_CELLS) $all_corners [expr {min($hold_margin_ps, [worst_of min $all_corners])}]

# Make the other setup misses faster
swap_for_setup $slow_corner $setup_margin_ps $::env(TILE_SWAP_ROUNDS)

# Move the port registers' clock toward the mean
# Moves may take hold below zero down to a floor. The input paths that
# then miss hold get delay cells, and hold swaps mend the rest. The delay
# cells may not take setup below the margin, or below the setup that the
# swaps left where that is already under it.
swap_clock_for_port_skew clk $all_corners $slow_corner $::env(TILE_TUNE_PORT_SKEW_PS) \
  $setup_margin_ps $::env(TILE_TUNE_HOLD_FLOOR_PS)
delay_input_paths $all_corners $slow_corner $hold_margin_ps [expr {min($setup_margin_ps, [worst_of max $slow_corner])}] \
  $::env(TILE_TUNE_INPUT_DELAY_CELL) $::env(TILE_TUNE_MAX_INPUT_DELAY_CELLS)
swap_for_hold $all_corners $slow_corner $hold_margin_ps $setup_margin_ps $::env(TILE_SWAP_ROUNDS)
unset_case_analysis $test_ports
report_eco_corners swapped $all_corners $test_ports $out_dir/tune_electrical_swapped.rpt
puts [format "tune: %d cells swapped, SLVT share %.1f%%" [llength $swap_log] [slvt_share]]

# Place the delay cells
legalize_changed_cells

# Take the wires and guides off the touched nets
# A flavor swap keeps its cell's wires, so only the delay cells' nets lose theirs.
lassign [touched_nets] changed touched
set block [ord::get_db_block]
foreach name $touched {
  [$block findNet $name] clearGuides
}
puts "tune: $changed cells new or moved, [llength $touched] nets touched, wires taken off [destroy_wires $touched]"

# Save
write_swap_log $out_dir/tune_cells.txt
write_db $out_dir/5_5_tune_edited.odb
puts "tune: wrote $out_dir/5_5_tune_edited.odb"
