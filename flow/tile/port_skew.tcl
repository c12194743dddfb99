# MLA tile port register skew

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
  puts [format "port skew: %d port registers, worst offset from the mean %.1f ps" [dict size $registers] $before]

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
        puts [format "port skew: %s to %s undone, offset %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
          $cell $other $offset $now $setup $hold]
        swap_cell $cell $master
        sta::worst_slack_cmd max
        break
      }
      incr moved
    }
  }
  set after [worst_offset [dict values $registers] $clock $scenes $means]
  puts [format "port skew: %d branch cells, %d moves, worst port register offset %.1f ps to %.1f ps" \
    [llength $branch_cells] $moved $before $after]
}
