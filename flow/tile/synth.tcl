# MLA tile synthesis

yosys -import
source [file join [file dirname [info script]] .. common platform.tcl]

set build_dir $::env(TILE_BUILD)
set rtl_files $::env(TILE_RTL_FILES)
set slice_liberty $::env(TILE_SLICE_LIB)

# Read cells and the slice
# The slice is hardened on its own, so its Liberty view stands in the top as
# a black box with the slice's ports.
set synth_libs [liberty_files $slow_corner]
foreach lib [concat $synth_libs [list $slice_liberty]] {
  read_liberty -lib $lib
}

# Read RTL
# Assertions serve the testbench, and read_slang cannot map the temporal ones.
puts "tile synth: reading [llength $rtl_files] RTL files for mla_tile"
read_slang --top mla_tile --ignore-assertions {*}$rtl_files
hierarchy -check -top mla_tile
select -assert-count 8 t:mla_slice

# Keep the flops of kept registers
# Keep on a wire does not stop opt_merge from merging equal flops, so the
# spine's register copies marked keep in the RTL pass it to their flops.
yosys proc
select -set kept_flops w:* a:keep %i %ci1:+\[Q\] t:*dff* %i
select -assert-min 1 @kept_flops
setattr -set keep 1 @kept_flops
select -count @kept_flops

# Elaborate and flatten
synth -top mla_tile -flatten -booth -noabc -run :fine

# Map carry chains to Kogge-Stone prefix trees
# As in the slice, the default Brent-Kung tree leaves ABC a rippled chain.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top mla_tile -flatten -booth -noabc -run fine:check

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the base Vt
set dff_dont_use {}
foreach pattern $synth_dont_use_cells {
  lappend dff_dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [liberty_files $slow_corner L] end] {*}$dff_dont_use
opt

# Map logic for delay over every Vt
# ABC times the logic between registers alone, so its target is the logic's
# share of the period, as in the slice: less uncertainty, clock to output,
# setup and the late derate.
set abc_delay_ps $::env(TILE_ABC_DELAY_PS)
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
tee -q -o $build_dir/synth_stat.json stat -json

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "tile synth: wrote $build_dir/synth.v"
