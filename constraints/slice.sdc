# Slice constraints
# Times in ps, capacitances in fF.

# Mode settings
# The mode files read ahead of this one (slice_func.sdc, slice_shift.sdc,
# slice_model.sdc) may set these. The defaults are the flow's, which leave
# scan_en free so that shift paths behind clock gates are timed and repaired.
foreach {name value} {
    clk_period 833.3
    port_driver BUFx4_ASAP7_75t_R
} {
    if {![info exists ::slice_$name]} { set ::slice_$name $value }
}

# Core clock
create_clock -name clk -period $::slice_clk_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Drivers and loads
if {$::slice_port_driver ne ""} {
    set_driving_cell -lib_cell $::slice_port_driver -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAM models are typical only, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Port budgets
# The top registers the far end of every slice port, so the outside of a port
# path is a top register and its wire along the spine. That wire gets 40% of
# the period in each direction, and the slice keeps the rest for its own port
# register and buffers. The minimum delays assume nothing outside, so hold
# across the edge is closed inside the slice.
set port_budget [expr {0.4 * $::slice_clk_period}]
set_input_delay {*}$core_edge -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$core_edge -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core_edge -max $port_budget [all_outputs]
set_output_delay {*}$core_edge -min 0.0 [all_outputs]
