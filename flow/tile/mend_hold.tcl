# MLA tile hold swaps after the mend's route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Swap the hold misses of the route's own extraction
set stage mend
set routed 5_3_mend
set setup_margin_ps $::env(TILE_MEND_SETUP_MARGIN_PS)
set hold_margin_ps $::env(TILE_MEND_HOLD_MARGIN_PS)
source [file join [file dirname [info script]] route_hold.tcl]
