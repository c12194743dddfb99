# ASAP7 platform settings

# Platform folders
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM

# Run-time copies of the zipped Liberty, made by flow/common/platform.mk
set library_cache $::env(LIBRARY_CACHE)

# Corners, named as the kit's Liberty files
set slow_corner SS
set typical_corner TT
set fast_corner FF
set all_corners [list $slow_corner $typical_corner $fast_corner]

# Threshold voltages, base first
set vt_tags {L R SL}
array set vt_names {L LVT R RVT SL SLVT}

# Cell groups and their release dates in the kit
set cell_groups {
  AO     211120 zipped
  INVBUF 220122 zipped
  OA     211120 zipped
  SIMPLE 211120 zipped
  SEQ    220123 plain
}

# Technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site_name asap7sc7p5t

# SRAM views (typical Liberty only)
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_lib_dir/$master.lib
}

# Cells kept out of synthesis and repair
# The platform bars the x1p and xp sizes for routability. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
# Synthesis also leaves scan flops and clock gates to later steps.
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

# Named cells
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set port_driver_cell BUFx4_ASAP7_75t_R

# Liberty files of one corner for the given threshold voltages
proc liberty_files {corner {tags {}}} {
  global vt_tags vt_names cell_groups library_cache platform_lib_dir
  if {$tags eq {}} {
    set tags $vt_tags
  }
  set files {}
  foreach tag $tags {
    foreach {group date packing} $cell_groups {
      set name asap7sc7p5t_${group}_$vt_names($tag)_${corner}_nldm_$date.lib
      if {$packing eq "zipped"} {
        set path $library_cache/$name
      } else {
        set path $platform_lib_dir/$name
      }
      if {![file exists $path]} {
        error "missing Liberty file $path"
      }
      lappend files $path
    }
  }
  return $files
}

# LEF views in OpenROAD
proc read_platform_lefs {} {
  global tech_lef cell_lefs sram_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
}

# Liberty views in OpenROAD
# The SRAMs have a typical view only, which every corner reads.
# The kit's own suppressions hide a known warning about its output-pin timing groups.
proc read_platform_liberty {corners} {
  global sram_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [liberty_files $corner] $sram_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [liberty_files $corners] $sram_libs] {
      read_liberty $lib
    }
  }
}

# Wire parasitics for estimates
# Clock nets are estimated on M5, where the tree is routed, in place of the platform's mix of layers.
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Routing tracks
proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# Cells kept from repair
proc set_platform_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}
