# MLA tile port registers

# Registers behind an input port or ahead of an output port
proc port_register_cells {port registers} {
  set port [get_ports $port]
  if {[get_property $port direction] eq "input"} {
    set cells [sta::get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [sta::get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend found [sta::sta_to_db_inst $cell]
    }
  }
  return $found
}

# Place the registers of some ports in a fixed block
# Registers go in the ports' order, column by column from the west, in the
# port strip's rows. A gap of one register between columns leaves room to
# resize or buffer. They are fixed through global placement and legalized
# with the rest.
proc place_port_registers {ports centre_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set ordered {}
  foreach port $ports {
    foreach inst [port_register_cells $port $registers] {
      if {![dict exists $ordered $inst]} {
        dict set ordered $inst $port
      }
    }
  }
  set insts [dict keys $ordered]
  if {![llength $insts]} {
    flow_fail "no port registers found behind [lindex $ports 0] and the rest"
  }

  set north_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
    }
  }
  set strip_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $north_top} {
      lappend strip_rows [list [$box yMin] $row]
    }
  }
  set strip_rows [lsort -integer -index 0 $strip_rows]
  set row_count [llength $strip_rows]
  if {!$row_count} {
    flow_fail "no rows in the port strip"
  }

  set width 0
  foreach inst $insts {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  set site [[[lindex $strip_rows 0 1] getSite] getWidth]
  set pitch [expr {2 * $width}]
  set columns [expr {([llength $insts] + $row_count - 1) / $row_count}]
  set block_width [expr {$columns * $pitch}]
  set centre [expr {round($centre_um * $dbu)}]
  set west [expr {($centre - $block_width / 2) / $site * $site}]

  set index 0
  foreach inst $insts {
    lassign [lindex $strip_rows [expr {$index % $row_count}]] y row
    set x [expr {$west + ($index / $row_count) * $pitch}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "tile place: %d port registers fixed in %d columns from x = %.2f to %.2f um" \
    [llength $insts] $columns [expr {$west / double($dbu)}] \
    [expr {($west + $block_width) / double($dbu)}]]

  # Keep room for the revision's buffers
  # One block of the registers' width on each side is kept from global
  # placement by a soft blockage, which taps and legalization may still use.
  # The port revision removes these blockages and fills them.
  set strip_bottom [lindex $strip_rows 0 0]
  set strip_top [[[lindex $strip_rows end 1] getBBox] yMax]
  foreach {from to} [list [expr {$west - $block_width}] $west \
                          [expr {$west + $block_width}] [expr {$west + 2 * $block_width}]] {
    set blockage [odb::dbBlockage_create $block $from $strip_bottom $to $strip_top]
    $blockage setSoft
    puts [format "tile place: room for port revision buffers from x = %.2f to %.2f um" \
      [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
  }
  return $insts
}
