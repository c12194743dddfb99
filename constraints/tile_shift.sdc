# MLA tile shift mode

# Set shift clocks
set ::tile_clk_period 10000.0
set ::tile_mclk_period 10000.0

# Hold shift on
# Read ahead of tile.sdc, so that the clock arrivals it measures see the
# clock gates as they run in this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
