# Slice views for the tile

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common views.tcl]

set views_dir $::env(SLICE_VIEWS_DIR)
set source_db $::env(SLICE_VIEWS_SOURCE)
set view $::env(SLICE_VIEW)
set top $::env(SLICE_TOP)
set_thread_count $::env(SLICE_THREADS)

# Write the abstract
# Every layer that the slice uses is blocked whole, so the tile crosses it on M7 only.
if {$view eq "lef"} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  # Block each layer over the whole die
  # The bloated box follows the lowest and highest shapes, which routing
  # and fill move: the final database's reached 0.085 um where the tree
  # stage's stopped at 1.057 um, so a tile laid out on an earlier view
  # failed the macros check. The die box is the same at every stage.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set handle [open $views_dir/$top.lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    flow_fail "views: no OBS section in $views_dir/$top.lef"
  }
  set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} \
    [string range $text $start $end] $box]
  set text [string replace $text $start $end $obstructions]
  set handle [open $views_dir/$top.lef w]
  puts -nonewline $handle $text
  close $handle
  puts "views: wrote $views_dir/$top.lef from $source_db, obstructions over the die"
  exit
}

# Load one corner only
# With several corners loaded, every view would get the slow corner's clock-to-output.
if {$view ni $all_corners} {
  flow_fail "unknown view $view, expected lef or one of $all_corners"
}
read_platform_liberty $view
read_db $source_db

# Read the constraints without port drivers
# A propagated clock is used once the tree is built.
if {$::env(SLICE_VIEWS_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc_strict $::env(SLICE_MODEL_SDC)
read_sdc_strict $::env(SLICE_SDC)
set_platform_rc

# Read sign-off's parasitics of a routed database, estimate a placed one
if {$::env(SLICE_VIEWS_PARASITICS) eq "signoff"} {
  set spef $::env(SLICE_VIEWS_SPEF_DIR)/$view.spef
  if {![file exists $spef]} {
    flow_fail "views: no SPEF at $spef"
  }
  read_spef $spef
} elseif {$::env(SLICE_VIEWS_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  flow_fail "views: unknown SLICE_VIEWS_PARASITICS $::env(SLICE_VIEWS_PARASITICS), expected signoff or placement"
}

# Write the timing model
set lib_file $views_dir/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $lib_file

# Give the model the cells' slew limit
set limit [add_model_slew_limit $lib_file $view]
puts "views: wrote $lib_file from $source_db, slew limit $limit ps"
