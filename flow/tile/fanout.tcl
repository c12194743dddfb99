# Tile fanout trees

# Rebuild wide synthesis buffer trees by place
# Synthesis buffers each high-fanout net before anything is placed, grouping
# loads by name, so one branch can serve loads at both ends of the spine: the
# reduction's operand select ran 400 um east and 600 um back to its bit. Each
# tree with at least min_loads loads whose box spans more than span_um (half
# perimeter) is taken out and built again from the loads' places. Port buffers
# and the scan_en tree stay as they are.
proc rebuild_wide_buffer_trees {min_loads span_um max_fanout leaf_master upper_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set keep {input* output* scan_en*}

  # Find the roots of wide trees
  set roots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_tree_buffer $inst $keep]} continue
    foreach output [$inst getITerms] {
      set root [$output getNet]
      if {![$output isOutputSignal] || $root eq "NULL"} continue
      lassign [buffer_tree $root $keep] buffers sinks
      if {![llength $buffers] || [llength $sinks] < $min_loads} continue
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
      if {$span > $span_um} {
        lappend roots [list $root [$inst getName] $span]
      }
    }
  }

  # Build each again from its loads' places
  set index 0
  foreach entry $roots {
    lassign $entry root driver span
    lassign [collapse_buffer_tree $root $keep] removed loads
    set added [build_fanout_tree [$root getName] $max_fanout $leaf_master $upper_master wide_$index]
    puts [format "tile fanout: %s, %d loads over %.0f um, %d synthesis buffers replaced by %d" \
      $driver $loads $span $removed $added]
    incr index
  }
  return [llength $roots]
}
