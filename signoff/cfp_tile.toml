include = "signoff/cfp_tile.limits.toml"
design = "designs/cfp_tile.json"

[files]
synth = "build/cfp_tile/synth.v"
def = "build/cfp_tile/final.def"
gds = "build/cfp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfp_tile.shift.sdc"]

# port budgets: every port is registered on both sides of the boundary, so each side gets half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement. The RTL ties scan_out low."
