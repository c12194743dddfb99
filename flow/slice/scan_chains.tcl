# Slice scan chain stitching

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set build_dir $::env(SLICE_BUILD)
set report_dir $build_dir/reports
set_thread_count $::env(SLICE_THREADS)

# Read the placement
read_platform_liberty $slow_corner
read_db $build_dir/3_2_place.odb
set block [ord::get_db_block]

# List flops without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain "[$inst getName] $master"
  }
}
puts "scan: [llength $plain] flops without a scan twin"

# Keep input port registers off chain ends
# The rst_n register is the first flop behind its pin, and a chain that ended
# there would end on the first stage of a reset synchronizer.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        dict set port_registers [[$load getInst] getName] 1
      }
    }
  }
}

# Stitch four chains by location
set chains [stitch_scan_chains scan_in scan_out 4 $port_registers]

# Legalize the new pin buffers
detailed_placement
global_connect
check_placement

# Write the chain report
set report [open $report_dir/scan_chains.txt w]
puts $report "# Scan chains of mla_slice, stitched by location in serpentine rows"
puts $report "# Each SDFH hop inverts, so scan_out carries the bit shifted in at scan_in"
puts $report "# inverted when the chain length is odd and unchanged when it is even."
puts $report [format "%-6s %7s %-9s  %-50s %s" chain length inversion first last]
foreach chain $chains {
  lassign $chain index length first last
  puts $report [format "%-6d %7d %-9s  %-50s %s" $index $length \
    [expr {$length % 2 ? "inverted" : "true"}] $first $last]
}
puts $report "# Flops without a scan twin: [llength $plain]"
foreach line $plain {
  puts $report "#   $line"
}
close $report

# Save
write_verilog $build_dir/3_3_scan.v
write_db $build_dir/3_3_scan.odb
puts "scan: wrote $build_dir/3_3_scan.odb"
