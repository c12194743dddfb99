# Slice hold buffers and slew splits after the swap

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)
file mkdir $report_dir

# Check the inputs
set source_db $::env(SLICE_HOLD_SOURCE)
set parasitics_dir $::env(SLICE_HOLD_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the swapped slice with sign-off's parasitics
# The placement estimate is set first, so that the new nets get one.
read_platform_liberty $all_corners
read_db $source_db
set_platform_rc
estimate_parasitics -placement
foreach corner $all_corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_platform_dont_use
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
report_eco_corners before $all_corners [get_ports scan_en] $report_dir/6_3_hold_electrical_before.rpt
record_layout

# Find the hold misses in func
# Sign-off's hold misses left after the swap are scan hops whose cells
# are all of the slowest flavor, clocked from a leaf that the repair split.
set_case_analysis 0 [get_ports scan_en]
set endpoints {}
foreach corner $all_corners {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes $corner -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(SLICE_HOLD_ECO_MARGIN_PS) -format end
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]
        || [regexp {^\s*(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(MET\)} $line -> pin]} {
      lappend endpoints $pin
    }
  }
}
set endpoints [lsort -unique $endpoints]
puts "hold: [llength $endpoints] endpoints below $::env(SLICE_HOLD_ECO_MARGIN_PS) ps"

# Put a delay buffer in front of each
# The buffer stands on the load's place, and legalization moves it beside.
set block [ord::get_db_block]
set added 0
foreach name $endpoints {
  set pin [sta::find_pin $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set microns [$block getDbUnitsPerMicron]
  insert_buffer -load_pins [list $pin] -buffer_cell $::env(SLICE_HOLD_BUFFER) \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name hold_eco_$added -net_name hold_eco_net_$added
  puts "hold: buffer hold_eco_$added in front of $name"
  incr added
}
unset_case_analysis [get_ports scan_en]

# Split the nets near the slew limit
# Sign-off read 0.3217 ns at FF on 15 loads of one net after the swap had
# given it the largest buffer of the fastest flavor, where this session
# read it under 0.32 ns. Each net with a pin within the margin of the
# limit moves its farther half of loads to a copy of its driver.
set_max_transition $::env(SLICE_HOLD_SLEW_PS) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend slow_nets [get_full_name [get_nets -of_objects [sta::find_pin $name]]]
  }
}
set split 0
foreach name [lsort -unique $slow_nets] {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[get_property $pin direction] eq "output"} {
      set driver $inst
    } else {
      lappend loads [list $pin $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts "hold: net $name has [llength $loads] loads, left as it is"
    continue
  }
  set far [lindex [two_groups $loads] 1]
  set x 0.0
  set y 0.0
  foreach load $far {
    set x [expr {$x + [lindex $load 1] / [llength $far]}]
    set y [expr {$y + [lindex $load 2] / [llength $far]}]
  }
  add_driver_copy $driver slew_eco_split_$split [lmap load $far {sta::sta_to_db_pin [lindex $load 0]}] \
    [expr {round($x)}] [expr {round($y)}] SIGNAL
  puts "hold: net $name split, [llength $far] of [llength $loads] loads to slew_eco_split_$split"
  incr split
}

# Read the parasitics again
# Nets that the split made get the placement estimate.
set_platform_rc
estimate_parasitics -placement
foreach corner $all_corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}
set_max_transition 320 [current_design]
report_eco_corners buffered $all_corners [get_ports scan_en] $report_dir/6_3_hold_electrical_buffered.rpt

# Place the new cells
legalize_changed_cells
global_connect

# Take the wires off the touched nets
lassign [touched_nets] changed_cells touched
set destroyed [destroy_wires $touched]
puts "hold: $changed_cells cells new, moved or resized, [llength $touched] nets touched, wires taken off $destroyed"

# Route the touched nets globally
global_route -congestion_report_file $report_dir/6_1_eco_congestion.rpt

# Save
write_unwired_nets $build_dir/6_1_eco_unwired.txt
write_db $::env(SLICE_HOLD_REPAIRED)
puts "hold: wrote $::env(SLICE_HOLD_REPAIRED)"
