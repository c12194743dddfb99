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

# Build the trunk and its branches
source [file join [file dirname [info script]] clock_trunk.tcl]

# Build the trees below the taps
# Clock wires are estimated on M6 along the spine and M5 across it, the
# layers that the trunk and the builder's nets are routed on. Only the
# listed nets get a tree, each from its own driver, and the trunk above
# them is left as placed. The names go as one string, since the builder
# looks each word up in the database as it stands, escapes included.
set_wire_rc -clock -layers {M6 M5}
clock_tree_synthesis -clk_nets [join [lmap net $tap_nets {$net getName}] " "] \
  -root_buf $::env(TILE_CTS_BUFFER) -buf_list $::env(TILE_CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(TILE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CTS_CLUSTER_DIAMETER) -apply_ndr none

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

# Give the builder's gate clones a branch and a tree
# The builder clones a clock gate whose registers lie far apart and hangs
# each clone on the gate's clock net, but builds no tree below a clone
# that -clk_nets did not list. A clone then drove 270 registers directly
# and ran 450 ps after the other groups. Each clone moves to the gates
# branch of its nearest column, and its registers get a buffer tree by
# place of TILE_CTS_CLUSTER_SIZE loads a buffer.
source [file join [file dirname [info script]] .. common scan.tcl]
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match clone_* [$inst getName]]} continue
  set x [lindex [$inst getLocation] 0]
  set nearest 0
  for {set index 1} {$index < [llength $column_xs]} {incr index} {
    if {abs($x - [lindex $column_xs $index] * $dbu) < abs($x - [lindex $column_xs $nearest] * $dbu)} {
      set nearest $index
    }
  }
  set branch [$block findNet clk_gates_$nearest]
  if {$branch eq "NULL"} {
    set branch [clock_buffer $branch_master clk_gates_$nearest [$block findNet clk_column_$nearest] \
      [expr {[lindex $column_xs $nearest] * $dbu}] $spine_y]
  }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $branch
  set gated [[$inst findITerm GCLK] getNet]
  set prefix clone_tree_[incr clones]
  build_fanout_tree [$gated getName] $::env(TILE_CTS_CLUSTER_SIZE) $::env(TILE_CTS_BUFFER) \
    $::env(TILE_CTS_BUFFER) $prefix
  foreach net [$block getNets] {
    if {[string match ${prefix}_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "tile cts: clone [$inst getName] on [$branch getName]"
}

# Repair long clock wires
# A wire may cross a slice row, where no buffer can stand, so the limit is
# the row's height and the strip's.
set crossing [expr {($row_height + [[$block getDieArea] yMax] - $strip_bottom) / $dbu}]
estimate_parasitics -placement
repair_clock_nets -max_wire_length [expr {int(ceil($crossing))}]

# Balance the branches by measurement
# Each clock gate's registers, each tap's ungated registers, each strip
# tap and each slice (pin arrival plus the view's insertion delay) form a
# group. A chain of delay buffers in front of a group's head brings its
# mean arrival at SS up to the latest group's, in three passes, the later
# ones with the measured delay of a chain buffer, since the chains also
# lighten the nets that they are taken from. The first pass pads each
# column's clock gates together in front of their shared buffer.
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

# Find the group that a register's clock pin belongs to
# Walks up through buffers to the first clock gate or tap net.
set tap_names [lmap net $tap_nets {$net getName}]
proc clock_group {iterm} {
  global tap_names
  while {1} {
    set net [$iterm getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    if {[lsearch -exact $tap_names [$net getName]] >= 0} { return [$net getName] }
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

# Mean arrival of each group at SS
proc clock_groups {} {
  global block slice_internal
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mla_slice"} {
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
    set group [clock_group $clock]
    if {$group eq "" || $group eq "mclk_bridge"} { continue }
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
  set net [$block findNet $group]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [[$iterm getInst] findITerm A] }
    }
    flow_fail "tile cts: no driver of $group"
  }
  set inst [$block findInst $group]
  if {[[$inst getMaster] getName] eq "mla_slice"} { return [$inst findITerm clk] }
  return [$inst findITerm CLK]
}

# Find the gates branch above a clock pin
# Walks up through buffers, since repair_clock_nets splits a long branch.
proc gates_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[string match clk_gates_* [$net getName]]} { return [$net getName] }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set iterm [$driver findITerm A]
  }
}

proc balance_pass {pass buffer_delay} {
  global block
  estimate_parasitics -placement
  set means [clock_groups]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "tile cts: balance pass %d, %d groups from %.1f to %.1f ps" \
    $pass [dict size $means] $earliest $latest]

  set counts {}
  dict for {group mean} $means {
    dict set counts $group [expr {max(0, int(floor(($latest - $mean) / $buffer_delay)))}]
  }

  # Pad the gates of a column together
  # A gate's head is its clock pin, and the gates of one column share a
  # branch buffer, in front of which the common part goes.
  if {$pass == 1} {
    set families {}
    dict for {group count} $counts {
      set inst [$block findInst $group]
      if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
      dict lappend families [gates_branch [$inst findITerm CLK]] $group
    }
    dict for {net members} $families {
      if {![string match clk_gates_* $net]} continue
      set common [tcl::mathfunc::min {*}[lmap group $members {dict get $counts $group}]]
      if {$common <= 0} continue
      insert_delay_chain [group_head $net] $common
      foreach group $members {
        dict incr counts $group [expr {-$common}]
      }
      puts "tile cts: $common chain buffers in front of $net, [llength $members] gates"
    }
  }

  set added {}
  dict for {group count} $counts {
    if {$count > 0} {
      insert_delay_chain [group_head $group] $count
    }
    dict set added $group [list [expr {max(0, int(floor(($latest - [dict get $means $group]) / $buffer_delay)))}] [dict get $means $group]]
  }
  return [list $means $added]
}

global_connect
set_propagated_clock [all_clocks]

# Balance in three passes
estimate_parasitics -placement
set before [clock_groups]
lassign [balance_pass 1 $::env(TILE_DELAY_ESTIMATE_PS)] unused added
estimate_parasitics -placement
set after [clock_groups]
set gained 0.0
set buffers 0
dict for {group entry} $added {
  lassign $entry count mean
  if {$count <= 0} continue
  set gained [expr {$gained + [dict get $after $group] - $mean}]
  incr buffers $count
}
set measured [expr {$buffers ? $gained / $buffers : $::env(TILE_DELAY_ESTIMATE_PS)}]
puts [format "tile cts: %d chain buffers, %.1f ps each at SS" $chain_count $measured]
balance_pass 2 [expr {max($measured, 5.0)}]
balance_pass 3 [expr {max($measured, 5.0)}]
estimate_parasitics -placement
set final [clock_groups]
puts [format "tile cts: after balancing, groups from %.1f to %.1f ps, %d chain buffers" \
  [tcl::mathfunc::min {*}[dict values $final]] [tcl::mathfunc::max {*}[dict values $final]] $chain_count]
set handle [open $out_dir/cts_groups.txt w]
dict for {group mean} $final {
  puts $handle [format "%-60s %8.1f %8.1f" $group [dict get $before $group] $mean]
}
close $handle

# Order the top's scan chains by clock branch
# The chains were stitched by place before the tree existed, and hops
# between branches that are balanced at SS only missed hold at FF.
source [file join [file dirname [info script]] scan.tcl]
restitch_top_chains $tap_names
report_scan_branches $tap_names $out_dir/cts_scan_branches.txt 1

# Legalize the tree buffers
detailed_placement
write_db $out_dir/3_1_cts.odb

# Report the tree at the slow corner
estimate_parasitics -placement
report_clock_tree cts $out_dir/cts_clock.txt
report_slice_clock_pins cts $out_dir/cts_slice_clock.rpt
puts "tile cts: wrote $out_dir/3_1_cts.odb"
