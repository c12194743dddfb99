# Slice timing model settings

# Leave ports undriven
# Read ahead of slice.sdc. write_timing_model would otherwise count the
# driving cell into every arc, which the top then counts again.
set ::slice_port_driver ""
