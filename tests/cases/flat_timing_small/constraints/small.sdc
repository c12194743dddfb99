# Small case constraints

# Clock
create_clock -name clk -period $::small_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 100.0 [get_ports data_in]
set_input_delay {*}$core_edge -min 40.0 [get_ports data_in]
set_output_delay {*}$core_edge -max 100.0 [get_ports data_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports data_out]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
