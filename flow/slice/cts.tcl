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

# Hang each SRAM on the nearest branch of its own clock's tree
# Clocking the SRAM a buffer stage ahead of its registers gives its inputs
# hold margin. Only branches below the SRAM's own clock net are candidates,
# since a branch behind another clock gate would gate the SRAM's clock too.
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}
proc branch_nets {root} {
  set branches {}
  foreach net [tree_nets $root] {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} { continue }
    set leaf 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[string match clkbuf* [[$iterm getInst] getName]]} { incr buffers } else { incr leaf }
    }
    if {$buffers > 0 && $leaf == 0} {
      set box [$driver getBBox]
      lappend branches [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $branches
}
foreach entry $sram_clocks {
  lassign $entry pin old_net
  set branches [branch_nets $old_net]
  set best $old_net
  if {[llength $branches] == 0} {
    puts "cts: no branch below [$old_net getName], [[$pin getInst] getName] stays on its root net"
  }
  set box [[$pin getInst] getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_distance 1e30
  foreach branch $branches {
    lassign $branch net bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "cts: [[$pin getInst] getName] clock from [$old_net getName] on [$best getName]"
}

# Read the constraints again with the built tree
# Port budgets then count from the propagated arrival at the port registers.
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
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
