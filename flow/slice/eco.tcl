# Slice repair on the routed database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Check the inputs
# The stage steers by sign-off's parasitics of this very database, so it
# stops on a missing or older parasitics file.
set source_db $::env(SLICE_ECO_SOURCE)
set parasitics_dir $::env(SLICE_ECO_PARASITICS)
if {![file exists $source_db]} {
  flow_fail "eco: no final database $source_db"
}
foreach corner $all_corners {
  set spef $parasitics_dir/$corner.spef
  if {![file exists $spef]} {
    flow_fail "eco: no sign-off parasitics $spef"
  }
  if {[file mtime $spef] < [file mtime $source_db]} {
    flow_fail "eco: $spef is older than $source_db"
  }
}

# Read the final database at every corner
read_platform_liberty $all_corners
read_db $source_db
set block [ord::get_db_block]
remove_fillers

# Read sign-off's parasitics
# The placement estimate is set first, so that nets which the repair makes
# or changes get an estimate. Every other net keeps sign-off's figures.
set_platform_rc
estimate_parasitics -placement
foreach corner $all_corners {
  read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Read the constraints
# The SDC measures the mean clock arrival as it is read, so it comes after the parasitics.
set ::clock_tree_built 1
read_sdc_strict $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_platform_dont_use
set_routing_layers -signal $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER) \
  -clock $::env(SLICE_MIN_ROUTING_LAYER)-$::env(SLICE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15

# Report slack and slew at each corner
# Setup and hold are read in func, as sign-off reads them.
proc report_corners {stage} {
  global all_corners report_dir
  set_case_analysis 0 [get_ports scan_en]
  foreach corner $all_corners {
    puts [format "eco: %s, %s func, setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  unset_case_analysis [get_ports scan_en]
  set report $report_dir/6_1_eco_electrical_$stage.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set violations [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  puts "eco: $stage, $violations slew and capacitance violations"
}
report_corners before

# Note each net's pins and each cell's master and place
# Nets whose pins change or whose cells move or change lose their wires below.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set signatures [dict create]
set unwired [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
  if {[$net getWire] eq "NULL"} {
    dict set unwired [$net getName] 1
  }
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start the incremental global route
global_route -start_incremental

# Repair slew with a margin
repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN)

# Repair setup in func
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN_PS) \
  -max_iterations $::env(SLICE_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]

# Repair hold with scan_en free
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS)
report_corners repaired

# Place the new and resized cells
# Every other cell is locked, so that only these move, and set back to placed after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
    continue
  }
  if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets that the repair touched
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}

# Take the wires off the touched nets
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [destroy_wires [dict keys $touched]]
puts "eco: $changed_cells cells new, moved or resized, [dict size $touched] nets touched, wires taken off $destroyed"

# Route the touched nets globally
# Only the nets that the repair marked are routed, on the old routes' usage.
global_route -end_incremental -congestion_report_file $report_dir/6_1_eco_congestion.rpt

# Hold the wires of the untouched nets
# In a session that reads a routed database, detailed_route routes every net
# again, which takes as long as the first route. Each untouched net is made
# special for the route, with a special copy of its wires that the router
# keeps clear of, and set back afterwards with its own wires as they were.
# Its guides go, since the router stops on the guides of a special net
# (DRT-0218), and nothing after this stage reads them.
proc hold_wires {nets} {
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $path_iterator $wire
    while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[odb::dbShape_isVia $shape]} {
          lassign [odb::dbShape_getViaXY $shape] x y
          set via [odb::dbShape_getTechVia $shape]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $shape]
          }
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          odb::dbSBox_create $special_wire [odb::dbShape_getTechLayer $shape] \
            [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
            [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
      }
    }
    $net setSpecial
    $net clearGuides
    lappend held $net
  }
  return $held
}

proc release_wires {nets} {
  foreach net $nets {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
  }
}

set untouched {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    lappend untouched $net
  }
}
set held [hold_wires $untouched]
puts "eco: holding the wires of [llength $held] untouched nets"

# Route the touched nets again
# The router's memory follows the whole design, not the touched nets. It
# rose to 22 GB on 3 threads here, as in the slice's first route, so give
# the stage that much.
# detailed_route can stop at DRT-1231 on a pin of an untouched net that a
# new neighbour blocks. That net then loses its wires too and the route is
# run again.
file delete -force $report_dir/6_1_eco_drc.rpt
set attempts 0
while {[catch {detailed_route -output_drc $report_dir/6_1_eco_drc.rpt \
                 -droute_end_iter $::env(SLICE_ROUTE_ITERATIONS) -verbose 1} message]} {
  incr attempts
  if {$attempts > 5 || ![regexp {No access point for (\S+)/(\S+) } $message -> inst_name pin_name]} {
    flow_fail "eco: detailed route stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: no access point at $inst_name/$pin_name, routing [$net getName] again"
  release_wires [list $net]
  set held [lsearch -all -inline -not -exact $held $net]
  destroy_wires [list [$net getName]]
}
release_wires $held

# Check that every net with two pins or more has wires
# Nets that had none before the repair are left out.
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $unwired [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {$open_nets < 10} {
      puts "  [$net getName] has no wires"
    }
    incr open_nets
  }
}
if {$open_nets} {
  flow_fail "eco: $open_nets nets have no wires after the route"
}

# Count the router's violations
if {![file exists $report_dir/6_1_eco_drc.rpt]} {
  flow_fail "eco: the router wrote no report"
}
set handle [open $report_dir/6_1_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: $violations routing violations"
if {$violations} {
  write_db $build_dir/6_1_eco_failed.odb
  flow_fail "eco: $violations routing violations, see $report_dir/6_1_eco_drc.rpt"
}

# Extract the new wires and report
# The extraction rules are sign-off's, but the via resistances are the
# kit's, so these figures come near sign-off's without equalling them.
global_connect
set rc_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_1_eco.spef
foreach corner $all_corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
report_corners routed
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_1_eco_setup_paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -digits 1 \
  > $report_dir/6_1_eco_hold_paths.rpt
unset_case_analysis [get_ports scan_en]

# Save
write_db $::env(SLICE_ECO_OUTPUT)
puts "eco: wrote $::env(SLICE_ECO_OUTPUT)"
