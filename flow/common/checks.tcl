# Flow checks

# Stop the run with a message
proc flow_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read an SDC and fail on any warning
# OpenSTA only warns when a name matches nothing, so every warning here stops the flow.
proc read_sdc_strict {sdc} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} result]
  set log [utl::teeStringEnd]
  if {$status} {
    flow_fail "reading $sdc: $result"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    flow_fail "$sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  puts "check: $sdc read without warnings"
}

# Fail on unconstrained endpoints and other setup faults
proc check_constrained {report} {
  check_setup -verbose > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    flow_fail "check_setup found faults, see $report"
  }
  puts "check: check_setup clean"
}

# Fail on a supply pin that is not on a supply net of its kind
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set missing 0
  set checked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$missing < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr missing
      }
    }
  }
  if {$checked == 0} {
    flow_fail "no supply pins found"
  }
  if {$missing} {
    flow_fail "$missing of $checked supply pins are not on a supply net"
  }
  puts "check: $checked supply pins on supply nets"
}

# Fail on a macro that is unplaced, off grid, outside the core or overlapping another
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    flow_fail "no macros found"
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name origin ($x $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "  $fault"
    }
    flow_fail "[llength $faults] macro placement faults"
  }
  puts "check: [llength $macros] macros placed legally"
}

# Fail on a pin of a macro that is off its layer's routing tracks
proc check_macro_pins_on_track {} {
  set block [ord::get_db_block]
  set faults 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        flow_fail "no tracks on [$layer getName]"
      }
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      incr checked
      if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
        if {$faults < 10} {
          puts "  [$inst getName]/[$mterm getName] at $center is off the [$layer getName] tracks"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    flow_fail "$faults of $checked macro pins are off track"
  }
  puts "check: $checked macro pins on track"
}

# Rename nets that share an instance's name
# Verilog gives nets and instances one name space, so the netlist would not
# read. Fanout trees built before the tree builder named its nets
# separately gave each buffer and its output net one name.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  return $renamed
}
