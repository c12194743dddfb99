# Slice sign-off

include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[vars]
build = "build/slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc", "constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc", "constraints/slice.sdc"]

# Port budgets
# The top registers the far end of every slice port, and the wire along the
# spine takes 40% of the period each way.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and chains are stitched during placement, so the RTL ties the scan outputs low"

# SRAM power
# The SRAM models are typical only and carry no power, so each instance takes
# the specification's estimate.
[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram_256x64 = 5.0
