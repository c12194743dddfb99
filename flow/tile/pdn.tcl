# MLA tile power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails follow the rows on M1 and M2. M5 and M6 stop at the slices, and M7
# crosses them to reach their M6 supply pins. The M9 straps are the tile's
# supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to M7 at the deck's via spacing
# pdngen's default arrays put V6 cuts 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Mesh on M8 and M9
# The bumps land on M9, which is as thin as M7, so both layers are filled
# close to the deck's limits: straps of 1.8 um, under its 2 um maximum and
# the 1.805 um above which M8 wants two cuts a via, 1.2 um apart. Each bump
# pad then lies over at least four straps and four M8 crossings of its rail.
# The M8 to M9 via arrays are spread too, or their cuts break the GDS check.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give M8 and M9 a resistance
# The platform leaves them without one, which stops power grid analysis
# (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Slice supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mla_slice \
  -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
