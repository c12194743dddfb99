# Slice views for the tile

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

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
  puts "views: wrote $views_dir/$top.lef from $source_db"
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

# Extract a routed database, estimate a placed one
if {$::env(SLICE_VIEWS_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write the timing model
set lib_file $views_dir/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $lib_file

# Give the model the cells' slew limit
# The model has no slew limit of its own, so the tile neither repaired nor
# reported a 2.08 ns slew at a slice input. Its inputs meet cells whose
# Liberty allows the kit's default_max_transition, so the model takes that.
set limit ""
foreach cell_lib [liberty_files $view] {
  set handle [open $cell_lib]
  set text [read $handle]
  close $handle
  if {[regexp {time_unit\s*:\s*"1ps"} $text]
      && [regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} { break }
}
if {$limit eq ""} {
  flow_fail "views: no default_max_transition in the $view Liberty of the kit"
}
set handle [open $lib_file]
set text [read $handle]
close $handle
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition : $limit;" text]} {
  flow_fail "views: $lib_file has no time_unit of 1ps to place the slew limit after"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $lib_file from $source_db, slew limit $limit ps"
