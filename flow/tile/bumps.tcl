# MLA tile bump feed points

source [file join [file dirname [info script]] .. common platform.tcl]

# Read the floorplan, whose grid holds the M9 straps
read_db $::env(TILE_OUT)/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(TILE_BUMP_PITCH)

# Place one bump array a rail on its M9 straps
# The M9 straps run north to south. Every second strap of a rail takes a
# column of bumps, one a pitch along it, and the ground array is offset by
# half a pitch both ways, so the rails alternate as on an array of half the pitch.
set lines {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set straps [lsort -integer -index 0 [lsort -unique $straps]]
  set points {}
  set index 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {($index + int($shift * 2)) % 2} { incr index; continue }
    incr index
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    for {set y [expr {$y0 / double($dbu) + $pitch * (0.5 + $shift) / 2.0}]} \
        {$y < $y1 / double($dbu)} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts "tile bumps: $net has [llength $points] feed points on [llength $straps] straps"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

# Write the sign-off fragment
set handle [open $::env(TILE_OUT)/bumps.toml w]
puts $handle [join $lines "\n"]
close $handle
