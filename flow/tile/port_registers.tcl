# MLA tile port registers

# Top edge of the northern slices
proc slice_rows_top {} {
  set north_top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
    }
  }
  return $north_top
}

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
# port strip's rows. Columns stand TILE_PORT_BLOCK_PITCH register widths
# apart, and the gap leaves room to resize or buffer and to reach the
# registers' pins. They are fixed through global placement and legalized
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

  set north_top [slice_rows_top]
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
  set pitch [expr {$::env(TILE_PORT_BLOCK_PITCH) * $width}]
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

# Keep the spine's logic out of the port strip east of a line
# Without this, global placement pulled 1,689 output packer and 628 rotary
# cells into the strip toward the port register block, and their wires to
# the spine ran east to west over the north row, where M7 is the only free
# layer and runs north to south. The blockage is soft, so that repair and
# legalization may still put buffers there.
proc block_port_strip {from_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set north_top [slice_rows_top]
  set blockage [odb::dbBlockage_create $block [expr {round($from_um * $dbu)}] $north_top \
    [$core xMax] [$core yMax]]
  $blockage setSoft
  puts [format "tile place: port strip kept from global placement east of x = %.2f um" $from_um]
}

# Fix the north ports' buffers where buffer_ports put them
# Global placement would otherwise push them out of the blocked strip,
# away from their pins.
proc hold_north_port_buffers {} {
  set held {}
  foreach bus {weight activation latent} {
    foreach name [north_bus_pins $bus] {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
  }
  puts "tile place: [llength $held] north port buffers held in place"
  return $held
}

# Pull the port strip's own logic back into the strip
# The blockage also kept out the strip's handshake registers and the gates
# in front of the port registers, so that act_ready and lat_data crossed the
# north row twice (-292 and -294 ps at placement). The strip's registers go
# up at their x, and each gate whose loads all lie in the strip follows its
# first load, level by level until no gate moves.
proc pull_port_strip_logic {registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set north_top [slice_rows_top]
  set strip_middle [expr {($north_top + [$core yMax]) / 2}]

  set in_strip {}
  foreach inst $registers {
    dict set in_strip $inst 1
  }
  set moved_registers 0
  foreach inst [$block getInsts] {
    if {![string match u_port_strip.* [$inst getName]] || [dict exists $in_strip $inst]} { continue }
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    lassign [$inst getLocation] x y
    $inst setLocation $x $strip_middle
    dict set in_strip $inst 1
    lappend registers $inst
    incr moved_registers
  }

  set moved_gates 0
  set frontier $registers
  while {[llength $frontier]} {
    set next {}
    foreach load $frontier {
      foreach iterm [$load getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set driver "NULL"
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL" || [dict exists $in_strip $driver]} { continue }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [$driver getPlacementStatus] ne "PLACED"} { continue }
        set all_in_strip 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
          foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal] && ![dict exists $in_strip [$sink getInst]]} { set all_in_strip 0 }
          }
        }
        if {!$all_in_strip} { continue }
        lassign [$load getLocation] x y
        $driver setLocation $x $y
        dict set in_strip $driver 1
        lappend next $driver
        incr moved_gates
      }
    }
    set frontier $next
  }
  puts "tile place: $moved_registers port strip registers and $moved_gates gates pulled into the strip"
}

# Place one register beside its pin
# The register goes in the port strip's top row, centred under the pin, and
# is fixed through global placement like the block.
proc place_register_beside_pin {name pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no register $name"
  }
  set pin [[$block findBTerm $pin_name] getBBox]
  set top_row "NULL"
  foreach row [$block getRows] {
    if {$top_row eq "NULL" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
      set top_row $row
    }
  }
  if {[[$top_row getBBox] yMin] < [slice_rows_top]} {
    flow_fail "no rows in the port strip"
  }
  set site [[$top_row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {(([$pin xMin] + [$pin xMax]) / 2 - $width / 2) / $site * $site}]
  $inst setPlacementStatus PLACED
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x [[$top_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts [format "tile place: %s fixed beside %s at x = %.2f um" $name $pin_name [expr {$x / double($dbu)}]]
  return $inst
}
