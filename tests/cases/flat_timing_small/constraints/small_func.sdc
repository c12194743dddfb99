# Small case func mode

# Set func clock
set ::small_period 300.0
