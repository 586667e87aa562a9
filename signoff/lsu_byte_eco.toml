include = "signoff/lsu_byte_eco.limits.toml"
design = "designs/lsu_byte_eco.json"
patience = 3

# The byte sign ECO database and the synthesized RTL with both ECOs' patches
[files]
synth = "build/lsu_byte_eco/1_synth.v"
odb = "build/lsu_byte_eco/6_final.odb"
gds = "build/lsu_byte_eco/6_final.gds"

# SRAM macros
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode, timed like the other south ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# Port budgets in shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "rp_rst_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives each reset pin straight to its domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer on its own clock"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_rp_bridge.request_level_reg", "u_regs.acknowledge_level_reg"]
reason = "the four-phase request and acknowledge levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rp_bridge.request_write_reg", "u_rp_bridge.request_addr*", "u_rp_bridge.request_wdata*", "u_regs.read_data*"]
reason = "the request fields are held while the request level is high, and the read data is held from the access until the next one, so each is used only after its qualifying level has passed a synchronizer"

# Kept from the released ECO database
# A metal-only change: the same cells, masters and places, fill included, and the supply layers above
# the signal layers with their vias.
[frozen]
start = "build/lsu_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

# No cell added
[[goal]]
figure = "cells_added"
max = 0

# Instances added or changed, under 1%
# The frozen check counts no rewired cell, so this figure stays at 0 for a rewire. The share of
# rewired cells, spares and start cells alike, is judged by the instance-change check of make
# byte-eco-checks against the same 1%.
[[goal]]
figure = "eco_instance_change_pct"
value = "100.0 * (cells_added + cells_resized + cells_removed + cells_moved) / placed_cells"
max = 0.99

# Hold margin for chip-level timing
# Chip-level timing of a flat top reads hold inside a block 4 to 6 ps worse than the block's own run,
# so the block keeps at least 10 ps of hold in every mode and corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.010
