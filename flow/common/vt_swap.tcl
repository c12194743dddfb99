# Threshold voltage swap after routing

# The kit's three flavors of a cell share one footprint and one set of pin
# shapes and differ only in the implant layers, so a swap keeps every wire
# and via. The stage mends the last setup and hold misses on a routed
# database without routing again.
package require json

# Flavors, fastest first
set swap_flavors {SL L R}

# Name of a cell's master in another flavor, or empty
proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor]} {
    return $flavor
  }
  return ""
}

proc flavor_master {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base]} {
    return ""
  }
  set name $base$flavor
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  foreach cell $cells {
    if {[get_property $cell dont_use]} {
      return ""
    }
  }
  return $name
}

# Whether a pin name belongs to an instance
# Names carry brackets, which string match would read as a pattern.
proc pin_of {name pin} {
  expr {[string first "$name/" $pin] == 0}
}

# Data cells of each path that misses, worst first
# Each path is a list of slack in ps, the instances that it passes, from
# the startpoint's register to the last gate before the endpoint, the
# cells of the capture and of the launch clock path, from the root, and
# the endpoint's own cell.
proc missing_paths {delay scene limit_ps count} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -group_path_count $count \
    -endpoint_path_count 1 -slack_max $limit_ps -format json
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    return {}
  }

  # Skip the timer's warnings ahead of the report
  # With two clocks of no common period, the first report of a session
  # opens with STA-1010.
  set start [string first "\{" $text]
  if {$start < 0} {
    flow_fail "vt swap: report_checks gave no report: [string range $text 0 200]"
  }
  set report [json::json2dict [string range $text $start end]]
  if {![dict exists $report checks]} {
    flow_fail "vt swap: report_checks gave no checks section"
  }
  set paths {}
  foreach check [dict get $report checks] {
    if {![dict exists $check source_path] || ![dict exists $check slack]} {
      flow_fail "vt swap: a path without its source path or slack"
    }
    set instances {}
    set endpoint [dict get $check endpoint]
    foreach point [dict get $check source_path] {
      set name [dict get $point instance]
      if {$name eq "" || [pin_of $name $endpoint]} {
        continue
      }
      if {[lsearch -exact $instances $name] < 0} {
        lappend instances $name
      }
    }
    set capture_clock {}
    if {[dict exists $check target_clock_path]} {
      foreach point [dict get $check target_clock_path] {
        set name [dict get $point instance]
        if {$name ne "" && ![pin_of $name $endpoint] && [lsearch -exact $capture_clock $name] < 0} {
          lappend capture_clock $name
        }
      }
    }
    set launch_clock {}
    if {[dict exists $check source_clock_path]} {
      foreach point [dict get $check source_clock_path] {
        set name [dict get $point instance]
        if {$name ne "" && [lsearch -exact $instances $name] < 0 && [lsearch -exact $launch_clock $name] < 0} {
          lappend launch_clock $name
        }
      }
    }
    set capture ""
    set slash [string last / $endpoint]
    if {$slash > 0 && [sta::find_instance [string range $endpoint 0 [expr {$slash - 1}]]] ni {NULL ""}} {
      set capture [string range $endpoint 0 [expr {$slash - 1}]]
    }
    lappend paths [list [expr {[dict get $check slack] * 1e12}] $instances $capture_clock $launch_clock \
      $capture]
  }
  return $paths
}

# Master of an instance named as the timer names it
# Report names carry brackets that a pattern would read, so the lookup is exact.
proc master_of {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    flow_fail "vt swap: no instance $name"
  }
  return [get_property $inst ref_name]
}

# Swap one cell and log it
proc swap_cell {name master} {
  global swap_log
  set inst [sta::find_instance $name]
  set old [get_property $inst ref_name]
  replace_cell $inst $master
  lappend swap_log [list $name $old $master]
}

# Worst slack of one kind over a list of scenes
# The kit's Liberty counts time in ps, which the reports then use.
proc worst_of {delay scenes} {
  set worst 1e9
  foreach scene $scenes {
    set slack [sta::worst_slack -$delay -scene $scene]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins over their slew limit at any scene
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Speed up the drivers of slew misses
# A faster flavor drives harder, and a net's slew falls with its driver's.
proc swap_for_slew {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_violators]
    if {[llength $pins] == 0} {
      puts "vt swap: slew round $round, no pin over its limit"
      return
    }
    set swapped 0
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin in {NULL ""}} {
        flow_fail "vt swap: no pin $name"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[flavor_of $master] in {"" SL}} {
          continue
        }
        set faster [flavor_master $master SL]
        if {$faster ne ""} {
          swap_cell [get_full_name $inst] $faster
          incr swapped
        }
      }
    }
    puts "vt swap: slew round $round, [llength $pins] pins over their limit, $swapped drivers made faster"
    if {$swapped == 0} {
      return
    }
  }
}

# Speed up each cell of the setup misses
# A cell moves to the fastest flavor in one step, the capture register
# too, whose setup time then falls. The round ends when no path misses or
# no cell on the missing paths can be made faster.
proc swap_for_setup {scene margin_ps rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [missing_paths max $scene $margin_ps 1000]
    if {[llength $paths] == 0} {
      puts "vt swap: setup round $round, no path below $margin_ps ps"
      return
    }
    set swapped 0
    foreach path $paths {
      foreach name [lsort -unique [concat [lindex $path 1] [lindex $path 4]]] {
        if {$name eq ""} {
          continue
        }
        set master [master_of $name]
        if {[flavor_of $master] in {"" SL}} {
          continue
        }
        set faster [flavor_master $master SL]
        if {$faster ne ""} {
          swap_cell $name $faster
          incr swapped
        }
      }
    }
    puts [format "vt swap: setup round %d, %d paths below %.1f ps, worst %.1f ps, %d cells made faster" \
      $round [llength $paths] $margin_ps [lindex [lindex $paths 0] 0] $swapped]
    if {$swapped == 0} {
      return
    }
  }
}

# Move one cell a flavor slower under the setup guard
# Returns 1 when the move stays, 0 when the slow corner's setup slack fell
# below the floor and the move was undone, and -1 when the cell has no
# slower flavor.
proc swap_slower {name setup_scene setup_floor} {
  global swap_flavors
  set master [master_of $name]
  set index [lsearch -exact $swap_flavors [flavor_of $master]]
  if {$index < 0 || $index == [llength $swap_flavors] - 1} {
    return -1
  }
  set slower [flavor_master $master [lindex $swap_flavors [expr {$index + 1}]]]
  if {$slower eq ""} {
    return -1
  }
  swap_cell $name $slower
  if {[worst_of max $setup_scene] < $setup_floor} {
    swap_cell $name $master
    return 0
  }
  return 1
}

# Hold paths below the margin at any of the scenes
proc hold_paths {scenes margin_ps} {
  set paths {}
  foreach scene $scenes {
    lappend paths {*}[missing_paths min $scene $margin_ps 1000]
  }
  return $paths
}

# Slow down cells of the hold misses
# A cell moves one flavor slower at a time, and a move that takes the
# slow corner's setup slack of the design below the margin is undone.
proc swap_for_hold {scenes setup_scene margin_ps setup_margin_ps rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [hold_paths $scenes $margin_ps]
    if {[llength $paths] == 0} {
      puts "vt swap: hold round $round, no path below $margin_ps ps"
      return
    }
    set setup_floor [expr {min($setup_margin_ps, [worst_of max $setup_scene])}]
    set swapped 0
    set undone 0
    foreach path $paths {
      foreach name [lindex $path 1] {
        switch [swap_slower $name $setup_scene $setup_floor] {
          1 {incr swapped}
          0 {incr undone}
        }
      }
    }
    puts [format "vt swap: hold round %d, %d paths below %.1f ps, %d cells made slower, %d moves undone" \
      $round [llength $paths] $margin_ps $swapped $undone]
    if {$swapped == 0} {
      return
    }
  }
}

# Move the clock cells of the hold misses that remain
# Where the data cells are already the slowest flavor, an earlier capture
# clock or a later launch clock mends hold. Each cell that only one side's
# clock path passes is tried, nearest the register first. A move stays
# only if the worst hold slack rises and setup keeps its floor, since each
# cell also clocks other registers.
proc swap_clock_for_hold {scenes setup_scene margin_ps setup_margin_ps rounds} {
  global swap_flavors
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [hold_paths $scenes $margin_ps]
    if {[llength $paths] == 0} {
      puts "vt swap: clock round $round, no path below $margin_ps ps"
      return
    }
    set setup_floor [expr {min($setup_margin_ps, [worst_of max $setup_scene])}]
    set swapped 0
    set undone 0
    set moves [dict create]
    foreach path $paths {
      lassign $path slack instances capture_clock launch_clock
      foreach name [lreverse $capture_clock] {
        if {[lsearch -exact $launch_clock $name] < 0} {
          dict set moves [list $name -1] 1
        }
      }
      foreach name [lreverse $launch_clock] {
        if {[lsearch -exact $capture_clock $name] < 0} {
          dict set moves [list $name 1] 1
        }
      }
    }
    foreach move [dict keys $moves] {
      lassign $move name step
      set master [master_of $name]
      set index [expr {[lsearch -exact $swap_flavors [flavor_of $master]] + $step}]
      if {[flavor_of $master] eq "" || $index < 0 || $index >= [llength $swap_flavors]} {
        continue
      }
      set other [flavor_master $master [lindex $swap_flavors $index]]
      if {$other eq ""} {
        continue
      }
      set hold_before [worst_of min $scenes]
      swap_cell $name $other
      if {[worst_of min $scenes] <= $hold_before || [worst_of max $setup_scene] < $setup_floor} {
        swap_cell $name $master
        incr undone
      } else {
        incr swapped
      }
    }
    puts [format "vt swap: clock round %d, %d paths below %.1f ps, %d clock cells moved, %d moves undone" \
      $round [llength $paths] $margin_ps $swapped $undone]
    if {$swapped == 0} {
      return
    }
  }
}

# Slow down the loads of slew misses
# A net whose driver is already of the fastest flavor can still miss the
# limit where the setup swaps gave its loads faster flavors, whose inputs
# are larger. Each load moves one flavor slower, and a move that takes the
# slow corner's setup slack below the floor is undone.
proc swap_loads_for_slew {setup_scene setup_margin_ps rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_violators]
    if {[llength $pins] == 0} {
      puts "vt swap: load round $round, no pin over its limit"
      return
    }
    set nets {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin in {NULL ""}} {
        flow_fail "vt swap: no pin $name"
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    set setup_floor [expr {min($setup_margin_ps, [worst_of max $setup_scene])}]
    set swapped 0
    set undone 0
    foreach net [lsort -unique $nets] {
      foreach load [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        switch [swap_slower [get_full_name [get_cells -of_objects $load]] $setup_scene $setup_floor] {
          1 {incr swapped}
          0 {incr undone}
        }
      }
    }
    puts [format "vt swap: load round %d, %d pins on %d nets over their limit, %d loads made slower, %d moves undone" \
      $round [llength $pins] [llength [lsort -unique $nets]] $swapped $undone]
    if {$swapped == 0} {
      return
    }
  }
}

# Share of SLVT cells among standard cells
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set flavor [flavor_of [$master getName]]
    if {$flavor eq ""} {
      continue
    }
    incr total
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
  return [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

# Write the swaps, one line a cell
proc write_swap_log {path} {
  global swap_log
  set handle [open $path w]
  puts $handle "# instance old_master new_master, in the order made"
  foreach entry $swap_log {
    puts $handle [join $entry " "]
  }
  close $handle
}
set swap_log {}
