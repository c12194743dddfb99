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

# Give the port strip's registers a clock net of their own
# The builder hung the strip's registers on leaves of the spine's tree,
# whose nets crossed the north slice row unbuffered, so the strip ran up to
# 160 ps after the mean at SS. A buffer at the centre of the strip's
# registers roots a tree of its own, which the balancing below treats as a
# group, so that only one light net crosses the slices.
if {$::env(TILE_STRIP_CLOCK)} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set strip_bottom [slice_rows_top]
  set strip_pins {}
  set x_sum 0
  set y_sum 0
  foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![[$inst getMaster] isSequential]
        || [string match ICG* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    if {$y < $strip_bottom} { continue }
    lappend strip_pins $iterm
    incr x_sum $x
    incr y_sum $y
  }
  if {![llength $strip_pins]} {
    flow_fail "tile cts: no register of clk lies in the port strip"
  }
  set strip_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TILE_CTS_BUFFER)] clkbuf_strip]
  set strip_net [odb::dbNet_create $block clk_strip]
  $strip_net setSigType CLOCK
  [$strip_buffer findITerm A] connect [$block findNet clk]
  [$strip_buffer findITerm Y] connect $strip_net
  foreach iterm $strip_pins {
    $iterm disconnect
    $iterm connect $strip_net
  }
  set count [llength $strip_pins]
  $strip_buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $strip_buffer setPlacementStatus PLACED
  puts "tile cts: $count strip registers on clk_strip"
}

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

# Balance the gated branches by measurement
# The builder hangs the clock gates on a tree of their own, whose branches
# ended 60 to 370 ps after the register tree, and its delay buffers did
# not close the gap. Each gate's registers, the ungated registers and each
# slice form a group. A chain of buffers in front of each group's head then
# brings its mean arrival at SS up to the latest group's, in two passes so
# that the second uses the measured delay of a chain buffer.
set delay_master [[ord::get_db] findMaster $::env(TILE_DELAY_BUFFER)]
set chain_count 0
proc insert_delay_chain {iterm count} {
  global block delay_master chain_count
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "clkdelay_[incr chain_count]"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set next [odb::dbNet_create $block "${name}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $iterm connect $net
}

# Find the head of the group that a clock pin belongs to
# Walks up through buffers and inverters to the first clock gate, else to
# the register tree's root.
proc clock_group {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {[$net getName] eq "clk_regs"} { return "registers" }
    if {[$net getName] eq "clk_strip"} { return "strip" }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
}

# Read the slice's insertion delay at SS from its view
set handle [open [lsearch -inline $::env(TILE_SLICE_LIBS) *_SS.lib]]
set view [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> slice_internal]} {
  flow_fail "no max_clock_tree_path in the slice's SS view"
}
puts "tile cts: slice insertion delay $slice_internal ps at SS"
proc clock_groups {} {
  global block slice_internal
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mla_slice"} {
      set pin [$inst findITerm clk]
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      dict lappend groups [$inst getName] [expr {$arrival + $slice_internal}]
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    set clock "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} { set clock $iterm }
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    if {[[$clock getNet] getName] eq "mclk" || [string match *mclk* [[$clock getNet] getName]]} { continue }
    set group [clock_group $clock]
    if {$group eq ""} { continue }
    set arrival [get_property [get_pins [$inst getName]/[[$clock getMTerm] getName]] arrival_max_rise]
    dict lappend groups $group $arrival
  }
  set means {}
  dict for {group arrivals} $groups {
    dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  }
  return $means
}

# Find the pin in front of which a group's chain goes
proc group_head {group} {
  global block
  if {$group eq "registers"} {
    set net [$block findNet clk_regs]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [[$iterm getInst] findITerm A] }
    }
    flow_fail "no driver of clk_regs"
  }
  if {$group eq "strip"} { return [[$block findInst clkbuf_strip] findITerm A] }
  set inst [$block findInst $group]
  if {[[$inst getMaster] getName] eq "mla_slice"} { return [$inst findITerm clk] }
  return [$inst findITerm CLK]
}

proc balance_pass {pass buffer_delay} {
  estimate_parasitics -placement
  set means [clock_groups]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "tile cts: balance pass %d, %d groups from %.1f to %.1f ps" \
    $pass [dict size $means] $earliest $latest]
  set added {}
  dict for {group mean} $means {
    set count [expr {int(floor(($latest - $mean) / $buffer_delay))}]
    if {$count > 0} {
      insert_delay_chain [group_head $group] $count
      dict set added $group [list $count $mean]
    }
  }
  return [list $means $added]
}

# Take the slices' pins to the root
# A slice's registers run its view's insertion delay after its clock pin,
# so each pin starts at the root buffer's input on a buffer of its own.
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
repair_clock_nets
set_propagated_clock [all_clocks]

# Move late clock gates up the tree
# A gate whose registers come later than the ungated ones and the slices
# takes its clock from one buffer further up, at most four times. Padding
# every other group up to such a gate instead put 280 ps of chain into
# most groups, and a chain of cells shrinks more at FF than the wires it
# was matched to (180 ps of skew and 10,954 hold misses at FF).
estimate_parasitics -placement
set before [clock_groups]
for {set step 0} {$step < 4} {incr step} {
  set means [clock_groups]
  set reference [tcl::mathfunc::max {*}[lmap group [dict keys $means] {
    expr {$group eq "registers" || [string match u_slice_* $group] ? [dict get $means $group] : [continue]}}]]
  set moved 0
  dict for {group mean} $means {
    if {$group eq "registers" || [string match u_slice_* $group] || $mean <= $reference} { continue }
    set head [group_head $group]
    set driver "NULL"
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    set upper [[$driver findITerm A] getNet]
    set lower [$head getNet]
    $head disconnect
    $head connect $upper
    if {[llength [$lower getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $lower
    }
    incr moved
  }
  puts [format "tile cts: step %d, %d late clock gates moved up, reference %.1f ps" $step $moved $reference]
  if {!$moved} { break }
  estimate_parasitics -placement
}

# Balance in two passes
lassign [balance_pass 1 $::env(TILE_DELAY_ESTIMATE_PS)] unused added
estimate_parasitics -placement
set after [clock_groups]
set gained 0.0
set buffers 0
dict for {group entry} $added {
  lassign $entry count mean
  set gained [expr {$gained + [dict get $after $group] - $mean}]
  incr buffers $count
}
set measured [expr {$buffers ? $gained / $buffers : $::env(TILE_DELAY_ESTIMATE_PS)}]
puts [format "tile cts: %d chain buffers, %.1f ps each at SS" $buffers $measured]
balance_pass 2 [expr {max($measured, 5.0)}]
estimate_parasitics -placement
set final [clock_groups]
puts [format "tile cts: after balancing, groups from %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $final]] [tcl::mathfunc::max {*}[dict values $final]]]
set handle [open $out_dir/cts_groups.txt w]
dict for {group mean} $final {
  puts $handle [format "%-60s %8.1f %8.1f" $group [dict get $before $group] $mean]
}
close $handle

# Legalize the tree buffers
detailed_placement
write_db $out_dir/3_1_cts.odb

# Report the tree at the slow corner
estimate_parasitics -placement
report_clock_tree cts $out_dir/cts_clock.txt
report_slice_clock_pins cts $out_dir/cts_slice_clock.rpt
puts "tile cts: wrote $out_dir/3_1_cts.odb"
