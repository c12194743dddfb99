# MLA tile fill and final database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the routed or repaired database
set source 5_route.odb
if {[info exists ::env(TILE_FINAL_SOURCE)]} {
  set source $::env(TILE_FINAL_SOURCE)
}
read_db $out_dir/$source

# Rename nets that share an instance's name
puts "tile final: renamed [rename_nets_named_as_instances] nets that shared an instance's name"

# Fill the rows
# The rows hold cells of three threshold voltages, and each gap takes the
# filler of its neighbours' implant.
set fill_masters {}
foreach size {FILLER FILLERxp5} {
  foreach threshold {R L SL} {
    lappend fill_masters ${size}_ASAP7_75t_$threshold
  }
}
filler_placement $fill_masters
check_placement -verbose

# Check the supplies and slices
global_connect
check_supply_pins
check_macro_placement

# Save the database, DEF and netlist
# Sign-off extracts its own parasitics from the database, so no SPEF is written here.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
puts "tile final: wrote $out_dir/6_final.odb"
