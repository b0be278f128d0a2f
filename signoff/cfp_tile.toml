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

[[allow]]
what = "unread_input"
names = ["bcast_data[49]", "bcast_data[50]", "bcast_data[51]", "bcast_data[52]", "bcast_data[53]", "bcast_data[54]", "bcast_data[55]", "bcast_data[56]", "bcast_data[57]", "bcast_data[58]", "bcast_data[59]", "bcast_data[60]", "bcast_data[61]", "bcast_data[62]", "bcast_data[63]"]
reason = "bits 63 to 49 of the broadcast word are zero (Specification, Broadcast word), and the tile reads only bits 48 to 0"

[[coverage.exclude]]
module = "cfp_cma"
text = ["(diag_2 ? a2_other[19:0] : a2_other[39:20])"]
reason = "the tile gives a fused operation's second product only NONE, CONJ_B, CONJ_A or NEGATE (D2S, W1 and LL), so second_modifiers_q[DIAG] is 0 from the first issue on and the diagonal select of the second product is never taken"

[[coverage.exclude]]
module = "cfp_tile"
text = ["if (cordic_scaled) begin"]
reason = "cordic_op holds only codes that the sequencer issues to the CORDIC (LU, LD2, TDV, DS, E, LQ, G, FIN, the prologue operations 18 to 23 and 26, and KLOG), or 0 when nothing issues. Every one of these that reaches the default arm is a scaled logarithm (18 to 23)"
