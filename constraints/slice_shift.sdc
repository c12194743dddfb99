# Slice shift mode

# Set shift clock
set ::slice_clk_period 10000.0

# Hold shift on
# Read ahead of slice.sdc, so that the clock arrivals it measures see the
# clock gates as they run in this mode.
set_case_analysis 1 [get_ports scan_en]
