# MLA tile route after the clock wire trim

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common wires.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Route the touched nets
set stage trim
set routed 5_4_trim
source [file join [file dirname [info script]] stage_route.tcl]
