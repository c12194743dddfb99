# Slice fill and final database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Read the routed database
read_platform_liberty $slow_corner
read_db $build_dir/$::env(SLICE_FINAL_SOURCE)

# Rename nets that share an instance's name
set renamed [rename_nets_named_as_instances]
puts "final: renamed $renamed nets that shared an instance's name"

# Fill the rows
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

# Save
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.odb"
