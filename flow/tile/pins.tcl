# MLA tile pins

# North buses in the router's order
# Each bus keeps bit 0 westmost with its handshake pins after the last bit.
proc north_bus_pins {bus} {
  set names {}
  switch $bus {
    weight {
      for {set bit 0} {$bit < 256} {incr bit} { lappend names "wgt_data\[$bit\]" }
      for {set bit 0} {$bit < 8} {incr bit} { lappend names "wgt_scale\[$bit\]" }
      lappend names wgt_valid wgt_ready
    }
    activation {
      for {set bit 0} {$bit < 64} {incr bit} { lappend names "act_data\[$bit\]" }
      for {set bit 0} {$bit < 8} {incr bit} { lappend names "act_scale\[$bit\]" }
      lappend names act_valid act_ready
    }
    latent {
      for {set bit 0} {$bit < 256} {incr bit} { lappend names "lat_data\[$bit\]" }
      lappend names lat_valid lat_ready
    }
  }
  return $names
}

# Chains of the slices in the east half
# Slices 2, 3, 6 and 7 take their scan ports on the east edge. From the
# west edge their scan_in wires crossed up to 800 um and missed setup by
# 169 ps at placement.
proc east_chain {chain} {
  return [expr {$chain < 32 && ($chain / 4) % 4 >= 2}]
}

# West pins from north to south
proc west_pins {} {
  set names {mclk mrst_n reg_req reg_we}
  for {set bit 0} {$bit < 12} {incr bit} { lappend names "reg_addr\[$bit\]" }
  for {set bit 0} {$bit < 32} {incr bit} { lappend names "reg_wdata\[$bit\]" }
  lappend names reg_ack
  for {set bit 0} {$bit < 32} {incr bit} { lappend names "reg_rdata\[$bit\]" }
  lappend names scan_en test_mode
  for {set chain 0} {$chain < 36} {incr chain} {
    if {![east_chain $chain]} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  return $names
}

# East pins from north to south
proc east_pins {} {
  set names {}
  for {set chain 0} {$chain < 32} {incr chain} {
    if {[east_chain $chain]} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  return $names
}

# Spread pins evenly over a span, on the layer's tracks
proc spread_pins {names layer from to fixed edge} {
  set tracks [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge in {west east}} {
    set tracks [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY]
  }
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  if {$count > 1 && abs($step) < 2 * $pitch} {
    flow_fail "$count pins need [expr {2 * $pitch * $count}] um on $layer, have [expr {abs($to - $from)}]"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      flow_fail "no port $name"
    }
    if {$edge in {west east}} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] \
        -pin_size {0.192 0.024} -force_to_die_boundary -placed_status
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] \
        -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
    }
    incr index
  }
}

# Lay out the north buses
# Each bus spans its pin count at TILE_NORTH_PIN_PITCH. The activation and
# latent buses lie side by side in one span, which the base fills with
# activation then latent and the revision with latent then activation, so
# the port register block at its centre reaches both orders. The span is
# set so that the revision's latent bus is centred on the edge, and the
# weight bus is centred on the west third. Returns bus, west end and east
# end in um, west to east.
proc north_bus_spans {variant} {
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set pitch $::env(TILE_NORTH_PIN_PITCH)
  foreach bus {weight activation latent} {
    set length($bus) [expr {[llength [north_bus_pins $bus]] * $pitch}]
  }
  set shared [expr {$length(activation) + $length(latent)}]
  set shared_west [expr {$die_width / 2.0 - $length(latent) / 2.0}]
  set weight_west [expr {$die_width / 6.0 - $length(weight) / 2.0}]
  if {$weight_west < 2.0 || $weight_west + $length(weight) > $shared_west} {
    flow_fail "the weight bus does not fit west of the shared span at $pitch um"
  }
  switch $variant {
    base { set order {activation latent} }
    rev2 { set order {latent activation} }
    default { flow_fail "unknown variant $variant" }
  }
  set spans [list [list weight $weight_west [expr {$weight_west + $length(weight)}]]]
  set west $shared_west
  foreach bus $order {
    lappend spans [list $bus $west [expr {$west + $length($bus)}]]
    set west [expr {$west + $length($bus)}]
  }
  return $spans
}

# Centre of the activation and latent span, where their port registers go
proc port_block_centre {} {
  lassign [lindex [north_bus_spans base] 1] bus west
  lassign [lindex [north_bus_spans base] 2] bus other east
  return [expr {($west + $east) / 2.0}]
}

# Place the north buses
proc place_north_pins {variant} {
  set block [ord::get_db_block]
  set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set pitch $::env(TILE_NORTH_PIN_PITCH)
  foreach span [north_bus_spans $variant] {
    lassign $span bus west east
    set names [north_bus_pins $bus]
    set from [expr {$west + $pitch / 2.0}]
    set to [expr {$east - $pitch / 2.0}]
    spread_pins $names M5 $from $to [expr {$die_height - 0.096}] north
    puts [format "tile pins: %s bus, %d pins from %.1f to %.1f um" $bus [llength $names] $from $to]
  }
}

# Place every tile pin
# The west pins face the spine, where the register bridge and the reset
# synchronizers sit, and clk enters mid south up the centre channel. rst_n
# enters at the west end of the port strip instead, because it gates the
# three handshake outputs on the north edge within one period, pin to pin.
proc place_tile_pins {variant spine_bottom spine_top strip_bottom} {
  set block [ord::get_db_block]
  place_north_pins $variant

  set names [west_pins]
  spread_pins $names M4 [expr {$spine_top - 1.0}] [expr {$spine_bottom + 1.0}] 0.096 west
  puts [format "tile pins: %d west pins from %.1f to %.1f um" [llength $names] $spine_top $spine_bottom]

  set names [east_pins]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  spread_pins $names M4 [expr {$spine_top - 1.0}] [expr {$spine_bottom + 1.0}] [expr {$die_width - 0.096}] east
  puts [format "tile pins: %d east pins from %.1f to %.1f um" [llength $names] $spine_top $spine_bottom]

  set strip_middle [expr {([[$block getCoreArea] yMax] / double([$block getDbUnitsPerMicron]) + $strip_bottom) / 2.0}]
  spread_pins {rst_n} M4 $strip_middle $strip_middle 0.096 west
  puts [format "tile pins: rst_n at %.3f um on the west edge" $strip_middle]

  set middle [expr {[[$block getDieArea] xMax] / 2.0 / [$block getDbUnitsPerMicron]}]
  spread_pins {clk} M5 $middle $middle 0.096 south
  puts [format "tile pins: clk at %.3f um on the south edge" $middle]

  set unplaced 0
  foreach term [$block getBTerms] {
    set pins [$term getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      puts "tile pins: [$term getName] is not placed"
      incr unplaced
    }
  }
  if {$unplaced} {
    flow_fail "$unplaced ports without a place"
  }
}
