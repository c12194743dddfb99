# ECO legalization of moved cells

source [file join [file dirname [info script]] .. .. flow common platform.tcl]
source [file join [file dirname [info script]] .. .. flow common checks.tcl]
source [file join [file dirname [info script]] .. .. flow common eco.tcl]

# Read the placed slice
read_db $::env(ECO_LEGALIZE_DB)
set block [ord::get_db_block]
record_layout

# Pick two placed cells of one master
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"
      && [string match NAND2* [[$inst getMaster] getName]]} {
    lappend cells $inst
    if {[llength $cells] == 2} {
      break
    }
  }
}
if {[llength $cells] < 2} {
  flow_fail "eco legalize: no two NAND2 cells on the placed slice"
}
lassign $cells moved target

# Move one onto the other
lassign [$target getLocation] x y
if {![place_on_row $moved $x $y]} {
  flow_fail "eco legalize: no row at [$target getName]"
}
puts "eco legalize: [$moved getName] set onto [$target getName] at $x $y"

# Legalize, as a repair stage does after a move by script
if {$::env(ECO_LEGALIZE_CASE) eq "locked"} {
  # Record the overlap as the layout, so that both cells stay locked
  record_layout
}
legalize_changed_cells
if {[$moved getLocation] eq [$target getLocation]} {
  flow_fail "eco legalize: [$moved getName] still stands on [$target getName]"
}
puts "eco legalize: [$moved getName] now at [$moved getLocation], placement check passed"
