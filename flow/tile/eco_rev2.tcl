# MLA tile port revision ECO

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set report $out_dir/eco_rev2.rpt
set_thread_count $::env(TILE_THREADS)
file delete -force $report

# Check the inputs
set base_db $::env(TILE_REV2_BASE)/6_final.odb
set parasitics_dir $::env(TILE_REV2_PARASITICS)
set corners [list $slow_corner $fast_corner]
check_eco_inputs $base_db $parasitics_dir $corners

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

# Take the guides off
# With the base's guides the resizer's first move stopped at GRT-0703.
# Without them it estimates changed nets by placement, and the global
# route after the repairs routes only the nets without wires, which are
# then the touched ones.
puts "eco: took off [clear_guides] guides"

# Read sign-off's parasitics
# The placement estimate is set first, so that nets which the ECO makes or
# changes get an estimate. Every other net keeps sign-off's figures.
set_platform_rc
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Read the revision's func constraints
# The SDC measures the mean clock arrival as it is read, so it comes after
# the parasitics. It holds the test ports at 0 itself.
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
# Pins over the slew limit are counted apart on the revised ports' paths.
set revised_cells [dict create]
set revised_ports [dict create]
proc report_eco_step {step} {
  global out_dir report revised_cells revised_ports
  report_eco_ports $step [port_groups] [dict merge $revised_cells $revised_ports] $report \
    $out_dir/eco_slew_$step.rpt
}
report_eco_corners before $corners {} $out_dir/eco_electrical_before.rpt
report_eco_step base

# Note the layout and the pin places
record_layout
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
  if {![dict exists $eco_cells [$inst getName]]} {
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
  if {![dict exists $eco_cells [$inst getName]]} {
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
legalize_changed_cells

# Connect the new cells to the supplies
global_connect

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
  if {![dict exists $eco_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $eco_cells $name] master location
  set resized_now [expr {$master ne [[$inst getMaster] getName]}]
  set moved_now [expr {$location ne [$inst getLocation]}]
  incr resized $resized_now
  incr moved $moved_now
  if {($resized_now || $moved_now) && [dict exists $frozen_cells $name]} {
    lappend changed_frozen $name
  }
}
foreach name [dict keys $eco_cells] {
  if {![dict exists $present $name]} {
    incr removed
    if {[dict exists $frozen_cells $name]} {
      lappend changed_frozen $name
    }
  }
}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_signature $net] ne [dict get $eco_signatures $name]} {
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

# Recheck both corners after the last buffers and legalization
report_eco_corners repaired $corners {} $out_dir/eco_electrical_repaired.rpt
report_eco_step legalized

# Take the wires off the touched nets
# A moved pin's net is touched even where its pins did not change.
lassign [touched_nets] changed_cells touched
foreach name [dict keys $revised_ports] {
  lappend touched [[[$block findBTerm $name] getNet] getName]
}
set touched [lsort -unique $touched]
set destroyed [destroy_wires $touched]
puts "eco: $changed_cells cells new, moved or resized, [llength $touched] nets touched, wires taken off $destroyed"
set handle [open $report a]
puts $handle "nets_touched [llength $touched]"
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

# Route the touched nets globally
# The router builds its grid with the slice master typed CORE, as the
# global route stage does, so that M7 over the slices stays free.
set_slice_master_type CORE
global_route -allow_congestion -congestion_report_file $out_dir/eco_rev2_congestion.rpt
set_slice_master_type BLOCK

# Write the lists that the route stage reads
# The changed cells and moved ports mark the slew report after the route.
write_unwired_nets $out_dir/eco_rev2_unwired.txt
foreach {path names} [list $out_dir/eco_rev2_touched.txt $touched \
    $out_dir/eco_rev2_changed.txt [dict keys [dict merge $revised_cells $revised_ports]]] {
  set handle [open $path w]
  puts $handle [join $names "\n"]
  close $handle
}

# Save
write_db $out_dir/eco_rev2_repaired.odb
puts "eco: wrote $out_dir/eco_rev2_repaired.odb"
