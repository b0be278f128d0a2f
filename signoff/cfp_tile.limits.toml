# cfp_tile: the hardened tile, instantiated sixteen times by cfp_top
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000-cell tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% rail budget; cfp_top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: 57% starting utilization of the frozen tile's cells, aspect 1:1.5
[[goal]]
figure = "die_area_um2"
max = 19575.1
