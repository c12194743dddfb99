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

# Repair slew with a margin
repair_design -slew_margin $::env(TILE_ECO_SLEW_MARGIN) -cap_margin $::env(TILE_ECO_SLEW_MARGIN)

# Repair setup in func
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(TILE_ECO_SETUP_MARGIN) \
  -repair_tns $::env(TILE_REPAIR_TNS) -max_passes $::env(TILE_REPAIR_PASSES)
unset_case_analysis $test_ports

# Repair hold with the test ports free
# The buffer limit keeps a repair that can't close from filling the spine.
if {[catch {repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) \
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

# Take the doubled width off the trunk on M5
# The trunk's rule doubles width and spacing on M5 to M7. On M5 each via
# landing then left a notch that the router could not mend (144 Rect Only
# markers on the fifth pass, which sign-off's routing check reports too),
# so the trunk keeps its doubled width on M6 and M7 only and is routed again.
create_ndr -name clock_trunk_upper -width {M6:M7 *2} -spacing {M5:M7 *2}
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
