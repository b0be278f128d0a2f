include = "signoff/cfp_tile.limits.toml"
design = "designs/cfp_tile.json"

# the layout judged; an earlier stage's DEF estimates power before routing (make power-estimate-tile)
[vars]
layout_def = "build/cfp_tile/final.def"

[files]
synth = "build/cfp_tile/synth.v"
def = "$layout_def"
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

# the project's own checks, each on one damaged input
[[fault]]
name = "scan_shift_enable_tied"
build = "make --no-print-directory build/scan/cfp_tile_place.v && python3 scripts/scan_shift.py mutate --top cfp_tile --netlist build/scan/cfp_tile_place.v --platform $FLOW_HOME/platforms/asap7 --chain 1 --position 1000 --kind enable --output build/scan/cfp_tile_enable.v && mv build/scan/cfp_tile_enable.v build/scan/cfp_tile_place.v"
command = "make --no-print-directory scan-shift-tile"
says = "scan shift: FAIL, 4 chains of cfp_tile"
needs = ["build/cfp_tile/orfs/results/asap7/cfp_tile/base/3_place.odb"]

[[fault]]
name = "four_state_psum_valid_reset"
build = '''sed -i "/psum_valid  <= 1'b0;/d" rtl/cfp_strike_acc.sv && ! grep -q "psum_valid  <= 1'b0;" rtl/cfp_strike_acc.sv'''
command = "make --no-print-directory four-state-tile"
says = "four-state: FAIL"

[[fault]]
name = "placed_checks_unmatched_port"
build = "sed -i 's/get_ports scan_en]/get_ports scan_enable]/' constraints/cfp_tile.func.sdc && grep -q scan_enable constraints/cfp_tile.func.sdc"
command = "make --no-print-directory check-placed-tile CHECK_PLACED_NEEDS="
says = "placed checks: FAIL"
needs = ["build/cfp_tile/orfs/results/asap7/cfp_tile/base/3_place.odb"]

[[fault]]
name = "floorplan_routing_layer"
build = "sed -i 's/^export MAX_ROUTING_LAYER = M6$/export MAX_ROUTING_LAYER = M7/' flow/cfp_tile/config.mk && grep -q 'MAX_ROUTING_LAYER = M7' flow/cfp_tile/config.mk"
command = "make --no-print-directory check-floorplan-tile CHECK_PLACED_NEEDS="
says = "floorplan check: FAIL (1 failed)"
needs = ["build/cfp_tile/orfs/results/asap7/cfp_tile/base/3_place.odb"]

[[fault]]
name = "flat_timing_short_period"
build = "sed -i 's/-period 937.5 /-period 900 /' constraints/cfp_tile.func.sdc && grep -q -- '-period 900 ' constraints/cfp_tile.func.sdc"
command = "make --no-print-directory flat-timing-tile CHECK_CORNERS=SS FLAT_MODES=func"
says = "FAIL negative register_setup slack"
release = true
needs = ["build/cfp_tile/orfs/results/asap7/cfp_tile/base/6_final.v", "build/cfp_tile/orfs/results/asap7/cfp_tile/base/6_final.spef"]

[[fault]]
name = "layout_targets_bitslice_site"
build = '''sites=build/cfp_tile/orfs/results/asap7/cfp_tile/base/bitslice_sites.tsv && awk -F'\t' -v OFS='\t' 'NR == 2 { $2 += 20000 } { print }' $sites > $sites.moved && mv $sites.moved $sites'''
command = "make --no-print-directory layout-targets-tile CHECK_CORNERS=SS"
says = "layout targets (layout): FAIL (1 failed)"
release = true
needs = ["build/cfp_tile/orfs/results/asap7/cfp_tile/base/6_final.odb", "build/cfp_tile/orfs/results/asap7/cfp_tile/base/6_final.spef"]

# power targets of revision 1.2 (Specification, Power): release 1.1 drew 17.42 mW and 32.70 nJ in the workload
[[goal]]
figure = "workload_energy_nj"
max = 29.43

[[goal]]
figure = "power_mw"
max = 15.68
