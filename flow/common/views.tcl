# Views shared by the levels

# Give a timing model the cells' slew limit
# The model has no slew limit of its own, so the level above would neither
# repair nor report a slow edge at one of its inputs (the tile once left a
# 2.08 ns slew at a slice input). Its inputs meet cells whose Liberty allows
# the kit's default_max_transition, so the model takes that. Returns the limit.
proc add_model_slew_limit {lib_file corner} {
  set limit ""
  foreach cell_lib [liberty_files $corner] {
    set handle [open $cell_lib]
    set text [read $handle]
    close $handle
    if {[regexp {time_unit\s*:\s*"1ps"} $text]
        && [regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} { break }
  }
  if {$limit eq ""} {
    flow_fail "views: no default_max_transition in the $corner Liberty of the kit"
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
  return $limit
}
