include = "signoff/ioca.limits.toml"
design = "design.json"
# Timing audits search twice from each of the 1,200 port bits alone, about three seconds a bit in func and mbist,
# which takes over two hours.
patience = 4

# The build folder is the flow's own; another can be named for a trial layout (-D build=build/NAME).
[vars]
build = "build/ioca"

[files]
synth = "$build/1_synth.v"
def = "$build/8_route.def"
gds = "$build/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PORTS
# The specification's budgets stand in the limits. These add the drivers and loads of the constraints, the
# shift-mode budgets of the AXI and fabric ports, and the test pins, timed against the main clock.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "apb_rst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "mbist_start"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "mbist_done"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "mbist_fail"
output_pct = [0.0, 40.0]

# POWER
# Bumps stand on a 50 um pitch from (25, 25), VDD and VSS in a checkerboard. Each feeds its own net's M9 strap
# under its 16 um pad, modelled as three points along that strap.
[power]
sources.VDD = [
    ["M9", 22.2, 19.0],
    ["M9", 22.2, 25.0],
    ["M9", 22.2, 31.0],
    ["M9", 22.2, 119.0],
    ["M9", 22.2, 125.0],
    ["M9", 22.2, 131.0],
    ["M9", 72.2, 69.0],
    ["M9", 72.2, 75.0],
    ["M9", 72.2, 81.0],
    ["M9", 122.2, 19.0],
    ["M9", 122.2, 25.0],
    ["M9", 122.2, 31.0],
    ["M9", 122.2, 119.0],
    ["M9", 122.2, 125.0],
    ["M9", 122.2, 131.0],
    ["M9", 172.2, 69.0],
    ["M9", 172.2, 75.0],
    ["M9", 172.2, 81.0],
]
sources.VSS = [
    ["M9", 27.8, 69.0],
    ["M9", 27.8, 75.0],
    ["M9", 27.8, 81.0],
    ["M9", 77.8, 19.0],
    ["M9", 77.8, 25.0],
    ["M9", 77.8, 31.0],
    ["M9", 77.8, 119.0],
    ["M9", 77.8, 125.0],
    ["M9", 77.8, 131.0],
    ["M9", 127.8, 69.0],
    ["M9", 127.8, 75.0],
    ["M9", 127.8, 81.0],
    ["M9", 177.8, 19.0],
    ["M9", 177.8, 25.0],
    ["M9", 177.8, 31.0],
    ["M9", 177.8, 119.0],
    ["M9", 177.8, 125.0],
    ["M9", 177.8, 131.0],
]

# MACROS
# The kit's Liberty and LEF serve; the simulation models are the project's own.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift", "mbist"]
reason = "test_mode holds the reset synchronizers open, so the raw resets reach no flop in the test modes"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "an outside pin, taken into the main domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_q", "u_apb_regs.ack_q", "u_apb_rst_sync.u_stage2"]
reason = "the four-phase request and acknowledge of the APB handshake, and the APB reset seen in the main domain, each on a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_index", "u_apb_regs.command_write", "u_apb_regs.command_data", "u_apb_regs.rdata_q", "u_apb_regs.error_q"]
reason = "command and read data are held stable while the handshake's request or acknowledge is up, and are taken only behind the synchronized level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
