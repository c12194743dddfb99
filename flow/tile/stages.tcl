# MLA tile stage helpers

# Read the slow and fast corners, slices included
# Setup is repaired at the slow corner and hold at the fast one.
proc read_tile_corners {} {
  global slow_corner fast_corner
  read_platform_liberty [list $slow_corner $fast_corner]
  foreach corner [list $slow_corner $fast_corner] {
    read_liberty -corner $corner [lsearch -inline $::env(TILE_SLICE_LIBS) *_$corner.lib]
  }
}

# Write the clock tree's insertion delay and skew
# The port registers are the act_ and lat_ registers of the port strip.
# report_clock_skew stops on its -clock option in this OpenSTA (can't read
# "clks"), so it reports every clock at once.
proc report_clock_tree {stage path} {
  report_clock_skew -digits 1 > $path
  foreach clock {clk mclk} {
    report_clock_latency -clock $clock -digits 1 >> $path
  }
  puts "tile $stage: clock tree report in $path"
}

# Write the clock arrival at each slice's clock pin
# The capture side of a path into wt_data[0] ends on the slice's clk pin, and
# the view's insertion delay comes on top of that arrival inside the slice.
proc report_slice_clock_pins {stage path} {
  set block [ord::get_db_block]
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  file delete $path
  foreach inst [lsort [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq "mla_slice" ? [$inst getName] : [continue]}}]] {
    sta::redirect_string_begin
    report_checks -to [get_pins $inst/wt_data\[0\]] -path_delay max \
      -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]
    set handle [open $path a]
    puts $handle $text
    close $handle
    set arrival "not found"
    foreach line [lreverse [split $text "\n"]] {
      if {[regexp "^\\s*\\S+\\s+(\\S+)\\s+\[v^\] $inst/clk " $line -> time]} {
        set arrival [format %.1f [expr {$time - $period}]]
        break
      }
    }
    puts "tile $stage: $inst/clk arrival $arrival ps"
  }
}

# Write the worst hold slack at the fast corner
proc report_hold_timing {stage path} {
  set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts "tile $stage: hold WNS $wns ps, TNS $tns ps"
  set handle [open $path w]
  puts $handle "hold_wns_ps $wns"
  puts $handle "hold_tns_ps $tns"
  close $handle
}

# Write the stage's line for whoever follows the run
proc write_tile_status {stage} {
  set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set handle [open $::env(TILE_BUILD)/STATUS w]
  puts $handle "$stage WNS ${wns} ps [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
  close $handle
}

# Type the slice master for global routing
# The global router blocks every layer over a BLOCK master, whatever its
# obstructions, so M7 over the slices would carry nothing. The master is
# typed CORE only while the router builds its grid, and its obstructions
# then block M1 to M6 and leave M7 free, as the detailed router sees them.
proc set_slice_master_type {type} {
  set found 0
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster mla_slice]
    if {$master ne "NULL"} {
      $master setType $type
      incr found
    }
  }
  if {$found != 1} {
    flow_fail "found $found mla_slice masters, expected 1"
  }
  puts "tile: mla_slice typed $type"
}
