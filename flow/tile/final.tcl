# MLA tile fill and final database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the routed database
read_db $out_dir/5_route.odb

# Fill the rows, with decap where it fits
set fill_masters {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_masters ${size}_ASAP7_75t_L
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
