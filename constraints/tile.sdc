# MLA tile constraints

# Mode settings
# The mode files read ahead of this one (tile_func.sdc, tile_shift.sdc,
# tile_rev2.sdc) may set these before it; the defaults are the base func values.
foreach {name value} {
    clk_period 833.3
    mclk_period 4000.0
    wgt_input_delay 330.0
    lat_output_delay 375.0
} {
    if {![info exists ::tile_$name]} { set ::tile_$name $value }
}

# Clocks
create_clock -name clk -period $::tile_clk_period [get_ports clk]
create_clock -name mclk -period $::tile_mclk_period [get_ports mclk]
set_clock_uncertainty -setup 25.0 [get_clocks {clk mclk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk mclk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set management_edge [at_mean_arrival mclk]

# Weight stream in
set weight_inputs [get_ports {wgt_data[*] wgt_scale[*] wgt_valid}]
set_input_delay {*}$core_edge -max $::tile_wgt_input_delay $weight_inputs
set_input_delay {*}$core_edge -min 0.0 $weight_inputs
set_output_delay {*}$core_edge -max 375.0 [get_ports wgt_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports wgt_ready]

# Activation in
set activation_inputs [get_ports {act_data[*] act_scale[*] act_valid}]
set_input_delay {*}$core_edge -max 330.0 $activation_inputs
set_input_delay {*}$core_edge -min 0.0 $activation_inputs
set_output_delay {*}$core_edge -max 375.0 [get_ports act_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports act_ready]

# Latent out
set latent_outputs [get_ports {lat_data[*] lat_valid}]
set_output_delay {*}$core_edge -max $::tile_lat_output_delay $latent_outputs
set_output_delay {*}$core_edge -min 0.0 $latent_outputs
set_input_delay {*}$core_edge -max 330.0 [get_ports lat_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports lat_ready]

# Register port
# The specification leaves this budget open. The outside gets 60% of the
# management period each way, because the port comes from far across the
# chip, and the tile's own path from pin to register needs well under 1 ns.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$management_edge -max 2400.0 $register_inputs
set_input_delay {*}$management_edge -min 0.0 $register_inputs
set_output_delay {*}$management_edge -max 2400.0 $register_outputs
set_output_delay {*}$management_edge -min 0.0 $register_outputs

# Scan and test
# scan_en and test_mode stay free here, so that shift paths through clock
# gates are timed and repaired; the mode files hold them by case analysis.
# They count from clk with the north inputs' budget, so their paths to the
# mclk flops fall under the crossing bound below. The core chains take the
# same budget, and chain 32 is on mclk with the register port's.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 330.0 $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 32} continue
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set management_scan_in [get_ports {scan_in[32]}]
set management_scan_out [get_ports {scan_out[32]}]
set_input_delay {*}$core_edge -max 330.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 375.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$management_edge -max 2400.0 $management_scan_in
set_input_delay {*}$management_edge -min 0.0 $management_scan_in
set_output_delay {*}$management_edge -max 2400.0 $management_scan_out
set_output_delay {*}$management_edge -min 0.0 $management_scan_out

# Crossings between clk and mclk
# The register bridge holds each word from before its request toggles until
# the answer has come back through a two-stage synchronizer, so one core
# period bounds the skew of every crossing bit against its qualifier. Hold
# between the asynchronous clocks has no meaning and is cut.
set_max_delay $::tile_clk_period -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk]
set_max_delay $::tile_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mclk]

# Raw resets
# rst_n and mrst_n are asynchronous. Each takes a zero input delay on its own
# domain, so that every input is clocked, and is bounded by one period of
# that domain to its synchronizer. To the handshake outputs that it gates at
# the port, the bound is one period from pin to pin: the output's own delay
# is added back, because the reset pin has no edge for the outside to time,
# and the tree's latency is left out, since neither pin sees it. The input
# delays count from the ideal edge, not from the mean arrival: a reference
# pin would add the tree's latency at the reset pin, which
# -ignore_clock_latency does not take out (-518.2 ps at lat_valid after the
# tree).
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock mclk 0.0 [get_ports mrst_n]
set_max_delay $::tile_clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay [expr {$::tile_clk_period + 375.0}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports {wgt_ready act_ready}]
set_max_delay [expr {$::tile_clk_period + $::tile_lat_output_delay}] -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_ports lat_valid]
set_false_path -hold -from [get_ports rst_n]

# Core synchronizer to the gated handshakes
# Its output falls only with the pin, on the reset arc timed above, and
# rises on a clk edge only as the core leaves reset, while the ready flops
# that it gates are still clear for one more edge (assertion release_hidden
# in the port strip). No clocked change of it reaches a port, so its clock
# pin's paths to the three ports are cut.
set_false_path -from [get_cells u_sync_core_reset.stage_second_reg] \
  -to [get_ports {wgt_ready act_ready lat_valid}]
set_max_delay $::tile_mclk_period -ignore_clock_latency -from [get_ports mrst_n] -to [get_clocks mclk]
set_max_delay [expr {$::tile_mclk_period + 2400.0}] -ignore_clock_latency -from [get_ports mrst_n] \
  -to [get_ports reg_ack]
set_false_path -hold -from [get_ports mrst_n]

# On-chip variation
# The slices have a view at every corner, so no instance takes the wider
# derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
