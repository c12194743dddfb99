# MLA tile base placement with the revised pins

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] timing.tcl]

set build_dir $::env(TILE_BUILD)
set out_dir $build_dir/rev2
set_thread_count $::env(TILE_THREADS)

# Read the placed base and the slow corner
read_db $build_dir/base/2_place.odb
read_platform_liberty $slow_corner
read_liberty [lsearch -inline $::env(TILE_SLICE_LIBS) *_SS.lib]

# Move the north pins to the revised order
# Every cell, port register included, stays where the base placed it.
place_north_pins rev2

# Read the revised budgets
read_tile_constraints {constraints/tile_rev2.sdc constraints/tile.sdc} $out_dir/check_setup.rpt

# Report timing as placed
estimate_parasitics -placement
report_tile_timing "rev2 on base placement" $out_dir/base_placement.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/base_placement_worst_paths.rpt
report_func_timing "rev2 on base placement" $out_dir/base_placement_func
file delete $out_dir/base_placement_port_paths.rpt
foreach {name direction ports} [port_groups] {
  report_checks -$direction [get_ports $ports] -path_delay max -fields {slew cap fanout} \
    -digits 1 >> $out_dir/base_placement_port_paths.rpt
}

# Open the room kept for the revision
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Move the port buffers to the new pins
# Each north pin's buffer goes to the strip's top row right below its pin,
# as the revision may move it.
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
set top_row [lindex [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row}]] 0 1]
set moved {}
foreach bus {weight activation latent} {
  foreach name [north_bus_pins $bus] {
    set term [$block findBTerm $name]
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    foreach iterm [[$term getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$top_row getBBox] yMin]
      $inst setOrient [$top_row getOrient]
      dict set moved $inst 1
    }
  }
}
puts "tile rev2 on base placement: [dict size $moved] port buffers moved to their pins"

# Buffer as the revision may
# The moved pins leave long wires between the fixed port registers and
# their buffers. repair_design buffers them and resizes their drivers.
# Setup repair is not run here: repair_timing takes on every failing
# endpoint of the tile, whose internal misses are the base's, and the
# single-endpoint repair (rsz::repair_setup_pin) crashed in its rebuffering
# on this database.
estimate_parasitics -placement
repair_design

# Legalize the new, resized and moved cells
set locked {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $moved $inst]} continue
  if {[dict get $masters $inst] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr resized
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "tile rev2 on base placement: $added cells added, $resized resized and [dict size $moved] moved"

# Report timing after the repair
estimate_parasitics -placement
report_tile_timing "rev2 on base placement after repair" $out_dir/base_placement_repaired.txt
set handle [open $out_dir/base_placement_repaired.txt a]
puts $handle "cells_added $added"
puts $handle "cells_resized $resized"
puts $handle "cells_moved [dict size $moved]"
close $handle
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/base_placement_repaired_worst_paths.rpt
report_func_timing "rev2 on base placement after repair" $out_dir/base_placement_repaired_func
write_db $out_dir/base_placement_repaired.odb

# Mark the study complete
set handle [open $out_dir/base_placement.rpt w]
puts $handle "rev2 pins and budgets on the base placement: see base_placement.txt and base_placement_repaired.txt"
close $handle
