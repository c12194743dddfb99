# MLA tile timing

# Read the constraints for the placement stages
# Each clock port drives every register of its domain until the tree is
# built. A leaf's slew stands in for the port driver's, and flops and clock
# gates keep their sizes, since resizing one changes the load of a clock net
# with 15,000 pins, whose parasitics and every register check the timer would
# then rebuild after each repair.
proc read_tile_constraints {sdc_files report} {
  foreach sdc $sdc_files {
    read_sdc_strict $sdc
  }
  set_platform_rc
  set_platform_dont_use
  check_constrained $report
  set_input_transition 0 [get_ports {clk mclk}]
  set_clock_transition 20 [all_clocks]
  set_dont_use [get_lib_cells */SDFH*]
  set_dont_use [get_lib_cells */ICG*]
}

# Worst setup slack from one group of ports or to another, in ps
# find_timing_paths returns one path a group, so the paths are sorted by
# slack. Unsorted, the first group's path came back, and a max delay path of
# +63.6 ps hid lat_valid's -386.6 ps in the clk group.
proc worst_port_slack {direction ports} {
  if {$direction eq "from"} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    return "unconstrained"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# Port groups of the tile
proc port_groups {} {
  return [list \
    "weight stream in" from {wgt_data[*] wgt_scale[*] wgt_valid} \
    "wgt_ready" to {wgt_ready} \
    "activation in" from {act_data[*] act_scale[*] act_valid} \
    "act_ready" to {act_ready} \
    "latent out" to {lat_data[*] lat_valid} \
    "lat_ready" from {lat_ready} \
    "register port in" from {reg_req reg_we reg_addr[*] reg_wdata[*]} \
    "register port out" to {reg_ack reg_rdata[*]}]
}

# Write the timing summary of a stage
proc report_tile_timing {stage path} {
  set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "tile $stage: setup WNS $wns ps, TNS $tns ps at the slow corner"
  set handle [open $path w]
  puts $handle "setup_wns_ps $wns"
  puts $handle "setup_tns_ps $tns"
  foreach {name direction ports} [port_groups] {
    set slack [worst_port_slack $direction [get_ports $ports]]
    puts "tile $stage: worst $name slack $slack ps"
    puts $handle "port_slack_ps {$name} $slack"
  }
  close $handle
}

# Write the func mode's timing beside the flow's
# Sign-off's func mode holds scan_en and test_mode at 0, which removes the
# scan enable paths that the flow's own constraints time at the core period.
proc report_func_timing {stage path} {
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "tile $stage: func mode setup WNS $wns ps, TNS $tns ps at the slow corner"
  set handle [open $path.txt w]
  puts $handle "func_setup_wns_ps $wns"
  puts $handle "func_setup_tns_ps $tns"
  foreach {name direction ports} [port_groups] {
    set slack [worst_port_slack $direction [get_ports $ports]]
    puts "tile $stage: func mode worst $name slack $slack ps"
    puts $handle "func_port_slack_ps {$name} $slack"
  }
  close $handle
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $path.rpt
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -format end > ${path}_endpoints.rpt
  unset_case_analysis $test_ports
}
