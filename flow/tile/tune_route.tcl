# MLA tile route after the tune

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common wires.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Route the touched nets
set stage tune
set routed 5_5_tune
source [file join [file dirname [info script]] stage_route.tcl]
