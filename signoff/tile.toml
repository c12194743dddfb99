# Tile sign-off

# Limits and bump feed points
include = ["signoff/tile.limits.toml", "signoff/tile_bumps.toml"]
name = "tile-$variant"
design = "design.json"

[vars]
variant = "base"
views = "build/slice/views"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/$variant/6_final.odb"
gds = "build/tile/$variant/6_final.gds"

# Inputs the design does not read
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte address's two low bits are ignored (interface, register port)"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc", "constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc", "constraints/tile.sdc"]

# Port budgets beyond the locked ones
# The register port's budget is open in the specification, and the constraints
# give the outside 60% of the management period each way. Test ports take the
# north inputs' budget in func, and every port keeps that budget in shift.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

# Hardened slice
[[macro]]
name = "mla_slice"
lef = "$views/mla_slice.lef"
gds = "$views/mla_slice.gds"
lib = { slow = "$views/mla_slice_SS.lib", typical = "$views/mla_slice_TT.lib", fast = "$views/mla_slice_FF.lib" }

# Memories inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and the top's chains are stitched during placement, so the RTL ties the top's scan outputs low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mrst_n"]
modes = ["func"]
reason = "outside pins, each asserted at once and released on its own clock by a sync_reset; the register bridge's own sync_reset of rst_n on mclk reaches the bridge's state machine only through the two stages of u_sync_core_running, which take its fall as well as its rise on mclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "mrst_n"]
modes = ["shift"]
reason = "test_mode, high in shift, passes each reset pin around its synchronizer so that the tester controls reset"

# Scan inputs in func mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in func, so each scan input reaches only SI pins that no register selects (floorplan and scan check, scan/inputs); tile_func.sdc cuts their setup and keeps hold"

# Register bridge
# Registers go by their instance names, since the final netlist renames
# their output nets.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_level_reg"]
gated_by = ["u_sync_manage_reset.stage_second_reg"]
reason = "request level of the four-phase handshake, brought to clk by u_sync_request; the synchronized management reset clears it at the synchronizer's input from the fall of mrst_n, before request_level itself is cleared at an mclk edge"

[[crossing]]
scheme = "reset"
from = ["u_sync_manage_reset.stage_second_reg"]
modes = ["func"]
reason = "the synchronized management reset closes the request at u_sync_request's input (request_level & manage_reset_n); its fall, at once with mrst_n and so asynchronous to clk, can only take the synchronizer's input low, and u_sync_request's two stages resolve it; it rises on mclk only after request_level has been cleared at an mclk edge in reset, so its release passes no edge to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.ack_level_reg"]
reason = "acknowledge level, brought to mclk by u_sync_ack; the core reset's assertion and release reach the bridge's mclk state machine through u_sync_core_reset and then u_sync_core_running, under the reset entry, and the core reset does not clear the acknowledge, which falls only after the request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_write_reg", "u_register_bridge.request_address[*]_reg", "u_register_bridge.request_wdata[*]_reg"]
reason = "held on mclk from before the request rises until the acknowledge returns, and read on clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.ack_rdata[*]_reg"]
reason = "held on clk from before the acknowledge rises until the request falls, and taken on mclk only once the synchronized acknowledge is high"
