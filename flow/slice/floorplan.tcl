# Slice floorplan

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set build_dir $::env(SLICE_BUILD)
set top $::env(SLICE_TOP)
set_thread_count $::env(SLICE_THREADS)

# Read views and netlist
read_platform_lefs
read_platform_liberty $slow_corner
read_verilog $build_dir/1_synth.v
link_design $top
read_sdc_strict $::env(SLICE_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# Find SRAMs by master
set weight_macros {}
set latent_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend weight_macros $inst }
    fakeram_256x64 { lappend latent_macros $inst }
  }
}
if {[llength $weight_macros] != 4 || [llength $latent_macros] != 2} {
  flow_fail "expected 4 fakeram_256x128 and 2 fakeram_256x64, found [llength $weight_macros] and [llength $latent_macros]"
}
puts "floorplan: found [llength $weight_macros] weight buffer and [llength $latent_macros] latent store macros"

# Pair weight macros of one half
# The two buffers of a half share their write data and their read multiplexer, so
# the partition whose pairs share the most cells wins.
proc neighbour_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        dict set cells [$other_inst getName] 1
      }
    }
  }
  return [dict keys $cells]
}
proc shared_cells {first second} {
  set count 0
  set second_cells [neighbour_cells $second]
  foreach name [neighbour_cells $first] {
    if {$name in $second_cells} {
      incr count
    }
  }
  return $count
}
lassign $weight_macros m0 m1 m2 m3
set best_score -1
foreach partition [list [list $m0 $m1 $m2 $m3] [list $m0 $m2 $m1 $m3] [list $m0 $m3 $m1 $m2]] {
  lassign $partition a b c d
  set score [expr {[shared_cells $a $b] + [shared_cells $c $d]}]
  if {$score > $best_score} {
    set best_score $score
    set best_partition $partition
  }
}
if {$best_score <= 0} {
  flow_fail "weight macros share no cells, so their halves are unknown"
}
proc by_name {first second} {
  return [string compare [$first getName] [$second getName]]
}
set pairs {}
foreach {a b} $best_partition {
  lappend pairs [lsort -command by_name [list $a $b]]
}
set pairs [lsort -command {apply {{first second} {string compare [[lindex $first 0] getName] [[lindex $second 0] getName]}}} $pairs]
lappend pairs [lsort -command by_name $latent_macros]
foreach pair $pairs {
  puts "floorplan: pair [[lindex $pair 0] getName] with [[lindex $pair 1] getName]"
}

# Size the core from the synthesized area
# Taps are estimated from their spacing and the row segments that the macros leave.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_distance $::env(SLICE_TAP_DISTANCE)
set target_utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set aspect_ratio $::env(SLICE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set rows [expr {$core_area / $core_width / $row_height}]
set tap_estimate [expr {$rows * ($core_width / (2 * $tap_distance) + 4) * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $target_utilization}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]

# Fit the SRAM row
# Three pairs, each with a channel between its pin sides, and a column of cells beside them.
set macro_width [expr {[[[lindex $weight_macros 0] getMaster] getWidth] / double($dbu)}]
set weight_height [expr {[[[lindex $weight_macros 0] getMaster] getHeight] / double($dbu)}]
set channel_width $::env(SLICE_CHANNEL_WIDTH)
set pair_width [expr {2 * $macro_width + $channel_width}]
set column_min_width $::env(SLICE_COLUMN_MIN_WIDTH)
set band_min_height 30.0
set min_width [expr {3 * $pair_width + $column_min_width}]
set min_height [expr {$weight_height + $band_min_height}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]
if {$core_width < $min_width} {
  puts [format "floorplan: widened the core from %.1f to %.1f um for the SRAM row" $core_width $min_width]
  set core_width $min_width
  set core_height [expr {max($core_area / $core_width, $min_height)}]
}

# Snap the outline
# The die is a multiple of 1.728 um across (sites and the M3 to M7 pitches), so that the
# tile can place copies on track, and of two rows up, so that both edges end on the same rail.
set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {ceil(($core_width + 2 * $margin) / 1.728) * 1.728}]
set core_height [expr {max($core_area / ($die_width - 2 * $margin), $min_height)}]
set die_height [expr {round(($core_height + 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
puts [format "floorplan: synthesis gives a die of %.3f x %.3f um" $die_width $die_height]

# Hold the outline where it is frozen
# The tile is laid out on the slice's outline, so a few cells more from
# synthesis must not move it. The snapped outline above is only reported then.
if {$::env(SLICE_DIE_SIZE) ne ""} {
  lassign $::env(SLICE_DIE_SIZE) die_width die_height
  puts [format "floorplan: outline frozen at %.3f x %.3f um" $die_width $die_height]
}
set core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
make_platform_tracks
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Place the SRAM pairs upright along the south edge
# In each pair the west macro is R180 and the east one MX, so both pin columns face the channel
# and rd_out[0] is at the north end of each column.
set core [$block getCoreArea]
set pair_x [list [$core xMin] [expr {[$core xMin] + [to_dbu $pair_width]}] [expr {[$core xMax] - [to_dbu $pair_width]}]]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
foreach pair $pairs x $pair_x {
  lassign $pair west east
  set placements [list $west R180 $x $east MX [expr {$x + [to_dbu [expr {$macro_width + $channel_width}]]}]]
  foreach {inst orient inst_x} $placements {
    $inst setOrient $orient
    $inst setLocation $inst_x [$core yMin]

    # Move the macro up onto the M4 tracks
    set pin_box [[$inst findITerm rd_out\[0\]] getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {($center - $m4_origin) % $m4_step}]
    if {$offset} {
      $inst setLocation $inst_x [expr {[$core yMin] + $m4_step - $offset}]
    }
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] $orient \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
  }
}
check_macro_placement
check_macro_pins_on_track

# Keep cells off the SRAM pins
# Global placement does not read halos, so each halo is also a hard placement
# blockage. A halo box can't be wider on one side than the other in x, so the
# pin side's width goes on both, and the back of a macro abuts its neighbour
# or the core edge. The rest of each channel has rows for buffers, but a soft
# blockage keeps global placement out of it, since logic drawn into a channel
# can't be spread out of it again and crowds the channel's mouth.
set halo_x [to_dbu $::env(SLICE_PIN_KEEPOUT)]
set halo_y [to_dbu $::env(SLICE_MACRO_HALO)]
foreach inst [concat $weight_macros $latent_macros] {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
foreach pair $pairs {
  set west_box [[lindex $pair 0] getBBox]
  set east_box [[lindex $pair 1] getBBox]
  set channel [list [expr {[$west_box xMax] + $halo_x}] [$west_box yMin] \
    [expr {[$east_box xMin] - $halo_x}] [expr {[$west_box yMax] + $halo_y}]]
  create_blockage -soft -region [lmap value $channel {expr {$value / double($dbu)}}]
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(SLICE_MACRO_HALO) -halo_width_y $::env(SLICE_MACRO_HALO)

# Place ports on the north edge
# Interfaces run west to east in this order, and bits within a bus from 0.
if {$::env(SLICE_PIN_EDGE) ne "north"} {
  flow_fail "ports are placed on the north edge only, not $::env(SLICE_PIN_EDGE)"
}
set port_groups $::env(SLICE_PIN_ORDER)
set netlist_text [read [open $build_dir/1_synth.v]]
if {![regexp "module\\s+$top\\s*\\((\[^)\]*)\\)" $netlist_text -> header]} {
  flow_fail "no module header for $top in the netlist"
}
set declared [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header]
set keyed_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} {
    flow_fail "unexpected port name $name"
  }
  set group -1
  foreach prefix $port_groups {
    if {[string match $prefix* $base]} {
      set group [lsearch $port_groups $prefix]
      break
    }
  }
  set order [lsearch $declared $base]
  if {$group < 0 || $order < 0} {
    flow_fail "port $name belongs to no interface group"
  }
  if {$bit eq ""} {
    set bit 0
  }
  lappend keyed_ports [list $group $order $bit $name]
}
set ordered_ports {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed_ports]]] {
  lappend ordered_ports [lindex $entry 3]
}

set pin_layer $::env(SLICE_PIN_LAYER)
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$pin_grid getGridPatternX 0] pin_origin pin_count pin_step
set port_count [llength $ordered_ports]
set edge_clearance [to_dbu 2.0]
set span [expr {[to_dbu $die_width] - 2 * $edge_clearance}]
set port_step [expr {($span / $port_count) / $pin_step * $pin_step}]
if {$port_step < 2 * $pin_step} {
  flow_fail "$port_count ports do not fit on the north edge at two $pin_layer tracks each"
}
set first_x [expr {$edge_clearance + ($span - ($port_count - 1) * $port_step) / 2}]
set first_x [expr {$first_x - ($first_x - $pin_origin) % $pin_step}]
set pin_depth 0.5
set pin_y [expr {$die_height - $pin_depth / 2}]
set index 0
foreach name $ordered_ports {
  set x [expr {($first_x + $index * $port_step) / double($dbu)}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] -pin_size [list 0.024 $pin_depth] \
    -placed_status
  incr index
}
puts [format "floorplan: placed %d ports on %s every %.3f um" $port_count $pin_layer [expr {$port_step / double($dbu)}]]

# Build the power grid
# M1 and M2 follow the rows, M5 and M6 straps carry the supply, and the M6 straps are the block's pins.
# Each SRAM gets M5 straps of its own over its M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SLICE_POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report and save
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: utilization %.1f%% (cells, taps and macros over %.1f um2 of core)" \
  [expr {100.0 * $placed_area / $core_area}] $core_area]
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
