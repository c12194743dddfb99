# MLA tile func mode

# Hold test off
# Read ahead of tile.sdc, so that the clock arrivals it measures see the
# clock gates as they run in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan inputs carry no data in this mode
# Each scan input reaches only the SI pins of scan flops, directly or
# through a slice's scan input, and scan_en is 0 here, so no register takes
# it in. The floorplan and scan check proves that fan-out at both levels
# (scan/inputs). The slices' views carry the scan input arcs of shift mode
# as well, so the setup check is cut. The hold check stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
