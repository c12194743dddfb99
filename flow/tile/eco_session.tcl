# MLA tile session of an ECO stage

# Read a tile database at every corner, slices included
proc read_tile_database {source_db} {
  global all_corners
  read_db $source_db
  read_platform_liberty $all_corners
  foreach corner $all_corners {
    read_liberty -corner $corner [lsearch -inline $::env(TILE_SLICE_LIBS) *_$corner.lib]
  }
}

# Read each corner's parasitics and the constraints on the built tree
# spef_files maps each corner to its SPEF. Where estimate is set, nets
# that the stage makes get the placement estimate, which is set first.
# The scan inputs' setup paths are cut, as the func mode does.
proc read_tile_timing {spef_files estimate} {
  global all_corners test_ports
  if {$estimate} {
    set_platform_rc
    estimate_parasitics -placement
  }
  foreach corner $all_corners {
    read_spef -corner $corner [dict get $spef_files $corner]
  }
  set ::clock_tree_built 1
  foreach sdc $::env(TILE_SDC) {
    read_sdc_strict $sdc
  }
  set_propagated_clock [all_clocks]
  set_platform_dont_use
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set test_ports [get_ports {scan_en test_mode}]
}

# Each corner's SPEF in a folder of sign-off's parasitics
proc signoff_spef_files {parasitics_dir} {
  global all_corners
  set files [dict create]
  foreach corner $all_corners {
    dict set files $corner $parasitics_dir/$corner.spef
  }
  return $files
}
