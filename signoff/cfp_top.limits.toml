# cfp_top: sixteen cfp_tile instances in two rows about the control spine
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 cells of top-level control

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; cfp_tile holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# slice input, clk_core; the same budget holds slice_ready
[[timing.port]]
name = "slice_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# price output, clk_core; the same budget holds price_ready
[[timing.port]]
name = "price_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# AHB-Lite slave, clk_fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained workload: last input beat to last price of a 256-node, 16-strike slice
[[goal]]
figure = "bench_slice_cycles"
max = 720

# die at RTL freeze: two rows of eight frozen tiles about the spine, channels within 12 um
[[goal]]
figure = "die_area_um2"
max = 364608.0
