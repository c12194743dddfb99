# MLA tile func mode

# Hold test off
# Read ahead of tile.sdc, so that the clock arrivals it measures see the
# clock gates as they run in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
