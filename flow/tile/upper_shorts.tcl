# MLA tile upper net shorts

# Block M6 and M7 around the shorts of the given nets
# An upper net's guide over a slice can run up M7 where the detailed router
# finds no track and drops onto the slice's M6, and each new global route
# gave it the same guide and the same shorts. Its retry therefore routes
# with M6 and M7 blocked around those shorts, so that the guide takes
# another column. Returns the obstructions, which the caller removes.
proc block_upper_shorts {report names margin_um} {
  set obstructions {}
  if {![file exists $report]} {
    return $obstructions
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set microns [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $microns)}]
  set seen [dict create]
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry \
            -> x1 y1 x2 y2 layer]} {
      flow_fail "mend: unparsed violation in $report: [string trim $entry]"
    }
    set named 0
    foreach name $names {
      if {[string first "net:$name " "$entry "] >= 0 || [string first "net:$name\n" "$entry\n"] >= 0} {
        set named 1
      }
    }
    if {!$named || [dict exists $seen "$x1 $y1 $x2 $y2"]} {
      continue
    }
    dict set seen "$x1 $y1 $x2 $y2" 1
    foreach layer_name {M6 M7} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round($x1 * $microns) - $margin}] [expr {round($y1 * $microns) - $margin}] \
        [expr {round($x2 * $microns) + $margin}] [expr {round($y2 * $microns) + $margin}]]
    }
  }
  return $obstructions
}
