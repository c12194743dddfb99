# Hand-off views

source [file join [file dirname [info script]] common platform.tcl]
source [file join [file dirname [info script]] common checks.tcl]
source [file join [file dirname [info script]] common views.tcl]

set view $::env(VIEWS_KIND)
set top $::env(VIEWS_TOP)
set source_db $::env(VIEWS_SOURCE)
set out_dir $::env(VIEWS_OUT)
set work_dir $::env(VIEWS_WORK)
set_thread_count $::env(VIEWS_THREADS)
set start [clock seconds]
file mkdir $work_dir

# Read the cell views of some corners
# Hardened blocks inside the design take their own view of each corner.
proc read_view_corners {corners} {
  read_platform_liberty $corners
  foreach corner $corners {
    set block_libs [lsearch -all -inline $::env(VIEWS_MACRO_LIBS) *_$corner.lib]
    foreach lib $block_libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Print the step's time and end the session
proc report_done {text} {
  puts "views: $text in [expr {[clock seconds] - $::start}] s"
  exit
}

# Write the abstract
# Every layer that the design uses is blocked whole, so that nothing above
# routes over it.
if {$view eq "lef"} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  report_done "wrote $out_dir/$top.lef from $source_db"
}

# Extract the wires
# The kit's rules hold one process corner, and sign-off extracts the same
# figures at every corner, so the one extraction is written unscaled under
# each corner's name.
if {$view eq "spef"} {
  read_db $source_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $out_dir/$slow_corner.spef
  foreach corner $all_corners {
    if {$corner ne $slow_corner} {
      file copy -force $out_dir/$slow_corner.spef $out_dir/$corner.spef
    }
  }
  report_done "wrote the parasitics of [join $all_corners {, }] from $source_db"
}

# Write the constraints of one mode
# They measure the port budgets from the mean clock arrival at the port
# registers of this layout, at the slow and fast corners with the extracted
# wires, and the file written names the register nearest that mean as the
# reference pin. Its readers need neither the layout nor sign-off's helper.
if {$view eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set corners [list $slow_corner $fast_corner]
  read_view_corners $corners
  read_db $source_db
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$corner.spef
  }
  set ::clock_tree_built 1
  foreach sdc $::env(VIEWS_SDC) {
    read_sdc_strict $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $out_dir/$mode.sdc
  report_done "wrote $out_dir/$mode.sdc from [join $::env(VIEWS_SDC) {, }]"
}

# Load one corner only
# With several corners loaded, every view would get the slow corner's clock-to-output.
if {$view ni $all_corners} {
  flow_fail "unknown view $view, expected lef, spef, sdc or one of $all_corners"
}
read_view_corners $view
read_db $source_db

# Read the model's mode without port drivers
# write_timing_model counts a port's driving cell into every arc, the clock
# port's too, and the level above adds its own driver again, so the mode's
# written constraints are read with their set_driving_cell lines left out.
set mode_sdc $out_dir/$::env(VIEWS_MODEL_MODE).sdc
set model_sdc $work_dir/model_$view.sdc
set handle [open $mode_sdc]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  flow_fail "views: found no set_driving_cell line in $mode_sdc to leave out"
}
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines of $mode_sdc left out"
read_sdc_strict $model_sdc

# Read the corner's wires
# They follow the constraints, since a port load set after them would be
# timed without the wire until they were read again.
read_spef $out_dir/$view.spef

# Write the timing model
set lib_file $out_dir/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $lib_file

# Give the model the cells' slew limit
set limit [add_model_slew_limit $lib_file $view]
report_done "wrote $lib_file from $source_db, slew limit $limit ps"
