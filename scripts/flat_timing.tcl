# Flat tile timing

# Settings come from scripts/flat_timing.py, one run a mode and corner.
set corner $::env(FLAT_TIMING_CORNER)
set mode $::env(FLAT_TIMING_MODE)
set report_dir $::env(FLAT_TIMING_REPORTS)
puts "flat_timing: mode $mode, corner $corner, reports in $report_dir"

# Read Liberty
# The SRAM views are typical only, so every corner reads the same one.
source $::env(FLAT_TIMING_PLATFORM)
suppress_msg 1212
puts "flat_timing: reading Liberty of corner $corner"
foreach lib [concat [liberty_files $corner] $sram_libs] {
    if {![file exists $lib]} { error "missing Liberty file $lib" }
    read_liberty $lib
}

# Read both netlists
# The block's netlist is read ahead of the top's, so that every block
# instance links to the block's cells and not to a black box.
set block $::env(FLAT_TIMING_BLOCK)
set top $::env(FLAT_TIMING_TOP)
puts "flat_timing: reading $::env(FLAT_TIMING_BLOCK_NETLIST)"
read_verilog $::env(FLAT_TIMING_BLOCK_NETLIST)
puts "flat_timing: reading $::env(FLAT_TIMING_TOP_NETLIST)"
read_verilog $::env(FLAT_TIMING_TOP_NETLIST)
link_design $top

# Record the link
set values [open $report_dir/values.txt w]
puts $values "section link"
puts $values "top $top"
set block_instances {}
foreach instance [get_cells -hierarchical -filter "ref_name == $block"] {
    set name [get_full_name $instance]
    if {[get_property $instance is_hierarchical]} {
        puts $values "block_instance $name linked"
        lappend block_instances $name
    } else {
        puts $values "block_instance $name unlinked"
    }
}
set leaf_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    incr leaf_count
    if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
puts $values "leaf_instances $leaf_count"
puts $values "no_liberty_count [llength $unlinked]"
foreach name [lrange $unlinked 0 19] { puts $values "no_liberty $name" }
puts "flat_timing: linked $top, [llength $block_instances] instances of $block, $leaf_count leaf cells"

# Read parasitics
# Each block instance reads the block's own SPEF under its instance path.
proc read_parasitics {file path} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    sta::set_path_divider /
}

puts $values "section parasitics"
set top_spef $::env(FLAT_TIMING_TOP_SPEF)
set block_spef $::env(FLAT_TIMING_BLOCK_SPEF)
puts "flat_timing: reading $top_spef"
read_parasitics $top_spef ""
puts $values "spef top $top_spef"
foreach name $block_instances {
    puts "flat_timing: reading $block_spef for $name"
    read_parasitics $block_spef $name
    puts $values "spef $name $block_spef"
}

# Report the annotation
sta::redirect_file_begin $report_dir/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# Count each unannotated driver's loads
# A driver whose net has no load has no wire for the extractor to write, so
# it is counted apart and cannot hide a missing net that reaches a pin.
puts $values "section unannotated"
set report [open $report_dir/annotation.rpt r]
while {[gets $report line] >= 0} {
    if {![string match " *" $line] || [string trim $line] eq ""} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        if {![llength [get_ports -quiet $name]]} {
            puts $values "driver $name unknown"
            continue
        }
        set net [get_nets -quiet $name]
    }
    # Count nothing for an unconnected pin, whose net reads as NULL
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts $values "driver $name $loads"
}
close $report

# Set the mode's variables
# The clock tree is built, so the SDC's port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
foreach {name value} $::env(FLAT_TIMING_MODE_VARS) {
    set ::$name $value
    set ::env($name) $value
}
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner

# Narrow the registers to the top's own
# The top's own run sees each block as a macro, whose registers the mean clock
# arrival leaves out. Here the blocks' registers are in the design, so while
# the SDC is read the register list drops them, and the port budgets count
# from the same registers as in the top's own run.
set block_names [dict create]
foreach name $block_instances { dict set block_names $name 1 }
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set found {}
    foreach object [::sta::flat_all_registers {*}$args] {
        set parent [lindex [split [get_full_name $object] /] 0]
        if {![dict exists $::block_names $parent]} { lappend found $object }
    }
    return $found
}

# Read constraints
foreach sdc $::env(FLAT_TIMING_SDC) {
    puts "flat_timing: reading $sdc"
    source $sdc
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

# Propagate clocks
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Derate the SRAMs
# The block's SDC gives its typical-only SRAM views a 10% derate, and only the
# top's SDC is read here, so the same derate is set again.
set sram_cells [get_lib_cells -quiet */fakeram_256x*]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Set analysis options
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Reread parasitics
# A load set by the SDC after the first read is timed wrongly until the SPEF
# is read again.
read_parasitics $top_spef ""
foreach name $block_instances {
    read_parasitics $block_spef $name
}

# Record the port reference pins
puts $values "section reference"
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts $values "reference $clock $pin"
}

# Report setup and hold
set path_count $::env(FLAT_TIMING_PATHS)
foreach {side section} {max setup min hold} {
    puts "flat_timing: timing $section"
    puts $values "section $section"
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        puts $values "worst_slack_ns none"
    } else {
        puts $values [format "worst_slack_ns %.4f" [expr {$worst * 1e9}]]
    }
    puts $values [format "total_negative_slack_ns %.4f" [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        set slack [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e9}]
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        puts $values [format "path %.4f %s %s" $slack $end $start]
    }

    sta::redirect_file_begin $report_dir/$section.rpt
    report_checks -path_delay $side -group_path_count $path_count -fields {slew cap input_pins} -digits 3
    sta::redirect_file_end
}

puts $values "end"
close $values
puts "flat_timing: done"
