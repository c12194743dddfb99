# Repair after routing

# Check the inputs
# The stage steers by sign-off's parasitics of this very database, so it
# stops on a missing parasitics file. Make writes them again whenever the
# database's content changes, so their date is not compared, since a
# rebuilt database of equal content keeps the older files.
proc check_eco_inputs {source_db parasitics_dir corners} {
  if {![file exists $source_db]} {
    flow_fail "eco: no final database $source_db"
  }
  foreach corner $corners {
    set spef $parasitics_dir/$corner.spef
    if {![file exists $spef]} {
      flow_fail "eco: no sign-off parasitics $spef"
    }
  }
}

# Report slack and slew at each corner
# Setup and hold are read in func, with the test ports held at 0, as
# sign-off reads them. An empty list of test ports leaves the case analysis
# as the constraints set it, for a stage that reads the func mode's own SDC.
proc report_eco_corners {stage corners test_ports report} {
  if {[llength $test_ports]} {
    set_case_analysis 0 $test_ports
  }
  foreach corner $corners {
    puts [format "eco: %s, %s func, setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  if {[llength $test_ports]} {
    unset_case_analysis $test_ports
  }
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set violations [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  puts "eco: $stage, $violations slew and capacitance violations"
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

# Name of a cell's footprint, the same for the kit's three flavors of a cell
# A flavor swap keeps every pin shape, so it leaves the cell's wires valid.
proc footprint_of {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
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

# Take every net's guides off
# Returns the count of guides taken off.
proc clear_guides {} {
  set guides 0
  foreach net [[ord::get_db_block] getNets] {
    incr guides [llength [$net getGuides]]
    $net clearGuides
  }
  return $guides
}

# Write every net's guides
# One line a guide, with the net, layer, via layer, box and congestion flag.
proc write_guides {path} {
  set handle [open $path w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $handle [list [$net getName] [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      incr count
    }
  }
  close $handle
  return $count
}

# Give the wired nets without guides their routed guides back
# The repair takes every guide off, and the router cannot rip up a net
# that has wires but no guides. Where a new cell meets such a wire, the
# violation then stays (the slice's route stalled at 83 to 361 over four
# attempts). Nets that have wires kept them through the repair, so the
# guides of the routed database still lead to their pins.
proc restore_guides {path} {
  if {![file exists $path]} {
    flow_fail "eco: no guides $path"
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
      dict set wanted [$net getName] $net
    }
  }
  set restored 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign $line name layer via_layer x_min y_min x_max y_max congested
    if {![dict exists $wanted $name]} {
      continue
    }
    set via_layer [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
    odb::dbGuide_create [dict get $wanted $name] [$tech findLayer $layer] $via_layer \
      [odb::Rect guide_box $x_min $y_min $x_max $y_max] $congested
    incr restored
  }
  close $handle
  puts "eco: $restored guides given back to [dict size $wanted] wired nets"
}

# Report the worst slack of each port group and the pins over the slew limit
# Setup is the worst over the corners, which is the slow one's, and hold the
# fast one's. Pins whose cell or port is named in marked are counted apart,
# as the pins on the paths that the repair changed.
proc port_slack {direction ports path_delay} {
  set ends [find_timing_paths -$direction $ports -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "unconstrained"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc report_eco_ports {step groups marked report slew_report} {
  set handle [open $report a]
  set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "eco: $step, setup WNS $wns ps, hold WNS $hold ps"
  puts $handle "$step all setup_wns_ps $wns hold_wns_ps $hold"
  foreach {name direction ports} $groups {
    set ports [get_ports $ports]
    set setup [port_slack $direction $ports max]
    set hold [port_slack $direction $ports min]
    puts "eco: $step, $name setup $setup ps, hold $hold ps"
    puts $handle "$step {$name} setup_ps $setup hold_ps $hold"
  }
  report_check_types -max_slew -violators > $slew_report
  set slew_handle [open $slew_report]
  set over 0
  set over_marked 0
  foreach line [split [read $slew_handle] "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    incr over
    if {[dict exists $marked [regsub {/[^/]+$} $pin ""]]} {
      incr over_marked
    }
  }
  close $slew_handle
  puts "eco: $step, $over_marked of $over pins over the slew limit lie on the changed paths"
  puts $handle "$step slew_pins_changed $over_marked slew_pins_all $over"
  close $handle
}

# Split the clock nets whose sinks read a slow clock slew
# A leaf net of the tree that spans the die is slow for its wire, which a
# larger driver does not mend. Its register sinks are split into two groups
# by place. The group nearer the driver stays on it, and the other moves to
# a copy of the driver at its centre, fed from the driver's own inputs, so
# that no stage is added. A buffer behind the driver for each group had
# made those registers about 60 ps later than the rest of the tree, and the
# routed slice then missed hold by 8.7 ps on scan hops into them and setup
# by 37 ps out of them. Other loads, such as the tree's dummy loads, stay.
proc two_groups {points} {
  set first [lindex $points 0]
  set second $first
  set farthest -1
  foreach a $points {
    foreach b $points {
      set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$distance > $farthest} {
        set farthest $distance
        set first $a
        set second $b
      }
    }
  }
  set groups [list {} {}]
  foreach point $points {
    set to_first [expr {abs([lindex $point 1] - [lindex $first 1]) + abs([lindex $point 2] - [lindex $first 2])}]
    set to_second [expr {abs([lindex $point 1] - [lindex $second 1]) + abs([lindex $point 2] - [lindex $second 2])}]
    set index [expr {$to_first <= $to_second ? 0 : 1}]
    lset groups $index [concat [lindex $groups $index] [list $point]]
  }
  return $groups
}

# Copy a driver for some of its loads
# The resizer's insert_buffer stopped with a crash in the detailed placer
# here, so the copy is made in the database. The legalization after the
# repair gives it a legal place.
proc add_driver_copy {driver name loads x y {type CLOCK}} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType $type
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
}

# Put a cell on the site nearest a point, in its row's orientation
# The detailed placer moves an overlapping cell but leaves one off the
# site grid where it is (DPL-0006). Returns 0 where no row spans the point.
proc place_on_row {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    return 0
  }
  set row [lindex $best 1]
  lassign [$row getOrigin] origin_x origin_y
  set site_width [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin_x + round(double($x - $origin_x) / $site_width) * $site_width}] $origin_y
  return 1
}

# First split copy's number from index up that no cell or net holds
# A database split before already holds the first numbers.
proc free_split_index {index} {
  set block [ord::get_db_block]
  while {[$block findInst eco_clock_split_$index] ne "NULL" || [$block findNet eco_clock_split_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# Slew at a pin, the worst of every scene or of the one named
proc pin_slew {pin scene} {
  if {$scene eq ""} {
    return [get_property $pin slew_max]
  }
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene $scene]]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 3],
                    [$vertex slew_scenes_string fall $scenes max 0 3])}]
}

# With a scene, the slew is read there alone. Kinds names what is split:
# groups, two groups of register sinks as above, and lone, a net with one
# register sink among the tree's buffers, which gives that register a copy
# of the driver beside it. Nets of a kind not named are left as they are.
proc split_slow_clock_nets {limit_ps {scene ""} {kinds groups}} {
  set slow_nets [dict create]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
    if {[pin_slew $pin $scene] > $limit_ps} {
      dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  set index 0
  foreach name [dict keys $slow_nets] {
    set net [get_nets $name]
    set driver ""
    set sinks {}
    foreach pin [get_pins -of_objects $net] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "output"} {
        set driver $inst
      } elseif {[dict exists $clock_pins [get_full_name $pin]]} {
        set box [$inst getBBox]
        lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
      }
    }
    if {$driver ne "" && [llength $sinks] == 1 && "lone" in $kinds} {
      set index [free_split_index $index]
      lassign [lindex $sinks 0] pin x y
      add_driver_copy $driver eco_clock_split_$index [list [sta::sta_to_db_pin $pin]] \
        [expr {round($x * $microns)}] [expr {round($y * $microns)}]
      puts "eco: clock net $name gives its one register sink a copy of [[$driver getMaster] getName]"
      incr split
      incr index
      continue
    }
    if {$driver eq "" || [llength $sinks] < 2 || "groups" ni $kinds} {
      puts "eco: clock net $name has [llength $sinks] register sinks, left as it is"
      continue
    }

    # Find each group's centre and its distance from the driver
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    set groups [two_groups $sinks]
    set centres {}
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / [llength $group]}]
        set y [expr {$y + [lindex $sink 2] / [llength $group]}]
      }
      lappend centres [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }

    # Move the farther group to a copy of the driver
    set far [expr {[lindex $centres 0 2] > [lindex $centres 1 2] ? 0 : 1}]
    lassign [lindex $centres $far] x y
    set index [free_split_index $index]
    add_driver_copy $driver eco_clock_split_$index \
      [lmap sink [lindex $groups $far] {sta::sta_to_db_pin [lindex $sink 0]}] \
      [expr {round($x * $microns)}] [expr {round($y * $microns)}]
    puts [format "eco: clock net %s split into groups of %s on %s and a copy of it" $name \
      [join [lmap group $groups {llength $group}] " and "] [[$driver getMaster] getName]]
    incr split
    incr index
  }
  puts "eco: $split clock nets split"
}

# Place the new, moved and resized cells
# Every other cell is locked, so that only these move, and set back to placed
# after. A cell moved by script stays free, since its new site may overlap
# a locked cell.
proc legalize_changed_cells {} {
  global eco_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $eco_cells $name]} {
      continue
    }
    lassign [dict get $eco_cells $name] master location
    if {[footprint_of $master] eq [footprint_of [[$inst getMaster] getName]]
        && $location eq [$inst getLocation]} {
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
    if {[dict exists $eco_cells $name]} {
      lassign [dict get $eco_cells $name] master location
      if {[footprint_of $master] eq [footprint_of [[$inst getMaster] getName]]
          && $location eq [$inst getLocation]} {
        continue
      }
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
# it is. With guides on the touched nets alone, the router's first
# iteration still visits the whole die but routes those nets only. A full
# global route in front had given every net new guides, and that route ran
# at the pace of a first route. detailed_route can stop at DRT-1231 on a
# pin of an untouched net that the router had to rip up beside a new cell.
# That net then loses its wires and gets a global route, the database is
# written to retry_db, and the stage is run again from it in a new
# process, since the router kept 21 GB of its stopped run. Returns 1 when
# the route went through. A stage that counts the rerouted nets names a
# file in retried_nets, to which each such net's name is added.
proc route_touched_nets {report iterations route_globally retry_db {retried_nets ""}} {
  set block [ord::get_db_block]
  file delete -force $report $retry_db
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return 1
  }
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
    flow_fail "eco: detailed route stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: no access point at $inst_name/$pin_name, taking the wires off [$net getName]"
  destroy_wires [list [$net getName]]
  if {$retried_nets ne ""} {
    set handle [open $retried_nets a]
    puts $handle [$net getName]
    close $handle
  }
  {*}$route_globally
  write_db $retry_db
  puts "eco: route again from $retry_db"
  return 0
}

# Route the nets of the router's last violations again
# Every net that the report names loses its wires and guides and gets a
# new global route. The other nets keep their guides, so that the router
# can still rip them up. The database is written to retry_db for another
# attempt. Returns 1 when the report names a net.
proc reroute_violating_nets {report route_globally retry_db} {
  set block [ord::get_db_block]
  set handle [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  set names [lmap name $names {string range $name 4 end}]
  if {![llength $names]} {
    return 0
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net clearGuides
    }
  }
  set destroyed [destroy_wires $names]
  puts "eco: [llength $names] nets meet the router's violations, wires taken off $destroyed"
  {*}$route_globally
  write_db $retry_db
  puts "eco: route again from $retry_db"
  return 1
}

# Extract the new wires and read them at each corner
# The platform's wire settings give each routing layer a sheet resistance,
# which the extractor takes over the rules' own and which reads wires
# faster than sign-off does. The routing layers' resistance is therefore
# cleared while it runs, and only the cut layers keep the platform's, as
# in sign-off's extraction. A slice extracted so wrote sign-off's SPEF.
proc extract_routed_parasitics {spef corners} {
  global_connect
  set_platform_rc
  set cleared {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend cleared $layer [$layer getResistance]
      $layer setResistance 0
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  foreach {layer resistance} $cleared {
    $layer setResistance $resistance
  }
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Write the nets that have no wires
# The route stage leaves them out of its check for open nets.
proc write_unwired_nets {path} {
  global eco_unwired
  set handle [open $path w]
  foreach name [dict keys $eco_unwired] {
    puts $handle $name
  }
  close $handle
}

proc read_unwired_nets {path} {
  global eco_unwired
  if {![file exists $path]} {
    flow_fail "eco: no list of unwired nets $path"
  }
  set eco_unwired [dict create]
  set handle [open $path]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set eco_unwired $name 1
  }
  close $handle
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
