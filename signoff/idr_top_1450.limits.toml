# Indigobird-DR top level, 1.45 GHz grade: limits from the block specification
kind = "block"
kit = "asap7"

# Size ceiling: twice the top's own synthesized count of about 73,000 cells,
# tiles and SRAMs excluded
cells = 146000

[limits]
# The top's share of the 3% static drop budget in this grade; each tile holds
# the other 0.75%
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM at its read-every-cycle power, 4 mW at 1.35 GHz scaled to 1.45 GHz
macro_mw.fakeram_256x64 = 4.3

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

# Fitter links, west edge
[[timing.port]]
name = "fit*"
modes = ["func"]
input_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Output links to the vertexing block, east edge
[[timing.port]]
name = "vtx*"
modes = ["func"]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained rate of one candidate per cycle on every tile
[[goal]]
figure = "bench_stream_slot_rate"
min = 1.0

# The grade is a drop-in for release 1.2: its outline of 204.66 x 412.56 um
[[goal]]
figure = "die_area_um2"
max = 84500
