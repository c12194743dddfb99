# MLA tile repair after the clock tree

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the tree at the slow and fast corners
read_db $out_dir/3_1_cts.odb
read_tile_corners

# Read the constraints on the built tree
# Port budgets then count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_tile_constraints $::env(TILE_SDC) $out_dir/cts_check_setup.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tile_timing cts_before_repair $out_dir/cts_before_repair.txt

# Repair setup in func mode
# With scan_en free, its input budget against the core period would put
# every flop's scan enable on a failing path, which only shift at 10 ns uses.
# TILE_REPAIR_TNS bounds how far the total negative slack is chased.
repair_design
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns $::env(TILE_REPAIR_TNS) -setup_margin 0 \
  -max_passes $::env(TILE_REPAIR_PASSES)
unset_case_analysis $test_ports

# Leave the slice pins out of hold repair on ideal-clock views
# A view written with ideal clocks puts all its registers' clock pin load
# (2.1 pF) on its clk pin, which then arrives about 1 ns late, and hold
# repair would pad every slice input for it. Those pins wait for views from
# the slice's clock tree, whose clk pin is one buffer's input.
set slice_clock_load [get_property [lindex [get_lib_pins */mla_slice/clk] 0] capacitance]
set slice_inputs [get_pins -filter "direction == input" u_slice_*/*]
if {$slice_clock_load > 100} {
  puts "tile cts: slice clk pin load $slice_clock_load fF, so slice pins are left out of hold repair"
  set_false_path -hold -to $slice_inputs
}

# Repair hold with scan_en free, so that shift paths are repaired too
# Go on when hold repair reaches its buffer limit
# The misses that remain are reported below and judged by sign-off.
if {[catch {repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_buffer_percent 20} message]} {
  puts "tile cts: hold repair stopped: $message"
}
if {$slice_clock_load > 100} {
  reset_path -hold -to $slice_inputs
}
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report timing after the tree
estimate_parasitics -placement
report_tile_timing cts $out_dir/cts_timing.txt
report_hold_timing cts $out_dir/cts_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/cts_hold_paths.rpt
report_func_timing cts $out_dir/cts_func
report_design_area

# Save the database
write_db $out_dir/3_cts.odb
write_verilog $out_dir/3_cts.v
write_sdc -no_timestamp $out_dir/3_cts.sdc
write_tile_status cts
puts "tile cts: wrote $out_dir/3_cts.odb"
