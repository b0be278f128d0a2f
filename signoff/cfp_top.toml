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
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement. The RTL only passes each chain through its tile and ties the fabric chain straight through."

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
  "u_cfg_cdc.ack_q*",
  "u_cfg_cdc.config_valid_q*",
  "u_slice_ctrl.busy_q*",
  "u_cfg_cdc.error_request_q*",
  "u_cfg_cdc.error_ack_q*",
  "u_cfg_cdc.slice_gray_q*",
  "u_cfg_cdc.price_gray_q*",
]
reason = "request and acknowledge of the two four-phase handshakes, status levels, and counters in Gray code that change by at most one bit a core cycle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_n_q*", "u_cfg_cdc.held_u_q*"]
reason = "the grid pair is held from one fabric cycle before the request until the acknowledge has fallen, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.error_hold_q*"]
reason = "the error flags are held from the request until the acknowledge returns, and the fabric loads them on the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave answers every transfer alike, whatever its burst, protection and lock, as AHB-Lite allows"

[[macro]]
name = "cfp_tile"
lef = "build/cfp_tile/views/cfp_tile.lef"
gds = "build/cfp_tile/final.gds"
lib = { slow = "build/cfp_tile/views/cfp_tile_ss.lib", typical = "build/cfp_tile/views/cfp_tile_tt.lib", fast = "build/cfp_tile/views/cfp_tile_ff.lib" }
