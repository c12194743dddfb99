# Guides of a routed database

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco.tcl]

# Write the guides
read_db $::env(ECO_GUIDES_SOURCE)
puts "eco: wrote [write_guides $::env(ECO_GUIDES)] guides to $::env(ECO_GUIDES)"
