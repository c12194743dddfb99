# MLA tile hold swaps after the tune's route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Swap the hold misses of the route's own extraction
set stage tune
set routed 5_5_tune
set setup_margin_ps $::env(TILE_TUNE_SETUP_MARGIN_PS)
set hold_margin_ps $::env(TILE_TUNE_HOLD_MARGIN_PS)
set port_skew_ps $::env(TILE_TUNE_PORT_SKEW_PS)
source [file join [file dirname [info script]] route_hold.tcl]
