# Obstructions at the shorts of upper nets

source [file join [file dirname [info script]] .. .. flow common platform.tcl]
source [file join [file dirname [info script]] .. .. flow common checks.tcl]
source [file join [file dirname [info script]] .. .. flow tile upper_shorts.tcl]

# Read the placed slice
read_db $::env(UPPER_SHORTS_DB)
set report $::env(UPPER_SHORTS_REPORT)
set microns [[ord::get_db_block] getDbUnitsPerMicron]

# Block around the named net's shorts
# The case names two distinct spots of net_upper, one of them twice, and
# one spot of net_upper2, whose name starts like the first.
set obstructions [block_upper_shorts $report {net_upper} 1.0]
puts "upper shorts: [llength $obstructions] obstructions for net_upper"
set boxes {}
foreach obstruction $obstructions {
  set box [$obstruction getBBox]
  lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
    [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
  odb::dbObstruction_destroy $obstruction
}
set expected {
  {M6 19.493 29.584 22.315 31.616} {M7 19.493 29.584 22.315 31.616}
  {M6 19.493 39.288 22.315 41.320} {M7 19.493 39.288 22.315 41.320}
}
if {[lsort $boxes] ne [lsort $expected]} {
  flow_fail "upper shorts: obstructions [join $boxes {, }], expected [join $expected {, }]"
}

# Leave the shorts of other nets alone
set others [block_upper_shorts $report {net_oth net_upper3} 1.0]
if {[llength $others]} {
  flow_fail "upper shorts: [llength $others] obstructions for nets that the report does not name"
}
puts "upper shorts: obstructions as expected"
