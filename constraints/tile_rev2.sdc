# MLA tile port revision

# Set revised budgets
# Read ahead of tile.sdc, with or without a mode file.
set ::tile_wgt_input_delay 440.0
set ::tile_lat_output_delay 450.0
