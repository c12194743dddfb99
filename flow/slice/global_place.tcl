# Slice scan flops and global placement

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set build_dir $::env(SLICE_BUILD)
set_thread_count $::env(SLICE_THREADS)

# Read the floorplan
read_platform_liberty $slow_corner
read_db $build_dir/2_floorplan.odb
read_sdc_strict $::env(SLICE_SDC)
set_platform_rc
set_platform_dont_use
set block [ord::get_db_block]

# Swap in scan flops and tie clock gates to scan_en
insert_scan_flops scan_en
connect_clock_gate_enables scan_en

# Distribute scan_en
# It reaches every scan flop. Left to repair, its buffers are strung along one
# wire, and repair and timing-driven placement take many minutes over it.
build_fanout_tree scan_en $::env(SLICE_SCAN_ENABLE_FANOUT) BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
global_connect
check_supply_pins

# Check constraints on the scan netlist
check_constrained [file rootname $::env(SLICE_GPL_OUTPUT)]_check_setup.rpt

# Place globally
# CI places for wirelength alone, so that it gets through in minutes.
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
if {$::env(SLICE_GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(SLICE_PLACE_DENSITY)
} else {
  global_placement -density $::env(SLICE_PLACE_DENSITY)
}
check_macro_placement

# Save
set output $::env(SLICE_GPL_OUTPUT)
write_db $output
puts "global place: wrote $output"
