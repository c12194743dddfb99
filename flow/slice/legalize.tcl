# Slice legalization for CI

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set_thread_count $::env(SLICE_THREADS)

# Read the global placement
set database $::env(SLICE_GPL_OUTPUT)
read_db $database

# Legalize
# Global placement spreads cells by density and leaves some over the SRAM
# halos' hard blockages, which only legalization honours. CI checks the
# keep-outs on this legal placement.
detailed_placement
check_placement -verbose

# Save
write_db $database
puts "legalize: wrote $database"
