# MLA tile port revision ECO

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set base_dir $::env(TILE_REV2_BASE)
set out_dir $::env(TILE_OUT)
set parasitics_dir $::env(TILE_REV2_PARASITICS)
set report $out_dir/eco_rev2.rpt
set_thread_count $::env(TILE_THREADS)
file delete -force $report

# Check the inputs
# The stage steers by sign-off's parasitics of the base, so it stops on a
# missing file or one older than the base.
set base_db $base_dir/6_final.odb
if {![file exists $base_db]} {
  flow_fail "eco: no routed base $base_db"
}
foreach corner [list $slow_corner $fast_corner] {
  set spef $parasitics_dir/$corner.spef
  if {![file exists $spef]} {
    flow_fail "eco: no sign-off parasitics $spef"
  }
  if {[file mtime $spef] < [file mtime $base_db]} {
    flow_fail "eco: $spef is older than $base_db"
  }
}

# Read the routed base at the slow and fast corners
read_db $base_db
read_tile_corners
set block [ord::get_db_block]
remove_fillers

# Drop the base's pin access points
# The detailed router writes its access points back over them, and freed
# once it met the points of a removed buffer whose number a new cell had
# taken (double free in dbITerm::setAccessPoint). It finds them all again.
set access_points [$block getAccessPoints]
foreach access_point $access_points {
  odb::dbAccessPoint_destroy $access_point
}
puts "eco: [llength $access_points] access points of the base dropped"
unset access_points

# Read sign-off's parasitics
# The placement estimate is set first, so that nets which the ECO makes or
# changes get an estimate. Every other net keeps sign-off's figures.
set_platform_rc
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Read the revision's func constraints
# The SDC measures the mean clock arrival as it is read, so it comes after
# the parasitics.
set ::clock_tree_built 1
foreach sdc $::env(TILE_REV2_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]

# Keep flops, clock gates and the platform's barred sizes out of repair
set_platform_dont_use
set_dont_use [get_lib_cells */SDFH*]
set_dont_use [get_lib_cells */ICG*]
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)

# Report the ports, slew and hold of a step
# Setup is the worst over both corners, which is the slow one's, and hold
# the fast one's. Slew counts the pins over their limit on the revised
# ports' paths, out of all pins over it in the tile.
proc port_hold_slack {direction ports} {
  set ends [find_timing_paths -$direction $ports -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "unconstrained"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc report_eco_step {step} {
  global out_dir report revised_cells revised_ports
  set handle [open $report a]
  set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "eco: $step, tile setup WNS $wns ps, hold WNS $hold ps"
  puts $handle "$step tile setup_wns_ps $wns hold_wns_ps $hold"
  foreach {name direction ports} [port_groups] {
    set ports [get_ports $ports]
    set setup [worst_port_slack $direction $ports]
    set hold [port_hold_slack $direction $ports]
    puts "eco: $step, $name setup $setup ps, hold $hold ps"
    puts $handle "$step {$name} setup_ps $setup hold_ps $hold"
  }
  set slew_report $out_dir/eco_slew_$step.rpt
  report_check_types -max_slew -violators > $slew_report
  set handle_slew [open $slew_report]
  set over 0
  set over_revised 0
  foreach line [split [read $handle_slew] "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
    incr over
    set owner [regsub {/[^/]+$} $pin ""]
    if {[dict exists $revised_cells $owner] || [dict exists $revised_ports $pin]} {
      incr over_revised
    }
  }
  close $handle_slew
  puts "eco: $step, $over_revised of $over pins over the slew limit lie on the revised ports' paths"
  puts $handle "$step slew_pins_revised $over_revised slew_pins_all $over"
  close $handle
}

# Note each cell's master and place and each net's pins
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
set unwired [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_signature $net]
  if {[$net getWire] eq "NULL"} {
    dict set unwired [$net getName] 1
  }
}
proc pin_box {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set start_pins [dict create]
foreach term [$block getBTerms] {
  dict set start_pins [$term getName] [pin_box $term]
}

# Note what the ECO may not touch
# Registers, clock gates, clock tree cells and slices keep master and place,
# and clock nets keep their pins.
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set frozen_cells [$inst getName] 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set frozen_cells [$inst getName] 1
    }
  }
}
set clock_nets [lmap net [$block getNets] {
  expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}
}]
puts "eco: [dict size $frozen_cells] frozen cells and [llength $clock_nets] clock nets noted"

# Move the latent and activation pins to the revised order
# The pin plan places every north bus. Any other pin that it moves was
# laid out by an older plan, and the revision keeps it where the base has
# it.
set revised_buses {latent activation}
set revised_names {}
foreach bus $revised_buses {
  lappend revised_names {*}[north_bus_pins $bus]
}
place_north_pins rev2
set kept 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set box [dict get $start_pins $name]
  if {$name in $revised_names || [pin_box $term] eq $box} continue
  lassign $box x_min y_min x_max y_max
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set dbu [$block getDbUnitsPerMicron]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]] \
    -pin_size [list [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]] \
    -placed_status
  if {[pin_box $term] ne $box} {
    flow_fail "eco: $name could not be put back at $box"
  }
  incr kept
}
set revised_ports [dict create]
foreach name $revised_names {
  set term [$block findBTerm $name]
  if {[pin_box $term] ne [dict get $start_pins $name]} {
    dict set revised_ports $name 1
  }
}
puts "eco: [dict size $revised_ports] of [llength $revised_names] latent and activation pins moved, $kept other pins kept where the base has them"
if {![dict size $revised_ports]} {
  flow_fail "eco: the pin plan moved no latent or activation pin"
}

# Find the buffers between each moved pin and its logic
# A chain of single-load buffers stands between each north pin and its
# port register or gate: the port buffer, wire buffers toward the old pin,
# and hold buffers. The chain is rebuilt from the new pin.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc port_chain {term} {
  set chain {}
  set net [$term getNet]
  if {[$term getIoType] eq "INPUT"} {
    set pins 1
    while {$net ne "NULL" && [llength [$net getITerms]] == $pins && [llength [$net getBTerms]] <= 1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![is_buffer $inst] || [$inst isDoNotTouch]} break
      lappend chain $inst
      set net [output_net $inst]
      set pins 2
    }
  } else {
    set loads 1
    while {$net ne "NULL" && [llength [$net getITerms]] == $loads} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1} break
      set inst [[lindex $drivers 0] getInst]
      if {![is_buffer $inst] || [$inst isDoNotTouch]} break
      lappend chain $inst
      set net [input_net $inst]
      set loads 2
    }
  }
  return $chain
}

set chain_names {}
foreach name [dict keys $revised_ports] {
  foreach inst [port_chain [$block findBTerm $name]] {
    lappend chain_names [$inst getName]
  }
}
puts "eco: [llength $chain_names] buffers stand between the moved pins and their logic"

# Remove the chains
# remove_buffers removes every buffer of the design when none of the names
# it gets is found, so the names are looked up first and the count is
# checked after.
set cells_before [llength [$block getInsts]]
if {[llength $chain_names]} {
  if {[llength [get_cells $chain_names]] != [llength $chain_names]} {
    flow_fail "eco: not every buffer of the chains was found"
  }
  remove_buffers {*}$chain_names
}
set removed_count [expr {$cells_before - [llength [$block getInsts]]}]
if {$removed_count > [llength $chain_names]} {
  flow_fail "eco: remove_buffers took $removed_count cells, more than the [llength $chain_names] asked for"
}
puts "eco: removed $removed_count of the [llength $chain_names] buffers"

# Find the cells between each moved pin and its registers
# The search stops at registers, clock gates and slices. These cells and
# their output nets are what the repairs may change; the rest of the tile
# is held by dont_touch while they run.
proc port_cone {term} {
  set cells [dict create]
  set nets [dict create [[$term getNet] getName] 1]
  set waiting [list [$term getNet]]
  set forward [expr {[$term getIoType] eq "INPUT"}]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      if {$forward} {
        set next [list [output_net $inst]]
      } else {
        set next [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [$input getNet] : [continue]}}]
        dict set nets [[output_net $inst] getName] 1
      }
      foreach other $next {
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
        if {$forward} {
          dict set nets [$other getName] 1
        } else {
          set drivers [lmap driver [$other getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
          if {[llength $drivers] == 1 && [[[[lindex $drivers 0] getInst] getMaster] isSequential]} {
            dict set nets [$other getName] 1
          }
        }
        lappend waiting $other
      }
    }
  }
  return [list $cells $nets]
}

set revised_cells [dict create]
set revised_nets [dict create]
set largest {none 0}
foreach name [dict keys $revised_ports] {
  lassign [port_cone [$block findBTerm $name]] cells nets
  set revised_cells [dict merge $revised_cells $cells]
  set revised_nets [dict merge $revised_nets $nets]
  if {[dict size $cells] > [lindex $largest 1]} {
    set largest [list $name [dict size $cells]]
  }
}
puts "eco: [dict size $revised_cells] cells and [dict size $revised_nets] nets lie on the moved pins' paths, most behind [lindex $largest 0] ([lindex $largest 1])"

# Hold the rest of the tile
# Cells with a pin on a free net stay free too, because the resizer stops
# when it has to insert a buffer before a dont_touch pin (RSZ-3006). Port
# registers and clock gates among them keep their sizes, which are barred
# from repair, and the slices have no other size.
set boundary_cells [dict create]
foreach name [dict keys $revised_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set boundary_cells [[$iterm getInst] getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $revised_cells $name] && ![dict exists $boundary_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $revised_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held by dont_touch"

# Report the moved pins before repair
# The paths keep their gates and lose only the old buffers, so the wires
# here run straight from each new pin to its register or gate.
report_eco_step moved

# Buffer each moved port
# Sign-off wants a buffer at every port that switches. The moved ports are
# the only nets that dont_touch leaves free, so only they get one.
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $::env(TILE_REV2_PORT_BUFFER)
set port_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $port_buffers port buffers for [dict size $revised_ports] moved ports"
if {$port_buffers > [dict size $revised_ports]} {
  flow_fail "eco: buffer_ports buffered ports that did not move"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set revised_cells [$inst getName] 1
  }
}

# Buffer long wires and repair slew with a margin
# The buffer goes where the moved wire is long, and each driver may grow,
# as the reference on buffer insertion and gate sizing describes (section
# When real fixes combine both).
repair_design -slew_margin $::env(TILE_REV2_SLEW_MARGIN)
report_eco_step buffered

# Repair setup by sizing and buffering
repair_timing -setup -setup_margin $::env(TILE_REV2_SETUP_MARGIN_PS) \
  -max_passes $::env(TILE_REV2_REPAIR_PASSES) -skip_gate_cloning -skip_pin_swap
report_eco_step setup

# Recheck and repair hold
# A stronger driver or a new buffer makes the path faster, and the moved
# input ports lost the hold buffers of the base, so hold is repaired at the
# fast corner after the setup repair (Buffer Insertion and Gate Sizing as
# ECO Techniques, section The tradeoffs).
repair_timing -hold -hold_margin $::env(TILE_REV2_HOLD_MARGIN_PS)
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set revised_cells [$inst getName] 1
  }
}
report_eco_step hold

# Recheck slew
# A slew limit is a design rule that slack does not show, and the hold
# buffers load the paths again, so slew is repaired once more and hold
# read after it (What is a max_transition violation, section Follow-up
# Question and Model Response).
repair_design -slew_margin $::env(TILE_REV2_SLEW_MARGIN)
report_eco_step slew

# Buffer any moved port left without a buffer of its own
# buffer_ports passes over inputs whose only load is a register, and most
# of them gain a hold or wire buffer at the pin in the repairs. The rest
# get one here, named, because insert_buffer crashed while naming a buffer
# by itself.
set unbuffered 0
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $revised_ports] {
  set term [$block findBTerm $name]
  set net [$term getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
  lassign [pin_box $term] x_min y_min x_max y_max
  set location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]]
  insert_buffer -buffer_cell $::env(TILE_REV2_PORT_BUFFER) -net [get_nets [$net getName]] \
    -location $location -buffer_name eco_port_buffer_$unbuffered -net_name eco_port_net_$unbuffered
  dict set revised_cells eco_port_buffer_$unbuffered 1
  incr unbuffered
}
puts "eco: $unbuffered moved ports buffered after the repairs"

# Place the new and resized cells
# Every unchanged cell is locked, so that only these move, and set back to
# placed after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
  if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes
set added 0
set resized 0
set moved 0
set removed 0
set changed_frozen {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  set resized_now [expr {$master ne [[$inst getMaster] getName]}]
  set moved_now [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
  incr resized $resized_now
  incr moved $moved_now
  if {($resized_now || $moved_now) && [dict exists $frozen_cells $name]} {
    lappend changed_frozen $name
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} {
    incr removed
    if {[dict exists $frozen_cells $name]} {
      lappend changed_frozen $name
    }
  }
}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_signature $net] ne [dict get $start_nets $name]} {
    lappend changed_frozen $name
  }
}
puts "eco: $added cells added, $resized resized, $moved moved and $removed removed"
set handle [open $report a]
puts $handle "cells_added $added"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "cells_removed $removed"
close $handle

# Stop on a frozen cell changed or the cell limit passed
if {[llength $changed_frozen]} {
  flow_fail "eco: [llength $changed_frozen] frozen cells or clock nets changed, first [lindex $changed_frozen 0]"
}
if {$added + $moved > $::env(TILE_REV2_CELL_LIMIT)} {
  flow_fail "eco: $added cells added and $moved moved, over the limit of $::env(TILE_REV2_CELL_LIMIT)"
}
puts "eco: check: frozen cells and clock nets unchanged, [expr {$added + $moved}] of $::env(TILE_REV2_CELL_LIMIT) cells added or moved"

# Find the nets that the ECO touched
# A net is touched when its pins changed or a cell on it was added, moved
# or resized. Pins moved with their nets.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $revised_ports] {
  dict set touched [[[$block findBTerm $name] getNet] getName] 1
}

# Take the wires and guides off the touched nets
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      $net clearGuides
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [destroy_wires [dict keys $touched]]
puts "eco: [dict size $touched] nets touched, wires taken off $destroyed"

# Hold the wires of the untouched nets
# In a session that reads a routed database, detailed_route routes every net
# again. Each untouched net is made special for the route, with a special
# copy of its wires that the router keeps clear of, and set back afterwards
# with its own wires as they were. Its guides go, since the router stops on
# the guides of a special net (DRT-0218). Its own wires are detached for the
# route, because the router deleted the wires of every special net when it
# wrote its result (77,614 nets without wires on the first full run).
proc hold_wires {nets} {
  global detached
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $path_iterator $wire
    while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[odb::dbShape_isVia $shape]} {
          lassign [odb::dbShape_getViaXY $shape] x y
          set via [odb::dbShape_getTechVia $shape]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $shape]
          }
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          odb::dbSBox_create $special_wire [odb::dbShape_getTechLayer $shape] \
            [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
            [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
      }
    }
    $net setSpecial
    $net clearGuides
    $wire detach
    dict set detached [$net getName] $wire
    lappend held $net
  }
  return $held
}

proc release_wires {nets} {
  global detached
  foreach net $nets {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [dict get $detached [$net getName]] attach $net
    dict unset detached [$net getName]
  }
}

set untouched [lmap net [$block getNets] {
  expr {[dict exists $touched [$net getName]] ? [continue] : $net}
}]
set detached [dict create]
set held [hold_wires $untouched]
puts "eco: holding the wires of [llength $held] untouched nets"

# Route the touched nets globally
# Special nets are left out, so the router takes only the touched nets, and
# the held wires count against its capacity. It builds its grid with the
# slice master typed CORE, as the global route stage does. An incremental
# route cannot serve here: its grid starts from the base's guides, and it
# stopped at GRT-0703 on the first net whose pin had moved.
proc route_globally {} {
  global out_dir
  set_slice_master_type CORE
  global_route -allow_congestion -congestion_report_file $out_dir/eco_congestion.rpt
  set_slice_master_type BLOCK
}
route_globally

# Route the touched nets
# detailed_route can stop at DRT-1231 on a pin of an untouched net that a
# new neighbour blocks. That net then loses its wires too, and both routes
# are run again.
proc route_touched {} {
  global block drc_report held touched out_dir
  file delete -force $drc_report
  set attempts 0
  while {[catch {detailed_route -output_drc $drc_report \
                   -droute_end_iter $::env(TILE_REV2_ROUTE_ITERATIONS) -verbose 1} message]} {
    incr attempts
    if {$attempts > 5 || ![regexp {No access point for (\S+)/(\S+) } $message -> inst_name pin_name]} {
      flow_fail "eco: detailed route stopped: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: no access point at $inst_name/$pin_name, routing [$net getName] again"
    release_wires [list $net]
    dict unset held [$net getName]
    destroy_wires [list [$net getName]]
    dict set touched [$net getName] 1
    route_globally
  }
  if {![file exists $drc_report]} {
    flow_fail "eco: the router wrote no report"
  }
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  return $text
}

# Route the touched nets once
# A new cell's pin can lie under a held wire, which the router cannot move,
# so a short with a held net may remain. Releasing such nets for a second
# route stopped at DRT-0218 on the new guides of a released net, so what
# remains is left to sign-off's DRC, as in the base's detailed route.
set held [dict create {*}[concat {*}[lmap net $held {list [$net getName] $net}]]]
set drc_report $out_dir/eco_route_drc.rpt
set text [route_touched]
set held_in_violations [dict create]
foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
  if {[dict exists $held $name]} {
    dict set held_in_violations $name 1
  }
}
puts "eco: [dict size $held_in_violations] held nets meet the router's violations: [dict keys $held_in_violations]"
release_wires [dict values $held]

# Check that every net with two pins or more has wires
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $unwired [$net getName]]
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

# Count the router's violations
# As in the base's detailed route, what is left goes to sign-off's DRC.
set violations [regexp -all -line {^violation type} $text]
puts "eco: $violations routing violations left"
set handle [open $report a]
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "route_violations $violations"
close $handle

# Release the rest of the tile
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# Extract the routed wires and report
# The extraction rules are sign-off's, but the via resistances are the
# kit's, so these figures come near sign-off's without equalling them.
set rc_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/eco_rev2.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/eco_rev2.spef
}
report_eco_step routed
report_checks -path_delay max -to [get_ports {lat_data[*] lat_valid act_ready}] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $out_dir/eco_routed_output_paths.rpt
report_checks -path_delay max -from [get_ports {act_data[*] act_scale[*] act_valid lat_ready}] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/eco_routed_input_paths.rpt
report_checks -path_delay min -from [get_ports {act_data[*] act_scale[*] act_valid lat_ready}] \
  -group_path_count 5 -digits 1 > $out_dir/eco_routed_hold_paths.rpt
report_checks -path_delay min -to [get_ports {lat_data[*] lat_valid act_ready}] \
  -group_path_count 5 -digits 1 >> $out_dir/eco_routed_hold_paths.rpt

# Save the routed revision
write_db $out_dir/5_route.odb
puts "eco: wrote $out_dir/5_route.odb"
