# MLA tile repair on the routed database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Check the inputs
set source_db $::env(TILE_ECO_SOURCE)
set parasitics_dir $::env(TILE_ECO_PARASITICS)
set corners $all_corners
check_eco_inputs $source_db $parasitics_dir $corners

# Read the final database at every corner
# Sign-off missed hold on input ports at TT and SS as well as at FF on the
# fourth pass, so the repair sees all three.
read_db $source_db
read_platform_liberty $corners
foreach corner $corners {
  read_liberty -corner $corner [lsearch -inline $::env(TILE_SLICE_LIBS) *_$corner.lib]
}
set block [ord::get_db_block]
remove_fillers

# Take the guides off
# With the routed database's guides, or a global route made in the
# session, the resizer's first move stopped at GRT-0703. Without guides it
# estimates changed nets by placement, and the global route after the
# repair routes only the nets without wires, which are then the touched ones.
set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
  $net clearGuides
}
puts "eco: took off $guides guides"

# Read sign-off's parasitics
# The placement estimate is set first, so that nets which the repair makes
# or changes get an estimate. Every other net keeps sign-off's figures.
set_platform_rc
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Read the constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]

# Cut the scan inputs' setup paths, as the func mode does
set_false_path -setup -from [get_ports {scan_in[*]}]

# Keep flops, clock gates and the platform's barred sizes out of repair
set_platform_dont_use
set_dont_use [get_lib_cells */SDFH*]
set_dont_use [get_lib_cells */ICG*]
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock M5-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)

# Report slack and slew at each corner
set test_ports [get_ports {scan_en test_mode}]
proc report_corners {stage} {
  global corners out_dir test_ports
  report_eco_corners $stage $corners $test_ports $out_dir/eco_electrical_$stage.rpt
}
report_corners before
record_layout

# Pull the cells on missed clock gate enables onto their paths
# An enable from slice 0 ran to a gate at the east end through an OR that
# placement had set 60 um off the path, beside the test tree that drives
# its other input, and setup repair found no move for it (-21.2 ps on the
# fifth pass). Each cell on such a path that makes a detour of over
# TILE_ECO_DETOUR um goes to the middle of the pins before and after it.
# The moved cells' nets keep sign-off's parasitics until the route.
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pull_enable_paths {detour_um} {
  global test_ports
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set enables {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend enables [get_pins [$inst getName]/ENA]
    }
  }
  # Keep each path's data part, from the launching pin to the enable
  # A register's path starts at its clock pin, a slice's at its output. The
  # pins are kept apart, since the paths go once the case analysis does.
  set_case_analysis 0 $test_ports
  set paths {}
  foreach end [find_timing_paths -to $enables -path_delay max -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set pins [lreverse [[$end path] pins]]
    set start_pin [get_property $end startpoint]
    set start [lsearch -exact $pins $start_pin]
    if {[get_property $start_pin direction] ne "output"} {
      incr start
    }
    lappend paths [lrange $pins $start end]
  }
  unset_case_analysis $test_ports
  set moved 0
  foreach pins $paths {
    for {set index 1} {$index + 2 < [llength $pins]} {incr index 2} {
      set input [lindex $pins $index]
      set output [lindex $pins [expr {$index + 1}]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $input]]
      if {$inst ne [sta::sta_to_db_inst [get_cells -of_objects $output]] || [$inst isBlock]} {
        continue
      }
      lassign [pin_centre [lindex $pins [expr {$index - 1}]]] from_x from_y
      lassign [pin_centre [lindex $pins [expr {$index + 2}]]] to_x to_y
      lassign [pin_centre $output] x y
      set path [expr {abs($x - $from_x) + abs($y - $from_y) + abs($to_x - $x) + abs($to_y - $y)}]
      set direct [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$path - $direct <= $detour_um * $microns} {
        continue
      }
      set box [$inst getBBox]
      if {![place_on_row $inst [expr {($from_x + $to_x) / 2 - [$box getDX] / 2}] \
          [expr {($from_y + $to_y) / 2 - [$box getDY] / 2}]]} {
        continue
      }
      puts [format "eco: %s moved onto its enable path, detour %.1f um" [$inst getName] \
        [expr {double($path - $direct) / $microns}]]
      incr moved
    }
  }
  puts "eco: $moved cells on [llength $paths] missed enable paths moved"
}
pull_enable_paths $::env(TILE_ECO_DETOUR)

# Split slow clock nets
# The fifth pass kept 17 clock pins of the weight distributor's column 3
# at 130 ps, against the limit of 60 ps at TT, on one leaf net.
split_slow_clock_nets $::env(TILE_ECO_CLOCK_SLEW_PS)

# Read the parasitics again
# The estimator stops at EST-0104 after the split made nets outside the
# resizer. Nets that the split moved keep the part of sign-off's figures
# that still fits them.
set_platform_rc
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Repair slew with a margin
repair_design -slew_margin $::env(TILE_ECO_SLEW_MARGIN) -cap_margin $::env(TILE_ECO_SLEW_MARGIN)

# Repair setup in func
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) \
  -repair_tns $::env(TILE_REPAIR_TNS) -max_passes $::env(TILE_REPAIR_PASSES)
unset_case_analysis $test_ports

# Repair hold with the test ports free
# The buffer limit keeps a repair that can't close from filling the spine.
# The margin is above the earlier stages', since the fifth pass's sign-off
# read hold 11.7 ps below this stage's own figure at FF.
if {[catch {repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(TILE_ECO_HOLD_BUFFER_PERCENT)} message]} {
  puts "eco: hold repair stopped: $message"
}
report_corners repaired

# Place the new and resized cells
legalize_changed_cells

# Take the wires off the touched nets
lassign [touched_nets] changed_cells touched
set destroyed [destroy_wires $touched]
puts "eco: $changed_cells cells new, moved or resized, [llength $touched] nets touched, wires taken off $destroyed"

# Send the slow nets across the north slice row onto M7
# The channels between the slices hold no cells, so a net from the port
# strip to the spine can't be buffered on the way, and on M3 or M5 its wire
# alone broke the slew limit (22 pins on the fifth pass, up to 0.442 ns).
# Those nets lose their wires, and their global route finds no room on M2
# to M6 over the row, short of the slices' pin edges, so that they cross it
# on M7.
set north_bottom 1e30
set north_top -1e30
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mla_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  }
}
set handle [open $out_dir/eco_electrical_repaired.rpt]
set slow_nets [dict create]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    continue
  }
  set low 1e30
  set high -1e30
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    set box [[$iterm getInst] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  if {$low < $north_bottom && $high > $north_top} {
    dict set slow_nets [get_full_name $net] 1
  }
}
close $handle
set destroyed [destroy_wires [dict keys $slow_nets]]
set microns [$block getDbUnitsPerMicron]
set inset [expr {$::env(TILE_ECO_ROW_INSET) * $microns}]
set region [list [expr {double([$die xMin]) / $microns}] [expr {double($north_bottom + $inset) / $microns}] \
  [expr {double([$die xMax]) / $microns}] [expr {double($north_top - $inset) / $microns}]]
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
}
puts "eco: [dict size $slow_nets] slow nets cross the north row, wires taken off $destroyed, M2 to M6 closed over $region um"

# Take the doubled width off the trunk on M5
# The trunk's rule doubles width and spacing on M5 to M7. On M5 each via
# landing then left a notch that the router could not mend (144 Rect Only
# markers on the fifth pass, which sign-off's routing check reports too),
# so the trunk keeps a wide rule on M6 and M7 only and is routed again.
# The width there is three times the layer's, since the deck forbids an M6
# or M7 piece shorter than 0.64 um whose width is an even multiple of the
# minimum (M6.W.3, M7.W.3).
create_ndr -name clock_trunk_upper -width {M6:M7 *3} -spacing {M5:M7 *2}
set upper_rule [$block findNonDefaultRule clock_trunk_upper]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule $upper_rule
    lappend trunk_nets [$net getName]
  }
}
set destroyed [destroy_wires $trunk_nets]
puts "eco: [llength $trunk_nets] trunk nets on the M6 and M7 rule, wires taken off $destroyed"

# Route the touched nets globally
# The slices are typed CORE while the router builds its grid, so that M7
# over them stays free.
set_slice_master_type CORE
global_route -allow_congestion -congestion_iterations $::env(TILE_ROUTE_ROUNDS) \
  -congestion_report_file $out_dir/eco_congestion.rpt
set_slice_master_type BLOCK

# Save
write_unwired_nets $out_dir/5_1_eco_unwired.txt
write_db $out_dir/5_1_eco_repaired.odb
puts "tile eco: wrote $out_dir/5_1_eco_repaired.odb"
