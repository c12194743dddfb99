# MLA tile scan chains

# Clock port that reaches a flop's clock pin
# Walks back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# Clock branch of a flop
# Walks up from its clock pin through buffers to the first clock gate or
# to one of the tree's tap nets.
proc clock_branch {iterm taps} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact $taps [$net getName]] >= 0} {
      return [$net getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flop whose SI a net reaches, through buffers
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Load that carries a chain's last flop to its scan_out port
# This is the input of the buffer that drives the port, or the port itself
# when a flop drives it directly.
proc chain_tail {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
      }
    }
  }
  return $port
}

# Take a buffer out once it drives nothing, and the ones above it
proc remove_idle_buffers {insts} {
  set removed 0
  while {[llength $insts]} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    if {[[ord::get_db_block] findInst [$inst getName]] eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        lappend insts $driver
      }
    }
  }
  return $removed
}

# Order flops branch by branch along a leg
# Within a branch the leaves are walked in turn along the leg, and each
# leaf's flops in columns, so that a hop changes leaf only between leaves.
proc branch_leg {flops direction} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set x_sum 0
    foreach inst $insts {
      incr x_sum [lindex [$inst getLocation] 0]
    }
    set x [expr {$x_sum / [llength $insts]}]
    lappend keyed [list [expr {$direction eq "west" ? -$x : $x}] $insts]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[leg_order [lindex $entry 1] $direction]
  }
  return $ordered
}

# Order one chain's branches as a loop from the west edge and back
# Branches at odd places west to east go out and the others come back, so
# that the chain ends in its westmost branch, beside its scan_out pin.
proc branch_loop {branches} {
  set keyed {}
  dict for {branch insts} $branches {
    set x_sum 0
    foreach inst $insts {
      incr x_sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list [expr {$x_sum / [llength $insts]}] $branch]
  }
  set outward {}
  set back {}
  set index 0
  foreach entry [lsort -integer -index 0 $keyed] {
    if {$index % 2 == 1} {
      lappend outward [lindex $entry 1]
    } else {
      set back [linsert $back 0 [lindex $entry 1]]
    }
    incr index
  }
  set ordered {}
  foreach branch $outward {
    lappend ordered {*}[branch_leg [dict get $branches $branch] east]
  }
  foreach branch $back {
    lappend ordered {*}[branch_leg [dict get $branches $branch] west]
  }
  return $ordered
}

# Order the top's chains by clock branch after the tree
# Chain 32 keeps the mclk flops and chains 33 to 35 the clk flops, with
# the same ports. After the three westmost branches, each clk branch goes
# whole to the chain that holds the fewest flops so far, largest first,
# and each chain walks its branches as a loop from its scan pins on the
# west edge and back. A hop then crosses
# branches only where a chain moves to its next branch, or where a
# synchronizer's second stage follows its first.
proc restitch_top_chains {taps} {
  set block [ord::get_db_block]

  # Find each chain's ends
  set heads {}
  set tails {}
  foreach chain {32 33 34 35} {
    set first [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {![llength $first]} {
      flow_fail "tile scan: scan_in\[$chain\] reaches no scan flop"
    }
    dict set heads $chain [lindex $first 1]
    dict set tails $chain [chain_tail $chain]
  }

  # Take every scan input off its net
  set domains [dict create clk {} mclk {}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      flow_fail "tile scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    if {$net eq "NULL"} continue
    if {[lsearch -exact [dict values $heads] $net] >= 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  set removed [remove_idle_buffers $buffers]
  puts "tile scan: scan inputs taken off their nets, $removed idle scan buffers removed"

  # Share the clk branches among chains 33 to 35
  set branches {}
  foreach inst [dict get $domains clk] {
    dict lappend branches [clock_branch [$inst findITerm CLK] $taps] $inst
  }
  set sized {}
  dict for {branch insts} $branches {
    lappend sized [list [llength $insts] $branch]
  }
  set chains [dict create 33 {} 34 {} 35 {}]
  set counts [dict create 33 0 34 0 35 0]

  # Give each chain one of the three westmost spine branches first
  # In func mode the last flop's path to its scan_out pin on the west edge
  # is timed against the output budget, so each chain ends in the west of
  # the spine, beside its pin. A chain that ended in the strip's west
  # section crossed the north slice row to its pin and missed by 185.9 ps.
  set north_row_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set north_row_bottom [expr {max($north_row_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set west {}
  dict for {branch insts} $branches {
    set x_sum 0
    set y_sum 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    if {$y_sum / [llength $insts] >= $north_row_bottom} continue
    lappend west [list [expr {$x_sum / [llength $insts]}] $branch]
  }
  set seeded {}
  foreach entry [lrange [lsort -integer -index 0 $west] 0 2] chain {33 34 35} {
    set branch [lindex $entry 1]
    dict set chains $chain $branch [dict get $branches $branch]
    dict incr counts $chain [llength [dict get $branches $branch]]
    lappend seeded $branch
  }
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    lassign $entry count branch
    if {[lsearch -exact $seeded $branch] >= 0} continue
    set chain [lindex [lsort -integer -stride 2 -index 1 $counts] 0]
    dict set chains $chain $branch [dict get $branches $branch]
    dict incr counts $chain $count
  }
  set orders [dict create 32 [branch_loop [dict create mclk [dict get $domains mclk]]]]
  foreach chain {33 34 35} {
    dict set orders $chain [branch_loop [dict get $chains $chain]]
  }

  # Stitch each chain from its head net to its tail
  foreach chain {32 33 34 35} {
    set insts [join_synchronizer_stages [dict get $orders $chain]]
    set net [dict get $heads $chain]
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    # Move the tail and drop the old chain end's buffers
    # Repair had buffered the old last flop's long net to the port, and
    # those buffers, left in place, cost a later chain end 186 ps.
    set tail [dict get $tails $chain]
    set old_drivers {}
    foreach iterm [[$tail getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend old_drivers [$iterm getInst]
      }
    }
    $tail disconnect
    $tail connect $net
    remove_idle_buffers $old_drivers
    puts "tile scan: chain $chain restitched with [llength $insts] flops"
  }
}

# Count the scan hops that cross clock branches
# Each chain is walked from its scan_in port to its scan_out port. A hop
# crosses branches where its two flops hang below different clock gates or
# tap nets, and leaves where their clock nets differ. With enforce set, the
# stage fails when a chain enters one branch twice, other than by a
# synchronizer's second stage, or a chain does not reach its port.
proc report_scan_branches {taps path enforce} {
  set block [ord::get_db_block]
  set handle [open $path w]
  puts $handle [format "%-6s %8s %9s %12s %12s %10s" chain flops branches "branch hops" "leaf hops" reentries]
  set failures {}
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
      expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]] {
    regexp {\[(\d+)\]} $bterm -> chain
    set net [[$block findBTerm $bterm] getNet]
    set previous {}
    set flops 0
    set branch_hops 0
    set leaf_hops 0
    set reentries 0
    set seen {}
    set steps 0
    while {1} {
      set next [next_scan_flop $net]
      if {![llength $next]} break
      set inst [lindex $next 0]
      set clock [$inst findITerm CLK]
      set branch [clock_branch $clock $taps]
      set leaf [[$clock getNet] getName]
      if {[llength $previous]} {
        lassign $previous last_branch last_leaf
        if {$branch ne $last_branch} {
          incr branch_hops
          if {[dict exists $seen $branch] && ![string match *.stage_second_reg [$inst getName]]
              && ![string match *.stage_second_reg $last_name]} {
            incr reentries
          }
        }
        if {$leaf ne $last_leaf} {
          incr leaf_hops
        }
      }
      dict set seen $branch 1
      set previous [list $branch $leaf]
      set last_name [$inst getName]
      incr flops
      set net [[$inst findITerm QN] getNet]
      if {[incr steps] > 100000} break
    }
    if {!$flops} continue
    set reached 0
    set out [$block findBTerm "scan_out\[$chain\]"]
    set nets [list $net]
    while {[llength $nets] && !$reached} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getBTerms] {
        if {$term eq $out} { set reached 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    puts $handle [format "%-6s %8d %9d %12d %12d %10d%s" $chain $flops [dict size $seen] \
      $branch_hops $leaf_hops $reentries [expr {$reached ? "" : "  does not reach its scan_out"}]]
    puts "tile scan: chain $chain, $flops flops on [dict size $seen] branches, $branch_hops hops across branches, $leaf_hops across leaves, $reentries reentries"
    if {$reentries || !$reached} {
      lappend failures $chain
    }
  }
  close $handle
  if {$enforce && [llength $failures]} {
    flow_fail "tile scan: chains $failures reenter a clock branch or miss their scan_out port, see $path"
  }
}
