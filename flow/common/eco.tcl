# Repair after routing

# Check the inputs
# The stage steers by sign-off's parasitics of this very database, so it
# stops on a missing or older parasitics file.
proc check_eco_inputs {source_db parasitics_dir corners} {
  if {![file exists $source_db]} {
    flow_fail "eco: no final database $source_db"
  }
  foreach corner $corners {
    set spef $parasitics_dir/$corner.spef
    if {![file exists $spef]} {
      flow_fail "eco: no sign-off parasitics $spef"
    }
    if {[file mtime $spef] < [file mtime $source_db]} {
      flow_fail "eco: $spef is older than $source_db"
    }
  }
}

# Note each net's pins and each cell's master and place
# Nets whose pins change or whose cells move or change lose their wires later.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc record_layout {} {
  global eco_signatures eco_unwired eco_cells
  set block [ord::get_db_block]
  set eco_signatures [dict create]
  set eco_unwired [dict create]
  foreach net [$block getNets] {
    dict set eco_signatures [$net getName] [net_signature $net]
    if {[$net getWire] eq "NULL"} {
      dict set eco_unwired [$net getName] 1
    }
  }
  set eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Place the new and resized cells
# Every other cell is locked, so that only these move, and set back to placed after.
proc legalize_changed_cells {} {
  global eco_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $eco_cells $name]} {
      continue
    }
    if {[lindex [dict get $eco_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Find the nets that the repair touched
# Returns the count of new, moved or resized cells and the touched nets.
proc touched_nets {} {
  global eco_signatures eco_cells
  set block [ord::get_db_block]
  set touched [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $eco_signatures $name] || [dict get $eco_signatures $name] ne [net_signature $net]} {
      dict set touched $name 1
    }
  }
  return [list $changed_cells [dict keys $touched]]
}

# Take the wires off some nets
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Route the touched nets again
# Holding the untouched wires as special nets grew to 2.1 million
# violations on the slice before it stopped at 48, so every wire stays as
# it is. On the tile's trial after a fresh global route the router's first
# iteration ran at the pace of a whole route (20% in 18 minutes on 4
# threads), so this takes about as long as the first route. detailed_route can stop
# at DRT-1231 on a pin of an untouched net that a new neighbour blocks.
# That net then loses its wires too and the route is run again.
proc route_touched_nets {report iterations} {
  set block [ord::get_db_block]
  file delete -force $report
  set attempts 0
  while {[catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]} {
    incr attempts
    if {$attempts > 5 || ![regexp {No access point for (\S+)/(\S+) } $message -> inst_name pin_name]} {
      flow_fail "eco: detailed route stopped: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: no access point at $inst_name/$pin_name, routing [$net getName] again"
    destroy_wires [list [$net getName]]
  }
}

# Check that every net with two pins or more has wires
# Nets that had none before the repair are left out.
proc check_routed_nets {} {
  global eco_unwired
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $eco_unwired [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {$open_nets < 10} {
        puts "  [$net getName] has no wires"
      }
      incr open_nets
    }
  }
  if {$open_nets} {
    flow_fail "eco: $open_nets nets have no wires after the route"
  }
}

# Count the router's violations
proc routing_violations {report} {
  if {![file exists $report]} {
    flow_fail "eco: the router wrote no report $report"
  }
  set handle [open $report]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "eco: $violations routing violations"
  return $violations
}
