# Slice synthesis

yosys -import
source [file join [file dirname [info script]] .. common platform.tcl]

set top $::env(SLICE_TOP)
set build_dir $::env(SLICE_BUILD)
set rtl_files $::env(SLICE_RTL_FILES)

# Read cells and SRAMs as black boxes
set synth_libs [liberty_files $slow_corner]
foreach lib [concat $synth_libs $sram_libs] {
  read_liberty -lib $lib
}

# Read RTL
puts "synth: reading [llength $rtl_files] RTL files for $top"
read_slang --top $top --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# Map register arrays to flops
# Map them before synth's memory passes. Those drop a bit that every write
# leaves at 0, and memory_map then numbered the word's other flops from 0,
# one below the RTL bit that each holds.
yosys proc
flatten
memory_collect
memory_map

# Elaborate and flatten
# Multipliers are Booth encoded here. The kit's adder cells are left to ABC, since their map was slow.
synth -top $top -flatten -booth -noabc -run :fine

# Keep registers that are loaded with a constant
# Without -keepdc, opt_dff replaces such a register by its constant, because
# its start value is free. Sign-off's rtl check then finds no partner for one
# loaded with 1 and cannot prove the SRAM address bits that it reaches.
opt -fast -full -keepdc
opt -full -keepdc

# Map carry chains to Kogge-Stone prefix trees
# The default Brent-Kung tree left the FP32 adders' near-path subtract
# about 20 cells deep after ABC, and it bounded the slice's setup slack.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc

# Merge copied flops
# -keepdc also stops opt_merge from merging flops, so it runs again without it.
opt_merge
opt_expr -full
opt_clean

# Check hierarchy and drivers
hierarchy -check
check

# Name flops after their registers
# Split buses first, so that every flop is named after the bit that it drives.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the base Vt
# Only DFFHQNx* has a scan twin, so DFFHQx4 stays out.
set dff_dont_use {}
foreach pattern $synth_dont_use_cells {
  lappend dff_dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [liberty_files $slow_corner L] end] {*}$dff_dont_use
opt

# Map logic for delay over every Vt
set abc_delay_ps $::env(SLICE_ABC_DELAY_PS)
set abc_constraints $build_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell $port_driver_cell"
puts $constraints_file "set_load 4"
close $constraints_file
set abc_libs {}
foreach lib $synth_libs {
  lappend abc_libs -liberty $lib
}
setundef -zero
abc -D $abc_delay_ps -constr $abc_constraints {*}$abc_libs {*}$dff_dont_use
opt_clean

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and report
check -assert -mapped
set stat_libs {}
foreach lib [concat $synth_libs $sram_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_libs

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
