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
  -repair_clock_nets
puts "cts: tree built"

# Hang each SRAM on the nearest branch one level above the leaves
# Clocking the SRAM a buffer stage ahead of its registers gives its inputs hold margin.
proc branch_nets {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { continue }
    set leaf 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A"} {
        if {[string match clkbuf* [[$iterm getInst] getName]]} { incr buffers } else { incr leaf }
      }
    }
    if {$buffers > 0 && $leaf == 0} {
      set box [$inst getBBox]
      lappend branches [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $branches
}
set branches [branch_nets]
if {[llength $branches] == 0} {
  flow_fail "cts: no branch net above the leaves"
}
foreach entry $sram_clocks {
  lassign $entry pin old_net
  set box [[$pin getInst] getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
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
  puts "cts: [[$pin getInst] getName] clock on [$best getName]"
}

# Read the constraints again with the built tree
# Port budgets then count from the propagated arrival at the port registers.
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair after the tree
# scan_en is free in the flow constraints, so shift paths get hold repair too.
repair_design
repair_timing -setup -max_iterations $::env(SLICE_REPAIR_ITERATIONS)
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
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps over both corners" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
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
