# Indigobird-DR top level after the error flag clear ECO: the top's limits from the block specification
kind = "block"
kit = "asap7"

# Size ceiling: twice the top's own synthesized count of about 73,000 cells,
# tiles and SRAMs excluded
cells = 146000

[limits]
# The top's share of the 3% static drop budget; each tile holds the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM at its read-every-cycle power, for IR analysis
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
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

# Outline of about 2:1 holding eight tiles at 68% starting utilization, channels
# of at most 12 um and the two SRAM strips: about 86,000 um2 of die
[[goal]]
figure = "die_area_um2"
max = 88000
