# MLA tile clock tree

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the placement at the slow corner alone
# The tree builder picks its balancing inverter from every Liberty library
# loaded, and only the first corner's cells are linked to LEF masters. With
# the fast corner loaded it took CKINVDCx20_ASAP7_75t_SL from the FF library
# and stopped (CTS-0118), so the tree is built here and repaired in a
# session with both corners (cts_repair.tcl).
read_db $out_dir/2_place.odb
read_platform_liberty $slow_corner
read_liberty [lsearch -inline $::env(TILE_SLICE_LIBS) *_SS.lib]

# Read constraints with ideal clocks
read_tile_constraints $::env(TILE_SDC) $out_dir/cts_check_setup.rpt

# Take the slices' clock pins off the clock net
# On the macro tree the builder balanced each slice's insertion delay with
# chains of up to 1,800 delay buffers and put the top's registers 3.7 to
# 11.4 ns late. The slices are hung near the root once the register tree is built.
set block [ord::get_db_block]
set slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mla_slice"} {
    set pin [$inst findITerm clk]
    lappend slice_clocks $pin
    $pin disconnect
  }
}
puts "tile cts: took [llength $slice_clocks] slice clock pins off the tree"

# Build the trees of clk and mclk
# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(TILE_CTS_BUFFER) -buf_list $::env(TILE_CTS_BUFFER) \
  -sink_clustering_enable

# Take out the balancing delay buffers
# The builder puts the clock gates on a tree of their own and pads it and
# the register tree's root with delay buffers, which left gated flops 345 ps
# after their ungated neighbours, so scan hops between them missed hold by
# 290 ps. Without the padding the worst miss was 240 ps, between gates at
# different depths of their tree.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "tile cts: took out [llength $delay_buffers] delay buffers"
repair_clock_nets

# Hang each slice on a buffer of its own ahead of the root buffer
# A slice's registers run its view's insertion delay after its clock pin, so
# the pin takes the earliest point of the tree, the root buffer's input.
set root [[[$block findInst clkbuf_0_clk] findITerm A] getNet]
set buffer_master [[ord::get_db] findMaster $::env(TILE_CTS_BUFFER)]
foreach pin $slice_clocks {
  set inst [$pin getInst]
  set name "clkbuf_[$inst getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
global_connect
set_propagated_clock [all_clocks]

# Legalize the tree buffers
detailed_placement
write_db $out_dir/3_1_cts.odb

# Report the tree at the slow corner
estimate_parasitics -placement
report_clock_tree cts $out_dir/cts_clock.txt
report_slice_clock_pins cts $out_dir/cts_slice_clock.rpt
puts "tile cts: wrote $out_dir/3_1_cts.odb"
