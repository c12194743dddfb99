# MLA tile placement

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] timing.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the floorplan and the slow corner
read_db $out_dir/1_floorplan.odb
read_platform_liberty $slow_corner
read_liberty [lsearch -inline $::env(TILE_SLICE_LIBS) *_SS.lib]

# Insert scan flops and tie clock gates to scan_en
# scan_en reaches every flop, so it is buffered as a tree before placement.
insert_scan_flops scan_en
connect_clock_gate_enables scan_en
build_fanout_tree scan_en $::env(TILE_SCAN_ENABLE_FANOUT) BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
global_connect

# Read constraints
read_tile_constraints $::env(TILE_SDC) $out_dir/place_check_setup.rpt

# Buffer every port and give each tied pin its own tie cell
buffer_ports -inputs -outputs
repair_tie_fanout -separation 0.5 [join $tie_low_cell /]
repair_tie_fanout -separation 0.5 [join $tie_high_cell /]

# Place the act_ and lat_ port registers
# They are fixed in one block at the centre of the two buses' shared span,
# since the port revision keeps them in place, latent columns west of
# activation ones.
set port_registers [place_port_registers \
  [list {*}[north_bus_pins latent] {*}[north_bus_pins activation]] [port_block_centre]]

# Place the latent valid's copy beside its pin
# The copy drives only the port's gate. From the block, 313 um west of
# lat_valid, it missed the port's 375 ps output budget by 387 ps.
lappend port_registers [place_register_beside_pin u_port_strip.lat_valid_port_q_reg lat_valid]

# Keep the spine's logic in the spine
# The strip is kept clear east of the weight bus.
block_port_strip [lindex [north_bus_spans base] 0 2]
set port_buffers [hold_north_port_buffers]

# Place globally, timing driven
# The timing-driven passes keep none of their buffers, since they would be
# placed for the loads' places before the port strip's logic is pulled up.
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(TILE_PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}
pull_port_strip_logic $port_registers

# Stitch the top's chains and rebuild scan_en by place
stitch_top_chains
buffer_scan_outputs
rebuild_scan_enable_tree $::env(TILE_SCAN_ENABLE_FANOUT)
write_db $out_dir/2_1_global_place.odb

# Pull far gates in front of registers to their registers
# Global placement put the reduction's operand selects beside the east
# slices' sums, so the select crossed the spine and the selected bit came
# 325 um back to its register (-71.8 ps). A gate that drives one register's
# D pin alone, farther than TILE_PULL_DISTANCE, moves onto the register and
# is legalized beside it, so that the long wire carries the gate's inputs,
# which leave registers with the whole cycle.
set block [ord::get_db_block]
set pull_distance [expr {$::env(TILE_PULL_DISTANCE) * [$block getDbUnitsPerMicron]}]
set pulled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set data [$inst findITerm D]
  if {[$master isBlock] || ![$master isSequential] || $data eq "NULL" || [$data getNet] eq "NULL"} { continue }
  if {[llength [[$data getNet] getITerms]] != 2} { continue }
  set driver "NULL"
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [$driver getPlacementStatus] ne "PLACED"} { continue }
  if {[[$driver getMaster] isSequential] || [string match BUF* [[$driver getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $pull_distance} {
    $driver setLocation $x $y
    incr pulled
  }
}
puts "tile place: $pulled gates pulled onto the registers they drive"

# Build wide synthesis trees again by place
# This follows the pull above, since a tree built for the gates' global
# places led the operand select 400 um out and back once its gates had
# moved onto their registers (-134.6 ps at sign-off on the fourth pass).
rebuild_wide_buffer_trees $::env(TILE_WIDE_TREE_LOADS) $::env(TILE_WIDE_TREE_SPAN) \
  $::env(TILE_SCAN_ENABLE_FANOUT) BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
# The port registers move only as far as the taps require, and are then
# fixed again.
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Repair what legalization stretched
# Tree buffers placed at their loads' centre can land over a slice, and
# legalization then moves them far from their loads.
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup in func mode
# Global placement keeps none of its buffers, so the long nets from the
# spine to the outer slices and the strip get theirs here. Buffer removal
# is off: it took the wire buffers off the reduction's long operand nets
# and left 610 ps of slew at their registers.
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns $::env(TILE_REPAIR_TNS) -setup_margin 0 \
  -max_passes $::env(TILE_REPAIR_PASSES) -skip_buffer_removal
unset_case_analysis $test_ports
detailed_placement

# Repair the slew that setup repair left
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring
foreach inst $port_registers {
  $inst setPlacementStatus FIRM
}

# Check the slices and supplies
# The grid itself was checked with the floorplan. Cells on rows reach its
# rails, so here each supply pin is checked to be on its net.
check_macro_placement
global_connect
check_supply_pins

# Report timing at the slow corner
estimate_parasitics -placement
report_tile_timing place $out_dir/place_timing.txt
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/place_worst_paths.rpt
file delete $out_dir/place_port_paths.rpt
foreach {name direction ports} [port_groups] {
  report_checks -$direction [get_ports $ports] -path_delay max -fields {slew cap fanout} \
    -digits 1 >> $out_dir/place_port_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt
report_func_timing place $out_dir/place_func

# Save the database and netlist
write_db $out_dir/2_place.odb
write_verilog $out_dir/2_place.v
puts "tile place: wrote $out_dir/2_place.odb"
