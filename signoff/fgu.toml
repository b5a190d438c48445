# Lumbini-FGU sign-off configuration
include = "signoff/fgu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/base/fgu.v"
def = "build/flow/results/asap7/fgu/base/6_final.def"
gds = "build/flow/results/asap7/fgu/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fgu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fgu_capture.sdc"]

# The fast clocks keep running in shift for the controllers' own
# synchronizers and pulse counters, which the specification's limits leave
# without a shift entry.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_tx"
modes = ["shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement"
