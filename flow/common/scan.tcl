# Scan flop insertion

# Swap every DFFHQNx* for its SDFHx* twin of the same drive and Vt
# SE goes to the scan enable net. SI takes the flop's own QN until the chains are
# stitched after global placement: that loads each QN as a chain hop will, and
# needs no tie net across the block.
proc insert_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_bterm [$block findBTerm $scan_enable_port]
  if {$enable_bterm eq "NULL"} {
    error "scan: no port $scan_enable_port"
  }
  set enable_net [$enable_bterm getNet]

  # Collect flops first, since the swap edits the instance list
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
  }

  set swapped 0
  foreach entry $flops {
    lassign $entry inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
      error "scan: no master $scan_master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    set qn_net [dict get $nets QN]
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block ${name}_scan_qn]
      [$scan_inst findITerm QN] connect $qn_net
    }
    [$scan_inst findITerm SI] connect $qn_net
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}

# Tie every clock gate's SE to the scan enable net
proc connect_clock_gate_enables {scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set se [$inst findITerm SE]
    set old_net [$se getNet]
    if {$old_net eq $enable_net} {
      continue
    }
    if {$old_net ne "NULL"} {
      $se disconnect
      remove_dangling_tie $old_net
    }
    $se connect $enable_net
    incr moved
  }
  puts "scan: $gates clock gates, $moved moved onto $scan_enable_port"
  return $gates
}

# Remove a tie cell whose net no longer has a load
proc remove_dangling_tie {net} {
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne ""} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Walk the buffer tree below a net
# Returns the buffers reached from the root through buffers and the input
# pins that they and the root drive. Buffers whose names match one of keep
# count as loads.
proc buffer_tree {root {keep {}}} {
  set sinks {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst $keep]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Take out the buffer tree below a net
# Its buffers are removed and their loads move onto the root. Returns the
# counts of buffers removed and of loads.
proc collapse_buffer_tree {root {keep {}}} {
  lassign [buffer_tree $root $keep] buffers sinks
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $sinks {
    $iterm connect $root
  }
  return [list [llength $buffers] [llength $sinks]]
}

proc is_tree_buffer {inst keep} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $keep {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# Drive a high-fanout net through a tree of buffers
# Loads are cut into groups of at most max_fanout, each group gets a buffer, and
# the buffers' inputs are grouped the same way until the driver has max_fanout
# loads or fewer. Placed loads are grouped in serpentine strips and each buffer
# goes to its group's centre. Before placement, loads are grouped in name order,
# which keeps the bits of a register together, and the placer moves each buffer to
# its group. Repair resizes the buffers later.
proc build_fanout_tree {net_name max_fanout leaf_master upper_master {prefix ""}} {
  if {$prefix eq ""} {
    set prefix $net_name
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: no net $net_name"
  }
  set loads {}
  set placed 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} {
        set placed 0
      }
      set box [$inst getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {!$placed} {
    set loads [lsort -dictionary -command {apply {{a b} {
      string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]}}} $loads]
  }
  set level 0
  set inserted 0
  while {[llength $loads] > $max_fanout} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $leaf_master : $upper_master}]]

    # Order placed loads in serpentine strips
    set count [llength $loads]
    set groups [expr {int(ceil(double($count) / $max_fanout))}]
    set keyed {}
    if {$placed} {
      set strips [expr {max(1, int(round(sqrt($groups))))}]
      set y_values [lmap load $loads {lindex $load 2}]
      set y_low [tcl::mathfunc::min {*}$y_values]
      set strip_height [expr {max(1, ([tcl::mathfunc::max {*}$y_values] - $y_low + 1) / double($strips))}]
      foreach load $loads {
        lassign $load iterm x y
        set strip [expr {int(($y - $y_low) / $strip_height)}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $load]
      }
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    } else {
      foreach load $loads {
        lappend keyed [list 0 0 $load]
      }
      set ordered $keyed
    }

    # Buffer each group at its centre
    set group_size [expr {int(ceil(double($count) / $groups))}]
    set next_loads {}
    for {set start 0} {$start < $count} {incr start $group_size} {
      set group [lrange $ordered $start [expr {$start + $group_size - 1}]]
      set name ${prefix}_tree_${level}_[expr {$start / $group_size}]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x_sum 0
      set y_sum 0
      foreach entry $group {
        lassign [lindex $entry 2] iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr x_sum $x
        incr y_sum $y
      }
      set input [lindex [lsearch -all -inline -not [lmap iterm [$buffer getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0]
      set output [lindex [lsearch -all -inline -not [lmap iterm [$buffer getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0]
      $output connect $branch
      $input connect $net
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      if {$placed} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      lappend next_loads [list $input $x $y]
      incr inserted
    }
    puts "fanout tree: $net_name level $level, $count loads in [llength $next_loads] groups"
    set loads $next_loads
  }
  return $inserted
}

# Buffer each scan output at its pin
# Stitching ties a scan_out port to the last flop of its chain, which then
# drives the pin with no port buffer.
proc buffer_scan_outputs {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [string match BUF* [[$driver getMaster] getName]]} continue

    # Move the chain onto a net of its own
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]buffer
    set buffer [odb::dbInst_create $block $master $name]
    set chain_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net

    # Put the buffer at the pin
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "scan: buffered $added scan outputs at their pins"
  return $added
}

# Rebuild the scan_en tree from the placed loads
# The tree built before placement groups loads by name, so once cells are
# placed some groups are spread over the block. Its buffers and the ones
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
    puts "scan: moved [llength $others] scan_en loads behind the port buffer [$port_buffer getName]"
  }

  lassign [collapse_buffer_tree $root] buffers sinks
  puts "scan: scan_en tree of $buffers buffers removed, $sinks loads"
  build_fanout_tree [$root getName] $fanout BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
}

# Stitch scan flops into chains by location
# Flops are ordered in serpentine rows and cut into chains of equal length.
# SI of each flop takes the QN of the one before, so each hop inverts. The chain
# input comes from the buffered scan_in[i] pin, and scan_out[i]'s buffer takes
# the last QN in place of its tie. Flops named in avoid_last (a dict) are moved
# off a chain's end. Returns {index length first last} for each chain.
proc stitch_scan_chains {in_port out_port count {avoid_last {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [$box yMin] [$box xMin]]
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  # Order in serpentine rows
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 1] [lindex $flop 0]
  }
  set ordered {}
  set forward 1
  foreach y [lsort -integer [dict keys $rows]] {
    set row [dict get $rows $y]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }

  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set end [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $ordered $start $end]

    # Move an avoided flop off the end
    set last [expr {[llength $chain] - 1}]
    for {set step 1} {[dict exists $avoid_last [[lindex $chain $last] getName]] && $step < $last} {incr step} {
      set swap [expr {$last - $step}]
      if {![dict exists $avoid_last [[lindex $chain $swap] getName]]} {
        set held [lindex $chain $last]
        lset chain $last [lindex $chain $swap]
        lset chain $swap $held
      }
    }

    # Find the scan input net behind its pin buffer
    set in_bterm [$block findBTerm "${in_port}\[$index\]"]
    if {$in_bterm eq "NULL"} {
      error "scan: no port ${in_port}\[$index\]"
    }
    set in_net [$in_bterm getNet]
    set pin_buffer NULL
    foreach iterm [$in_net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set pin_buffer [$iterm getInst]
      }
    }

    # Buffer an unread scan input at its pin
    # The RTL leaves scan_in unread, so buffer_ports passed it by.
    if {$pin_buffer eq "NULL"} {
      set name ${in_port}_${index}_buffer
      set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      foreach iterm [$in_net getITerms] {
        $iterm disconnect
        $iterm connect $branch
      }
      [$pin_buffer findITerm A] connect $in_net
      [$pin_buffer findITerm Y] connect $branch
      set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$pin_buffer getMaster] getWidth])}]
      set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$pin_buffer getMaster] getHeight])}]
      $pin_buffer setLocation $x $y
      $pin_buffer setPlacementStatus PLACED
      puts "scan: buffered ${in_port}\[$index\] at its pin"
    }
    set in_net [[$pin_buffer findITerm Y] getNet]

    # Chain the flops
    set previous $in_net
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Drive the scan output from the last flop
    set out_bterm [$block findBTerm "${out_port}\[$index\]"]
    if {$out_bterm eq "NULL"} {
      error "scan: no port ${out_port}\[$index\]"
    }
    set out_net [$out_bterm getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old_net [$input getNet]
      $input disconnect
      remove_dangling_tie $old_net
      $input connect $previous
    } else {
      error "scan: ${out_port}\[$index\] has no pin buffer"
    }
    set first_name [[lindex $chain 0] getName]
    set last_name [[lindex $chain end] getName]
    puts "scan: chain $index, [llength $chain] flops, $first_name to $last_name"
    lappend result [list $index [llength $chain] $first_name $last_name]
  }
  return $result
}
