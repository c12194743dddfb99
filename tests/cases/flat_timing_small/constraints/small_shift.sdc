# Small case shift mode

# Set shift clock
set ::small_period 10000.0
