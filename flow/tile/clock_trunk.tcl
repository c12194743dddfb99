# MLA tile clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TILE_TRUNK_BUFFER)]
set branch_master [[ord::get_db] findMaster $::env(TILE_CTS_BUFFER)]
set trunk_nets {}
set tap_nets {}

# Place a clock buffer between a net and a new net of its own
proc clock_buffer {master name input x y} {
  global block trunk_nets
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Move clock pins onto a net
proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Centre of a pin's shapes
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the slice rows and the spine between them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mla_slice"} {
    lappend slices $inst
  }
}
if {![llength $slices]} {
  flow_fail "tile clock trunk: no mla_slice instance"
}
set middle_sum 0
foreach inst $slices {
  set box [$inst getBBox]
  incr middle_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set rows_middle [expr {$middle_sum / [llength $slices]}]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst $slices {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $rows_middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set row_height [tcl::mathfunc::max {*}[lmap inst $slices {expr {[[$inst getBBox] yMax] - [[$inst getBBox] yMin]}}]]
puts [format "tile clock trunk: spine from %.1f to %.1f um" \
  [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]

# Group the slices' clock pins into columns
# The north row is mirrored, so a south slice and the north slice above it
# have their clk pins at the same x, across the spine from each other.
set columns {}
foreach inst $slices {
  set pin [$inst findITerm clk]
  set x [lindex [pin_centre $pin] 0]
  dict lappend columns [expr {round(double($x) / $dbu)}] $pin
}
set column_xs [lsort -integer [dict keys $columns]]
foreach x $column_xs {
  puts "tile clock trunk: column at $x um, [llength [dict get $columns $x]] slice clock pins"
}

# Take every clk pin off the port's net
# The sinks are sorted into the slices, the port strip's registers and, for
# each column, the spine's ungated registers and its clock gates, each
# section reaching halfway to the next column.
source [file join [file dirname [info script]] port_registers.tcl]
set strip_bottom [slice_rows_top]
set clock_net [$block findNet clk]
set strip_pins {}
set sections {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "mla_slice" || [$iterm isOutputSignal]} continue
  lassign [$inst getLocation] x y
  set gate [string match ICG* [$master getName]]
  if {$::env(TILE_STRIP_CLOCK) && !$gate && $y >= $strip_bottom} {
    lappend strip_pins $iterm
    continue
  }
  set nearest 0
  for {set index 1} {$index < [llength $column_xs]} {incr index} {
    if {abs($x - [lindex $column_xs $index] * $dbu) < abs($x - [lindex $column_xs $nearest] * $dbu)} {
      set nearest $index
    }
  }
  dict lappend sections [list $nearest [expr {$gate ? "gates" : "spine"}]] $iterm
}

# Place the trunk's nodes along the spine
# The columns are paired west to east into a binary tree, each node at the
# midpoint of its two children, so that every path from the root to a
# column has the same length of wire and the same number of buffers.
set levels [list $column_xs]
while {[llength [lindex $levels 0]] > 1} {
  set lower [lindex $levels 0]
  set upper {}
  for {set i 0} {$i < [llength $lower]} {incr i 2} {
    if {$i + 1 < [llength $lower]} {
      lappend upper [expr {([lindex $lower $i] + [lindex $lower [expr {$i + 1}]]) / 2.0}]
    } else {
      lappend upper [lindex $lower $i]
    }
  }
  set levels [linsert $levels 0 $upper]
}

# Buffer the port at the spine
# The clk pin lies on the south edge below a channel, which holds no cells,
# so its net runs up the channel to the first buffer in the spine.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set net [clock_buffer $trunk_master clk_trunk_port $clock_net $port_x $spine_y]
lappend trunk_nets $clock_net $net

# Build the trunk from the root to the columns
# A segment longer than TILE_TRUNK_SEGMENT gets repeaters evenly along it.
# Segments of one level have the same length and so the same repeaters,
# where repair_clock_nets would have buffered only the ones it found long.
set segment [expr {$::env(TILE_TRUNK_SEGMENT) * $dbu}]
set parents [list $net]
set parent_xs [list $port_x]
for {set level 0} {$level < [llength $levels]} {incr level} {
  set nets {}
  set index -1
  foreach x [lindex $levels $level] {
    incr index
    set parent [lindex $parents [expr {$level == 0 ? 0 : $index / 2}]]
    set from [lindex $parent_xs [expr {$level == 0 ? 0 : $index / 2}]]
    if {$level == [llength $levels] - 1} {
      set name clk_column_$index
    } else {
      set name clk_trunk_${level}_$index
    }
    set to [expr {$x * $dbu}]
    set repeaters [expr {$level == 0 ? 0 : int(ceil(abs($to - $from) / double($segment))) - 1}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set parent [clock_buffer $trunk_master ${name}_repeater_$step $parent \
        [expr {$from + ($to - $from) * $step / double($repeaters + 1)}] $spine_y]
      lappend trunk_nets $parent
    }
    set output [clock_buffer $trunk_master $name $parent $to $spine_y]
    lappend nets $output
    lappend trunk_nets $output
  }
  set parents $nets
  set parent_xs [lmap x [lindex $levels $level] {expr {$x * $dbu}}]
}
puts "tile clock trunk: [llength $levels] levels from the root at [lindex $levels 0] um to [llength $column_xs] columns"

# Hang each column's slices and spine branches on its node
# Both slices of a column take the column net directly, north and south
# across the spine. The section's ungated registers get a branch buffer
# whose net the tree builder spreads to them. Its clock gates get a
# buffer of their own that drives them directly, a stage earlier than the
# registers, since each gate and the tree below it add about as much.
set index -1
foreach column_x $column_xs net $parents {
  incr index
  move_pins [dict get $columns $column_x] $net
  foreach kind {spine gates} {
    if {![dict exists $sections [list $index $kind]]} continue
    set pins [dict get $sections [list $index $kind]]
    set tap [clock_buffer $branch_master clk_${kind}_$index $net [expr {$column_x * $dbu}] $spine_y]
    move_pins $pins $tap
    if {$kind eq "spine"} {
      lappend tap_nets $tap
    }
    puts "tile clock trunk: column $index, [llength $pins] $kind sinks on [$tap getName]"
  }
}

# Give the port strip a branch from each column
# The strip's registers are cut into sections by column like the spine's.
# Each section's branch buffer stands at the north edge of the spine below
# the section's registers, and its net crosses the north slice row on M7
# to a tap at their centre, since no cell can stand over a slice. A tap for
# the whole strip spread its tree over 500 um of wire, which shrinks less
# than cells at FF.
set strip_sections {}
foreach iterm $strip_pins {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set nearest 0
  for {set index 1} {$index < [llength $column_xs]} {incr index} {
    if {abs($x - [lindex $column_xs $index] * $dbu) < abs($x - [lindex $column_xs $nearest] * $dbu)} {
      set nearest $index
    }
  }
  dict lappend strip_sections $nearest $iterm
}
set branch_y [expr {$spine_top - [$trunk_master getHeight]}]
dict for {index pins} $strip_sections {
  set x_sum 0
  set y_sum 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set strip_x [expr {$x_sum / [llength $pins]}]
  set strip_y [expr {$y_sum / [llength $pins]}]
  set branch [clock_buffer $trunk_master clk_strip_branch_$index [lindex $parents $index] $strip_x $branch_y]
  set strip_net [clock_buffer $branch_master clk_strip_$index $branch $strip_x $strip_y]
  move_pins $pins $strip_net
  lappend trunk_nets $branch
  lappend tap_nets $strip_net
  puts "tile clock trunk: column $index, [llength $pins] strip registers on [$strip_net getName]"
}

# List each clock gate's own net for the tree builder
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tap_nets $gated
    }
  }
}

# Buffer mclk at its pin and at the register bridge
# The register bridge's registers lie 250 um from the mclk pin. A buffer
# at the pin drives the wire along the spine to a buffer at the sinks'
# centre, under which the tree builder spreads small clusters for the
# 60 ps clock pin slew.
set management_net [$block findNet mclk]
set management_pins [lmap iterm [$management_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set x_sum 0
set y_sum 0
foreach iterm $management_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set core [$block getCoreArea]
lassign [pin_centre [lindex [[$block findBTerm mclk] getBPins] 0]] pin_x pin_y
set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$trunk_master getWidth])}]
set management_trunk [clock_buffer $trunk_master mclk_trunk $management_net $pin_x $pin_y]
set management_tap [clock_buffer $branch_master mclk_bridge $management_trunk \
  [expr {$x_sum / [llength $management_pins]}] [expr {$y_sum / [llength $management_pins]}]]
move_pins $management_pins $management_tap
lappend trunk_nets $management_net $management_trunk
lappend tap_nets $management_tap
puts "tile clock trunk: [llength $management_pins] mclk sinks on mclk_bridge"

# Route the trunk with wide and spaced wires
# Double width halves the trunk's resistance and double spacing keeps its
# coupling low. The tap nets below get no rule, since the builder's nets
# with one stopped repair_timing after the tree (ODB-0445).
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "tile clock trunk: [llength $trunk_nets] trunk nets, [llength $tap_nets] tap nets for the tree builder"
