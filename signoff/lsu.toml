include = "signoff/lsu.limits.toml"
design = "design.json"
patience = 3

# The build folder, which a trial run of another layout sets with -D build=FOLDER
[vars]
build = "build/lsu"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# Hold margin for chip-level timing
# Chip-level timing of a flat top reads hold inside a block 4 to 6 ps worse than the block's own run,
# so the block keeps at least 10 ps of hold in every mode and corner (the flow's hold repair on the
# routed database aims at 18 ps).
[[goal]]
figure = "hold_slack_ns"
min = 0.010
