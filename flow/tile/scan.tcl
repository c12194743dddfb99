# MLA tile scan chains

# Clock port that reaches a flop's clock pin
# Walks back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops along a chain
# Rows of about 10 um are walked in turn, alternately west to east and back.
proc serpentine {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Keep each synchronizer's stages adjacent
# A first stage may feed only its second stage, so the second follows it in
# whichever chain the first falls, and no chain ends on a first stage.
proc join_synchronizer_stages {insts} {
  set block [ord::get_db_block]
  set ordered {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *.stage_second_reg $name]} continue
    lappend ordered $inst
    if {[string match *.stage_first_reg $name]} {
      set second [$block findInst [regsub {stage_first_reg$} $name stage_second_reg]]
      if {$second eq "NULL" || ![string match SDFH* [[$second getMaster] getName]]} {
        flow_fail "synchronizer stage $name has no scan second stage"
      }
      lappend ordered $second
    }
  }
  return $ordered
}

# Stitch one chain between its ports
proc stitch_chain {chain insts} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    foreach term [$old getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $old
  }
  puts "tile scan: chain $chain has [llength $insts] flops"
}

# Order one leg of a loop along x
# Columns of 10 um are walked in turn, each alternately up and down, east
# for the outward leg and west for the return.
proc leg_order {insts direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set up [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $up $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order a band of flops as a loop from the west edge and back
# The band is cut into two legs at its widest gap in y when that gap spans a
# row of slices, else at its middle. The leg nearer the scan ports in y comes
# back west, so that the chain ends beside its scan_out pin.
proc loop_order {insts port_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_y {}
  foreach inst $insts {
    lappend by_y [list [lindex [$inst getLocation] 1] $inst]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set cut [expr {[llength $by_y] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $by_y]} {incr i} {
    set gap [expr {[lindex $by_y $i 0] - [lindex $by_y [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at $i
    }
  }
  if {$widest > 50 * $dbu} {
    set cut $widest_at
  }
  set low [lmap entry [lrange $by_y 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $by_y $cut end] {lindex $entry 1}]
  set low_y [lindex $by_y [expr {$cut / 2}] 0]
  set high_y [lindex $by_y [expr {($cut + [llength $by_y]) / 2}] 0]
  if {abs($low_y - $port_y) < abs($high_y - $port_y)} {
    return [concat [leg_order $high east] [leg_order $low west]]
  }
  return [concat [leg_order $low east] [leg_order $high west]]
}

# Build the top's chains
# Chain 32 holds the mclk flops. The clk flops are cut by height into three
# bands of equal count for chains 33 to 35, each a loop that starts and ends
# on the west edge beside the scan pins. A chain cut by x would end up to
# 600 um from its scan_out pin.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set domains [dict create clk {} mclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "tile scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }
  stitch_chain 32 [join_synchronizer_stages [serpentine [dict get $domains mclk]]]

  set keyed {}
  foreach inst [dict get $domains clk] {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  foreach chain {33 34 35} part {0 1 2} {
    set first [expr {$part * $count / 3}]
    set last [expr {($part + 1) * $count / 3 - 1}]
    set insts [lmap entry [lrange $keyed $first $last] {lindex $entry 1}]
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    set port_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    stitch_chain $chain [join_synchronizer_stages [loop_order $insts $port_y]]
  }
}

# Rebuild the scan_en tree from the placed loads
# The tree built before placement groups loads by name, so once cells are
# placed some groups are spread over the tile. Its buffers and the ones
# repair added are removed below the port buffer, and the tree is built
# again from where the loads now are.
proc rebuild_scan_enable_tree {fanout} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffer "NULL"
  set others {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$port_buffer eq "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {$port_buffer eq "NULL"} {
    flow_fail "scan_en has no port buffer"
  }
  set root [[lindex [lsearch -all -inline -not [lmap iterm [$port_buffer getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0] getNet]

  # Move other loads behind the port buffer
  # Timing-driven placement can leave loads on the port's own net when it
  # takes its buffers back out.
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $root
  }
  if {[llength $others]} {
    puts "tile scan: moved [llength $others] scan_en loads behind the port buffer [$port_buffer getName]"
  }

  lassign [collapse_buffer_tree $root] buffers sinks
  puts "tile scan: scan_en tree of $buffers buffers removed, $sinks loads"
  build_fanout_tree [$root getName] $fanout BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
}
