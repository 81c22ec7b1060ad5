# Indigobird-DR merger tile, 1.45 GHz grade: limits from the block specification
kind = "block"
kit = "asap7"

# Size ceiling: twice the tile's first synthesized count of about 18,600 cells
# at window depth 18
cells = 38000

[limits]
# The tile's share of the 3% static drop budget in this grade; the top holds
# the other 2.25%
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6897
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# Outline at the starting utilization of 68%: about 5,220 um2 of die
[[goal]]
figure = "die_area_um2"
max = 5300
