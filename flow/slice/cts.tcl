# Slice clock tree and timing repair

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Read the stitched placement at the slow and fast corners
read_platform_liberty [list $slow_corner $fast_corner]
read_db $build_dir/3_3_scan.odb
read_sdc_strict $::env(SLICE_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the registers. They go back on an early branch of the register tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: took [llength $sram_clocks] SRAM clock pins off the tree"

# Build the tree
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets
puts "cts: tree built"

# Collect the branches of each SRAM's own clock tree by depth
# Only branches below the SRAM's own clock net are candidates, since a branch
# behind another clock gate would gate the SRAM's clock too.
proc tree_nets {root} {
  set nets [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    lassign [lrange $queue 0 1] net depth
    set queue [lrange $queue 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $nets $next]} {
        dict set nets $next [expr {$depth + 1}]
        lappend queue $next [expr {$depth + 1}]
      }
    }
  }
  return $nets
}
proc branch_nets {root} {
  set branches {}
  dict for {net depth} [tree_nets $root] {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} { continue }
    if {[string match clkbuf_sram* [$driver getName]]} { continue }
    set leaf 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[string match clkbuf* [[$iterm getInst] getName]]} { incr buffers } else { incr leaf }
    }
    if {$buffers > 0 && $leaf == 0} {
      set box [$driver getBBox]
      lappend branches [list $net $depth [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $branches
}

# Give each SRAM a pair of clock buffers
# The pin sits at the south end of the macro's pin edge, far from any branch.
# Hung straight on a branch, its wire was estimated at up to 110 ps with up
# to 255 ps of slew at both corners, which clocked the SRAM after its
# registers and drew delay chains onto every input. One buffer beside the
# pin keeps that wire off the pin, and one beside the branch's driver keeps
# its load off the registers' tree.
set clock_buffer_master [$db findMaster $clock_buffer]
set clock_buffer_offset [expr {4 * [$block getDefUnits]}]
proc make_clock_buffer {name x y input output} {
  global block clock_buffer_master
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}
set sram_entries {}
set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $clock_buffer_offset}]
  } else {
    set x [expr {[$box xMax] + $clock_buffer_offset}]
  }

  # List the nearest branch at each depth, deepest first
  set nearest {}
  foreach branch [branch_nets $root] {
    lassign $branch branch_net depth bx by
    set distance [expr {abs($bx - $x) + abs($by - $pin_y)}]
    if {![dict exists $nearest $depth] || $distance < [lindex [dict get $nearest $depth] 1]} {
      dict set nearest $depth [list [list $branch_net $bx $by] $distance]
    }
  }
  set candidates {}
  foreach depth [lsort -integer -decreasing [dict keys $nearest]] {
    lappend candidates [lindex [dict get $nearest $depth] 0]
  }
  if {[llength $candidates] == 0} {
    puts "cts: no branch below [$root getName], [$inst getName] stays on its root net"
    set candidates [list [list $root $x $pin_y]]
  }

  # Connect the pin buffer and the branch buffer
  set pin_net [odb::dbNet_create $block clknet_sram_$index]
  set wire_net [odb::dbNet_create $block clknet_sram_branch_$index]
  $pin_net setSigType CLOCK
  $wire_net setSigType CLOCK
  make_clock_buffer clkbuf_sram_$index $x $pin_y $wire_net $pin_net
  $pin connect $pin_net
  lassign [lindex $candidates 0] branch_net bx by
  set branch_buffer [make_clock_buffer clkbuf_sram_branch_$index $bx $by $branch_net $wire_net]
  lappend sram_entries [list $inst $branch_buffer $candidates]
  incr index
}

# Read the constraints again with the built tree
# Port budgets then count from the propagated arrival at the port registers.
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM on the deepest branch that gives its inputs hold margin
# Clocking the SRAM ahead of its registers meets the SRAM's 50 ps hold
# without delay cells. Each branch nearer the root costs its inputs setup,
# so the search stops at the first one that leaves the margin.
proc sram_input_slack {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "clk"} { continue }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} { set setup $slack }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
  }
  return [list $setup $hold]
}
set sram_margin $::env(SLICE_HOLD_SRAM_MARGIN_PS)
set level 0
while {[llength $sram_entries]} {
  set pending {}
  foreach entry $sram_entries {
    lassign $entry inst branch_buffer candidates
    set net [lindex $candidates $level 0]
    lassign [sram_input_slack $inst] setup slack
    puts [format "cts: %s on %s, inputs, setup %.1f ps, hold %.1f ps" [$inst getName] [$net getName] $setup $slack]
    if {$slack < $sram_margin && $level + 1 < [llength $candidates]} {
      lassign [lindex $candidates [expr {$level + 1}]] next bx by
      set input [$branch_buffer findITerm A]
      $input disconnect
      $input connect $next
      $branch_buffer setLocation $bx $by
      lappend pending $entry
    }
  }
  set sram_entries $pending
  incr level
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Repair setup in func
# Setup repair holds scan_en low, as sign-off's func mode does. Neither mode
# of sign-off times scan_en's own paths to the SE pins, which otherwise take
# the repair's effort. Hold repair runs with scan_en free, so that the shift
# hops behind clock gates are repaired too.
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -max_iterations $::env(SLICE_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]

# Repair hold in both modes
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/4_cts_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/4_cts_hold_paths_$corner.rpt
}
report_tns -digits 1
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps over both corners, scan_en free" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
report_tns -digits 1
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps over both corners in func" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/4_cts_setup_paths_func.rpt
unset_case_analysis [get_ports scan_en]
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt

# Report the slack at each SRAM's inputs after repair
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} { continue }
  lassign [sram_input_slack $inst] setup hold
  puts [format "cts: after repair, %s inputs, setup %.1f ps, hold %.1f ps" [$inst getName] $setup $hold]
}

# Report clock arrivals at the port registers and SRAMs
# Each pin gets a path report whose clock network delay scripts/clock_report.py reads.
proc clock_report_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk"} { continue }
    set side [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
      foreach load [[[$buffer findITerm $side] getNet] getITerms] {
        set inst [$load getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          dict set pins [$inst getName]/CLK 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      dict set pins [$inst getName]/clk 1
    }
  }
  return [dict keys $pins]
}
proc write_clock_arrivals {path corner pins} {
  close [open $path w]
  foreach pin $pins {
    report_checks -from [get_pins $pin] -path_delay max -scenes $corner \
      -unconstrained -digits 1 -format full >> $path
  }
}
set arrival_pins [clock_report_pins]
foreach corner [list $slow_corner $fast_corner] {
  write_clock_arrivals $report_dir/4_cts_clock_arrivals_$corner.rpt $corner $arrival_pins
}

# Save
write_verilog $build_dir/4_cts.v
write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
