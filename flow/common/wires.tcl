# Covered wire ends

# Read a wire's codes
# Each element is a list of the code's name and its values.
proc wire_codes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set codes {}
  while {1} {
    set code [$decoder next]
    switch $code {
      0 { lappend codes [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend codes [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      2 { lappend codes [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend codes [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend codes [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend codes [list via [$decoder getJunctionId]] }
      7 { lappend codes [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      9 { lappend codes [list iterm [$decoder getITerm]] }
      10 { lappend codes [list bterm [$decoder getBTerm]] }
      12 { break }
      default { lappend codes [list other $code] }
    }
  }
  return $codes
}

# Find a path's last point that its previous point already covers
# Returns the index of such a point, or -1. The point has no extension, lies
# within half the wire's width of the point before it on the same layer,
# that point has at least the default extension, and nothing but pins, a
# new path or the end follows it. Codes that are not read, which the
# router's own session holds in some wires, are passed over.
proc covered_stub {codes half_widths} {
  set previous ""
  set half_width 0
  set count [llength $codes]
  for {set index 0} {$index < $count} {incr index} {
    set code [lindex $codes $index]
    switch [lindex $code 0] {
      path {
        set previous ""
        set half_width [dict get $half_widths [[lindex $code 1] getName]]
      }
      junction - short {
        set previous ""
        set half_width [dict get $half_widths [[lindex $code 2] getName]]
      }
      via - tech_via {
        set previous ""
      }
      point {
        set previous [lrange $code 2 3]
      }
      point_ext {
        lassign $code - - x y extension
        if {$previous ne "" && $extension == 0} {
          lassign $previous previous_x previous_y
          set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
          set next [lsearch -not -inline -regexp [lmap later [lrange $codes [expr {$index + 1}] end] {
            lindex $later 0}] {^(iterm|bterm|other)$}]
          set id [lindex $code 1]
          set joined [lsearch -exact [lmap later [lrange $codes $index end] {
            expr {[lindex $later 0] in {junction short} ? [lindex $later 1] : ""}}] $id]
          if {$distance > 0 && $distance <= $half_width && $next in {"" path junction short}
              && $joined < 0} {
            return $index
          }
        }
        set previous [expr {$extension >= $half_width ? [list $x $y] : ""}]
      }
    }
  }
  return -1
}

# Find the nets with a covered wire end
proc covered_stub_nets {} {
  set half_widths [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set half_widths [$layer getName] [expr {[$layer getWidth] / 2}]
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && [covered_stub [wire_codes $wire] $half_widths] >= 0} {
      lappend names [$net getName]
    }
  }
  return $names
}
