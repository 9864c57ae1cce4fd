# Oarlock-SWP, base revision
include = ["signoff/oarlock.limits.toml", "signoff/oarlock.bumps.toml"]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/oarlock/synth/synth.v"
def = "build/oarlock/6_final.def"
gds = "build/oarlock/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and each enters only its two-flop synchronizer"

# Scan ports in functional mode. The specification gives them a budget only in
# shift. In func they stay timed, at half the core period, so that no path from
# or to them is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
