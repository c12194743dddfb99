# MLA tile floorplan

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] pins.tcl]

set build_dir $::env(TILE_BUILD)
set out_dir $::env(TILE_OUT)
set variant $::env(TILE_VARIANT)

# Read views and netlist
read_platform_lefs
read_lef $::env(TILE_SLICE_LEF)
read_verilog $build_dir/synth.v
link_design mla_tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices
# Slices 0 to 3 form the south row and 4 to 7 the north row, each from west
# to east, so that neighbours are the pairs of the sum-of-squares tree and
# the last add sits at the spine's centre.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mla_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 8} {
  flow_fail "found [llength $slices] mla_slice instances, expected 8"
}
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
puts "tile floorplan: 8 slices of $slice_width x $slice_height um"

# Size the regions in whole rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
proc rows_of {length} {
  global row_height
  return [expr {int(ceil($length / $row_height - 1e-6))}]
}
set channel $::env(TILE_CHANNEL_WIDTH)
set strip_rows [rows_of $::env(TILE_STRIP_HEIGHT)]
set slice_rows [rows_of $slice_height]
set margin [expr {4 * $row_height}]
# place_macro moves a slice east by up to one track, which the core allows for.
set snap_allowance 0.1
set core_width [expr {4 * $slice_width + 3 * $channel + $snap_allowance}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Give the spine the height that the aspect ratio leaves
set die_width [expr {$core_width + 2 * $margin}]
set core_rows [expr {int(round(($die_width / $::env(TILE_ASPECT_RATIO) - 2 * $margin) / $row_height))}]
set spine_rows [expr {$core_rows - 2 * $slice_rows - $strip_rows}]
if {$spine_rows < [rows_of $::env(TILE_SPINE_MIN_HEIGHT)]} {
  flow_fail "the spine gets $spine_rows rows at aspect $::env(TILE_ASPECT_RATIO), under $::env(TILE_SPINE_MIN_HEIGHT) um"
}
puts [format "tile floorplan: spine %.2f um, port strip %.2f um" \
  [expr {$spine_rows * $row_height}] [expr {$strip_rows * $row_height}]]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "tile floorplan: die %.2f x %.2f um, aspect %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}]]

# Make the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site_name
make_platform_tracks

# Place the slices
# The north row is mirrored about x, so that both rows put their port edge
# on the spine. place_macro moves each slice onto the pins' tracks.

# Lift the slices off the router's gcell rows
# A slice's pins lie along its port edge. Where the gcell that holds a
# pin's centre lies wholly inside the slice, the global router gives it no
# capacity, and the third pass left 255 such gcells overflowed. The slices
# and the spine move up by whole rows, taken from the strip, until each
# row's pins share a gcell with the space beyond the slice's edge.
set gcell $::env(TILE_GCELL_SIZE)
set pin_box [[$slice_master findMTerm clk] getBBox]
set pin_half [expr {([$pin_box yMax] - [$pin_box yMin]) / 2.0 / $dbu}]
set clearance 0.05
set lift -1
for {set rows 0} {$rows < 8} {incr rows} {
  set south_edge [expr {$margin + ($rows + $slice_rows) * $row_height}]
  set north_edge [expr {$margin + ($rows + $slice_rows + $spine_rows) * $row_height}]
  set south_offset [expr {fmod($south_edge, $gcell)}]
  set north_offset [expr {fmod($north_edge, $gcell)}]
  if {$south_offset > $pin_half + $clearance && $north_offset < $gcell - $pin_half - $clearance} {
    set lift $rows
    break
  }
}
if {$lift < 0} {
  flow_fail "no lift of 7 rows or fewer puts both slice rows' pins beside their edges' gcells"
}
if {$lift >= $strip_rows} {
  flow_fail "lifting the slices by $lift rows leaves no port strip"
}
puts [format "tile floorplan: slices lifted %d rows off the %.2f um gcell rows" $lift $gcell]

set south_y [expr {$margin + $lift * $row_height}]
set spine_bottom [expr {$south_y + $slice_rows * $row_height}]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set north_y $spine_top
set strip_bottom [expr {$north_y + $slice_rows * $row_height}]
set pitch [expr {$slice_width + $channel}]
foreach entry $slices {
  lassign $entry name inst
  set index [regsub {^u_slice_} $name {}]
  set column [expr {$index % 4}]
  set x [expr {$margin + $column * $pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tile floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

check_macro_placement
check_macro_pins_on_track

# Keep the channels free
# Each gap between neighbours gets a hard blockage, and its rows are cut by
# the tap halo below. Snapping may shift a slice by a track, so the widths
# are measured.
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 2] east [lrange $row 1 3] {
    set west_box [[$block findInst u_slice_$west] getBBox]
    set east_box [[$block findInst u_slice_$east] getBBox]
    set width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    if {$width > 12.0 || $width < 0} {
      flow_fail "channel between u_slice_$west and u_slice_$east is $width um"
    }
    odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    puts [format "tile floorplan: channel u_slice_%s to u_slice_%s, %.3f um" $west $east $width]
  }
}

# Insert taps and cut rows
# A halo of one channel width removes every row inside a channel.
set halo_x [expr {$channel + 0.1}]
set halo_y [expr {2 * $row_height}]
tapcell -distance $::env(TILE_TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins
place_tile_pins $variant $spine_bottom $spine_top $strip_bottom

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $out_dir/1_floorplan.odb
puts "tile floorplan: wrote $out_dir/1_floorplan.odb"
