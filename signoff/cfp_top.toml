include = "signoff/cfp_top.limits.toml"
design = "designs/cfp_top.json"

[files]
synth = "build/cfp_top/synth.v"
def = "build/cfp_top/final.def"
gds = "build/cfp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfp_top.shift.sdc"]

# scan ports in shift (Integration notes, Port budgets)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# functional ports in shift: held by the tester, given half the 10 ns shift period like the scan ports
[[timing.port]]
name = "slice_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "price_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement. The RTL only passes each chain through its tile and ties the fabric chain straight through, and the top's part of each chain follows its tile's."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asserted asynchronously and released through cfp_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

# configuration handshake, status levels, error flags and counters
[[crossing]]
scheme = "synchroniser"
from = [
  "u_cfg_cdc.request_q*",
  "u_fabric_reset_sync.sync_q2*",
  "u_cfg_cdc.ack_q*",
  "u_cfg_cdc.config_valid_q*",
  "u_slice_ctrl.busy_q*",
  "u_cfg_cdc.error_request_q*",
  "u_cfg_cdc.error_ack_q*",
  "u_cfg_cdc.slice_gray_q*",
  "u_cfg_cdc.price_gray_q*",
]
reason = "requests and acknowledges of the four-phase handshakes (two channels for the grid pair, one for the error flags), the fabric's reset level, status levels, and counters in Gray code whose words change in at most one bit a core cycle, a core reset included"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_n_q*", "u_cfg_cdc.held_u_q*"]
reason = "the grid pair changes only as a request starts, one fabric cycle ahead of it, and only while the core holds no request that it could still load. The core loads it on a synchronized request that it has not acknowledged, out of its own reset and with the fabric out of reset. A fabric reset drops the requests but keeps the pair, and no request starts before that reset ends, at least 24 core cycles later."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.error_hold_q*"]
reason = "the error flags are held from the request until the acknowledge returns, and the fabric loads them on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan_en holds every scan multiplexer on its functional input in this mode, so a scan input changes no register here; the shift mode times the scan ports against clk_core"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike, whatever its burst, protection and lock, as AHB-Lite allows, and a sequential transfer like a non-sequential one, so only htrans[1] tells a transfer from an idle or busy cycle"

[[allow]]
what = "constant_output"
names = ["price_data[33]", "price_data[34]", "price_data[35]", "price_data[36]", "price_data[37]", "price_data[38]", "price_data[39]", "price_data[40]", "price_data[41]", "price_data[42]", "price_data[43]", "price_data[44]", "price_data[45]", "price_data[46]", "price_data[47]", "price_data[48]", "price_data[49]", "price_data[50]", "price_data[51]"]
reason = "bits 51 to 33 of the price word are 0 (Interface, Price output)"

[[macro]]
name = "cfp_tile"
lef = "build/cfp_tile/views/cfp_tile.lef"
gds = "build/cfp_tile/final.gds"
lib = { slow = "build/cfp_tile/views/cfp_tile_ss.lib", typical = "build/cfp_tile/views/cfp_tile_tt.lib", fast = "build/cfp_tile/views/cfp_tile_ff.lib" }

[[coverage.exclude]]
module = "cfp_cordic"
text = ["if (value > 28'sd524287) begin", "end else if (value < -28'sd524288) begin", "if (value > 28'sd8388607) begin", "end else if (value < -28'sd8388608) begin"]
reason = "the ingress sends every E within -126 to 127 (Δu -18 to 1), so a LOG or LOGR result stays within ±89 and a KLOG result within ±28.1 turns, inside the ±128 and ±32 of their formats. The exponential results fit 20 bits after range reduction, because |r'| ≤ ln 2/2 bounds them by 2^18·√2. The tile bench reaches both saturations with E fields of 255 and -256."

[[coverage.exclude]]
module = "cfp_cma"
text = ["(diag_2 ? a2_other[19:0] : a2_other[39:20])"]
reason = "the tile gives a fused operation's second product only NONE, CONJ_B, CONJ_A or NEGATE (D2S, W1 and LL), so second_modifiers_q[DIAG] is 0 from the first issue on and the diagonal select of the second product is never taken"

[[coverage.exclude]]
module = "cfp_tile"
text = ["if (cordic_scaled) begin"]
reason = "cordic_op holds only codes that the sequencer issues to the CORDIC (LU, LD2, TDV, DS, E, LQ, G, FIN, the prologue operations 18 to 23 and 26, and KLOG), or 0 when nothing issues. Every one of these that reaches the default arm is a scaled logarithm (18 to 23)"

# design review rows 12 to 15, each fix undone
[[fault]]
patch = "tests/faults/review_row12_admission.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/review_row13_skid_depth.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/review_row14_lone_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/review_row14_pair_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/review_row14_ready_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/review_row15_grid_pair.patch"
fails = "bench"

# reset assertion at the gated ports, with rst_core_n arriving 2 ns late
[[fault]]
name = "reset_assertion_late"
build = "printf 'set_input_delay 2000 -clock clk_core [get_ports rst_core_n]\\n' >> constraints/cfp_top.func.sdc"
command = "make --no-print-directory reset-assertion-top"
says = "reset assertion: FAIL (2 failed)"
release = true
needs = ["build/cfp_top/orfs/results/asap7/cfp_top/base/6_final.odb", "build/cfp_top/orfs/results/asap7/cfp_top/base/6_final.spef"]

# power targets of revision 1.2 (Specification, Power): release 1.1 drew 289.4 mW, 10.66 mW of it in the
# top's own logic
[[goal]]
figure = "power_mw"
max = 261.5

[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.7
