# MLA tile clock and slew mends after the swap

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Clock arrival at a register's clock pin in ps, midway between early and late
# Sign-off reads the port registers' skew this way, against the mean that
# the constraints' mean_clock_arrival gives. Empty where the clock does not
# reach the pin at the scene. The paths read are those of the last timing
# update, which a swap does not start: a slack query after it does.
proc clock_arrival {pin clock scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_scene tag_clock]
          && $tag_scene eq $scene && $tag_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] < 2} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Registers on the data ports' paths, with their clock pins
# Each is a register that a data input reaches or that drives a data
# output, and that the clock reaches at every scene.
proc port_registers {clock scenes} {
  set skipped {clk mclk rst_n mrst_n scan_en test_mode}
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $skipped || [string match scan_in* $name] ? [continue] : $port}
  }]
  set outputs [lmap port [all_outputs] {
    expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}
  }]
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set registers [dict create]
  foreach name [dict keys $found] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set reached 1
    foreach scene $scenes {
      if {[clock_arrival $pin $clock $scene] eq ""} {
        set reached 0
      }
    }
    if {$reached} {
      dict set registers $name $pin
    }
  }
  return $registers
}

# Clock cells from a clock pin up to the clock port, nearest first
proc clock_parents {pin} {
  set chain {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $chain
    }
    set inst [get_cells -of_objects $driver]
    lappend chain [get_full_name $inst]
    set pin ""
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[lsearch -exact {A CLK} [get_property $input lib_pin_name]] >= 0} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      return $chain
    }
  }
}

# Offset of each register's clock arrival from the mean, at each scene
proc worst_offset {registers clock scenes means} {
  set worst 0.0
  foreach pin $registers {
    foreach scene $scenes {
      set offset [expr {[clock_arrival $pin $clock $scene] - [dict get $means $scene]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

# Move the port registers' clock toward the mean
# Sign-off holds each register on a port path within 5% of the period of
# the mean clock arrival. The strip's own branches of the tree end there,
# so their cells are moved a flavor at a time, the top of each branch
# first. A cell is a branch cell when nine tenths or more of the registers
# under it are port registers. A move stays only if its registers come
# nearer the mean and setup and hold keep their floors.
proc swap_clock_for_port_skew {clock scenes setup_scene target_ps setup_margin_ps hold_floor_ps} {
  global swap_flavors
  set registers [port_registers $clock $scenes]
  set means [dict create]
  foreach scene $scenes {
    dict set means $scene [mean_clock_arrival $clock $scene]
  }
  set before [worst_offset [dict values $registers] $clock $scenes $means]
  puts [format "mend: %d port registers, worst offset from the mean %.1f ps" [dict size $registers] $before]

  # Count the port registers and all registers under each clock cell
  set port_pins [dict create]
  dict for {name pin} $registers {
    foreach cell [clock_parents $pin] {
      dict lappend port_pins $cell $pin
    }
  }
  set all_count [dict create]
  foreach pin [all_registers -clock_pins] {
    foreach cell [clock_parents $pin] {
      if {[dict exists $port_pins $cell]} {
        dict incr all_count $cell
      }
    }
  }
  set branch_cells {}
  dict for {cell pins} $port_pins {
    if {[llength $pins] >= 0.9 * [dict get $all_count $cell]} {
      lappend branch_cells [list $cell [dict get $all_count $cell]]
    }
  }
  set branch_cells [lsort -integer -decreasing -index 1 [lsort -index 0 $branch_cells]]

  # Move each branch cell while its registers stay off the mean
  set setup_floor [expr {min($setup_margin_ps, [worst_of max $setup_scene])}]
  set hold_floor [expr {min($hold_floor_ps, [worst_of min $scenes])}]
  set moved 0
  foreach entry $branch_cells {
    set cell [lindex $entry 0]
    set pins [dict get $port_pins $cell]
    while {1} {
      set offset [worst_offset $pins $clock $scenes $means]
      if {abs($offset) <= $target_ps} {
        break
      }
      set master [master_of $cell]
      set step [expr {$offset < 0 ? 1 : -1}]
      set index [expr {[lsearch -exact $swap_flavors [flavor_of $master]] + $step}]
      if {[flavor_of $master] eq "" || $index < 0 || $index >= [llength $swap_flavors]} {
        break
      }
      set other [flavor_master $master [lindex $swap_flavors $index]]
      if {$other eq ""} {
        break
      }
      swap_cell $cell $other
      sta::worst_slack_cmd max
      set now [worst_offset $pins $clock $scenes $means]
      set setup [worst_of max $setup_scene]
      set hold [worst_of min $scenes]
      if {abs($now) >= abs($offset) || $setup < $setup_floor || $hold < $hold_floor} {
        puts [format "mend: %s to %s undone, offset %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
          $cell $other $offset $now $setup $hold]
        swap_cell $cell $master
        break
      }
      incr moved
    }
  }
  set after [worst_offset [dict values $registers] $clock $scenes $means]
  puts [format "mend: %d branch cells, %d moves, worst port register offset %.1f ps to %.1f ps" \
    [llength $branch_cells] $moved $before $after]
}

# Check the inputs
set source_db $::env(TILE_MEND_SOURCE)
set parasitics_dir $::env(TILE_MEND_PARASITICS)
check_eco_inputs $source_db $parasitics_dir $all_corners

# Read the swapped tile at every corner, slices included
read_db $source_db
read_platform_liberty $all_corners
foreach corner $all_corners {
  read_liberty -corner $corner [lsearch -inline $::env(TILE_SLICE_LIBS) *_$corner.lib]
}

# Read sign-off's parasitics of the routed tile
# The swap kept every wire, so they hold for the swapped cells. Nets that
# this stage makes get the placement estimate, which is set first.
set_platform_rc
estimate_parasitics -placement
foreach corner $all_corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Read the constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]
set_platform_dont_use

# Cut the scan inputs' setup paths, as the func mode does
set_false_path -setup -from [get_ports {scan_in[*]}]
set test_ports [get_ports {scan_en test_mode}]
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
