# Slice func mode

# Hold scan off
# Read ahead of slice.sdc, so that the clock arrivals it measures see the
# clock gates as they run in this mode.
set_case_analysis 0 [get_ports scan_en]
