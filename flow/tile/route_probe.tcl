# MLA tile global route probe

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read a placed or clock-tree database
# The probe judges a floorplan or placement by its congestion alone, so it
# reads no timing and repairs nothing.
set source $::env(TILE_PROBE_SOURCE)
read_db $out_dir/$source.odb

# Route globally as the flow does
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)
set_slice_master_type CORE
global_route -allow_congestion -congestion_iterations $::env(TILE_PROBE_ROUNDS) \
  -congestion_report_file $out_dir/probe_${source}_congestion.rpt -verbose
set_slice_master_type BLOCK

# Write an empty congestion report when nothing overflows
# The router writes the file only for congested gcells, and the map reads it.
set congestion_report $out_dir/probe_${source}_congestion.rpt
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}

# Write the guides for the congestion map
write_guides $out_dir/probe_${source}.guide
puts "tile route probe: wrote $out_dir/probe_${source}.guide"

# Write the regions for the map
# The first line gives the database units a micron, and each other line a
# name and its box in um: the die and each slice.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $out_dir/probe_${source}_regions.txt w]
puts $handle "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mla_slice"} continue
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $handle
