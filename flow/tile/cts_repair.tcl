# MLA tile repair after the clock tree

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(TILE_OUT)
set_thread_count $::env(TILE_THREADS)

# Read the tree at the slow and fast corners
read_db $out_dir/3_1_cts.odb
read_tile_corners

# Read the constraints on the built tree
# Port budgets then count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_tile_constraints $::env(TILE_SDC) $out_dir/cts_check_setup.rpt
set_propagated_clock [all_clocks]

# Cut the scan inputs' setup paths, as the func mode does
# Shift at 10 ns leaves them slack, so the cut holds for the whole stage.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Estimate clock wires on the tree's layers
# The platform estimates clock wires at 51 ohm/um, where M6 has 12 and M5
# 19. The tree was built and balanced on M6 and M5, and global route puts
# clock nets on M5 to M7.
set_wire_rc -clock -layers {M6 M5}
estimate_parasitics -placement
report_tile_timing cts_before_repair $out_dir/cts_before_repair.txt

# Write the clock arrivals at each corner
# Each line holds a corner, a kind, a pin and its arrival in ps, midway
# between early and late as the port budgets count it. A slice counts at
# its pin plus its view's insertion delay, which is where its registers
# are clocked. scripts/clock_report.py sums the file up.
proc write_clock_arrivals {path} {
  set internal {}
  foreach view $::env(TILE_SLICE_LIBS) {
    set handle [open $view]
    set text [read $handle]
    close $handle
    regexp {_([A-Z]+)\.lib$} $view -> corner
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
      dict set internal $corner $delay
    }
  }
  set ports {}
  foreach port [get_ports {wgt_* act_* lat_*}] {
    if {[get_property $port direction] eq "input"} {
      set cells [sta::get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [sta::get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      dict set ports [get_full_name $cell] 1
    }
  }
  set handle [open $path w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      set kind [expr {[dict exists $ports [regsub {/[^/]+$} $name ""]] ? "port" : "register"}]
      if {$clock eq "mclk"} {
        set kind management
      }
      dict for {corner time} $corners {
        puts $handle [format "%s %s %s %.1f" $corner $kind $name [sta::time_sta_ui $time]]
      }
      if {$clock eq "mclk" && ![catch {get_property $pin slew_max} slew]} {
        puts $handle [format "all slew %s %.1f" $name $slew]
      }
    }
  }
  # Read each slice's pin from paths out of it and into it
  # A path from the pin gives its late arrival and a path into the slice's
  # wt_data[0] its early one, and their midpoint is taken, as for the
  # registers. The budgets' own measure read a slice pin 150 ps and more
  # earlier than these paths do, so it is not used for the slices.
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  foreach pin [get_pins u_slice_*/clk] {
    set name [get_full_name $pin]
    set inst [regsub {/clk$} $name ""]
    dict for {corner delay} $internal {
      set times {}
      set launch [list -from [get_pins $name]]
      set capture [list -to [get_pins $inst/wt_data\[0\]]]
      foreach {side offset} [list $launch 0.0 $capture $period] {
        sta::redirect_string_begin
        set failed [catch {report_checks {*}$side -path_delay max -scenes $corner \
          -format full_clock_expanded -digits 1}]
        set text [sta::redirect_string_end]
        if {$failed} continue
        foreach line [lreverse [split $text "\n"]] {
          if {[regexp "^\\s*\\S+\\s+(\\S+)\\s+\[v^\] $inst/clk " $line -> time]} {
            lappend times [expr {$time - $offset}]
            break
          }
        }
      }
      if {[llength $times] == 2} {
        puts $handle [format "%s slice %s %.1f" $corner $name \
          [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 + $delay}]]
      }
    }
  }
  close $handle
  puts "tile cts: clock arrivals in $path"
}
write_clock_arrivals $out_dir/cts_clock_arrivals_before_repair.txt

# Repair setup in func mode
# With scan_en free, its input budget against the core period would put
# every flop's scan enable on a failing path, which only shift at 10 ns uses.
# TILE_REPAIR_TNS bounds how far the total negative slack is chased.
repair_design
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns $::env(TILE_REPAIR_TNS) -setup_margin 0 \
  -max_passes $::env(TILE_REPAIR_PASSES)
unset_case_analysis $test_ports

# Repair slew again
# Setup repair takes out buffers that the first pass put in (318 on the
# third pass), which left a 1.15 ns slew at a slice's scan input.
repair_design

# Leave the slice pins out of hold repair on ideal-clock views
# A view written with ideal clocks puts all its registers' clock pin load
# (2.1 pF) on its clk pin, which then arrives about 1 ns late, and hold
# repair would pad every slice input for it. Those pins wait for views from
# the slice's clock tree, whose clk pin is one buffer's input.
set slice_clock_load [get_property [lindex [get_lib_pins */mla_slice/clk] 0] capacitance]
set slice_inputs [get_pins -filter "direction == input" u_slice_*/*]
if {$slice_clock_load > 100} {
  puts "tile cts: slice clk pin load $slice_clock_load fF, so slice pins are left out of hold repair"
  set_false_path -hold -to $slice_inputs
}

# Repair hold with scan_en free, so that shift paths are repaired too
# Go on when hold repair reaches its buffer limit
# The misses that remain are reported below and judged by sign-off.
if {[catch {repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_buffer_percent 20} message]} {
  puts "tile cts: hold repair stopped: $message"
}
if {$slice_clock_load > 100} {
  reset_path -hold -to $slice_inputs
}
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report timing after the tree
estimate_parasitics -placement
report_tile_timing cts $out_dir/cts_timing.txt
report_hold_timing cts $out_dir/cts_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out_dir/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/cts_hold_paths.rpt
report_func_timing cts $out_dir/cts_func
write_clock_arrivals $out_dir/cts_clock_arrivals.txt
report_design_area

# Save the database
write_db $out_dir/3_cts.odb
write_verilog $out_dir/3_cts.v
write_sdc -no_timestamp $out_dir/3_cts.sdc
write_tile_status cts
puts "tile cts: wrote $out_dir/3_cts.odb"
