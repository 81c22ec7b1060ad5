# ----------------------------------------------------------------------------
# idr_tile.toml : sign-off configuration of the merger tile
# ----------------------------------------------------------------------------

include = "signoff/idr_tile.limits.toml"
design  = "designs/idr_tile.json"

[files]
synth = "build/idr_tile/synth/idr_tile.v"
def   = "build/idr_tile/eco/idr_tile.def"
gds   = "build/idr_tile/views/idr_tile.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/idr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idr_tile_shift.sdc"]

# ============================================================================
# Port budgets from the top floorplan
# ============================================================================

# The clock spine ends in a clock buffer at the pin
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

# SRAM clock to output with its derate, then the top's feeder multiplexer;
# at least a reader's header register and its inverter at FF
[[timing.port]]
name     = "fd_*"
input_ns = [0.02, 0.28]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Wire to the port register in the east strip and its setup
[[timing.port]]
name      = "res_*"
output_ns = [0.0, 0.18]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Wire from the top's reset register near the southwest corner
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.40]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Scan ports follow the period of the mode
# scan_en is data in the shift mode only; the functional mode holds it at 0
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_pct = [0.0, 60.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 60.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 60.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ============================================================================
# Macros
# ============================================================================

# The testbench runs the whole block, whose SRAMs need their model here.
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by place"
