# ----------------------------------------------------------------------------
# idr_top_eco.toml : top level sign-off, 1.35 GHz product
# ----------------------------------------------------------------------------

include = "signoff/idr_top_eco.limits.toml"
design  = "designs/idr_top_eco.json"

# The patched RTL copy, synthesized and laid out at 740.7 ps with the grade's
# stage scripts in release 1.2's outline
[files]
synth = "build/idr_top_eco/synth/idr_top.v"
def   = "build/idr_top_eco/eco/idr_top.def"
gds   = "build/idr_top_eco/final/idr_top.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/idr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/idr_top_shift.sdc"]

# ============================================================================
# Port budgets beyond the locked links
# ============================================================================

# The clock spine ends in a clock buffer at the pin
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

# The links keep their functional budgets while the block shifts.
[[timing.port]]
name     = "fit*"
modes    = ["shift"]
input_ns = [0.0, 0.33]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "vtx*"
modes     = ["shift"]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Sticky error flags leave beside the output links
[[timing.port]]
name      = "err_*"
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# From the chip's reset synchronizer at the end of the clock spine
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.33]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Scan ports follow the period of the mode
# scan_en is data in the shift mode only; the functional mode holds it at 0
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_pct = [0.0, 20.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 30.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# Release 1.2's tile, whose whole run the levels check reads
[[macro]]
name   = "idr_tile"
lef    = "build/idr_tile/views/idr_tile.lef"
gds    = "build/idr_tile/views/idr_tile.gds"
lib    = { slow = "build/idr_tile/views/idr_tile_ss.lib", typical = "build/idr_tile/views/idr_tile_tt.lib", fast = "build/idr_tile/views/idr_tile_ff.lib" }
report = "build/signoff/idr_tile/report.json"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by place"

# ============================================================================
# Planted faults
# ============================================================================

# Release 1.1's faults, moved onto the patched RTL copy by make
# faults-1450-patches. The patches are built files, so that target must run
# before this level's sign-off.
[[fault]]
patch = "build/faults_1450/patches/end_header_waits.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/free_after_last_read.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/free_before_last_read.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/busy_bank_store.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/own_tag_skipped.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/band_release_skipped.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/drop_uncounted.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/marker_ignored.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/band_count_live.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/band_permission_live.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/tile_offset_bit4.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/tile_azimuth_reset.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/tile_pointer_start.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/sram_gate_no_band.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/sram_gate_no_write.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/sram_gate_no_own.patch"
fails = "bench"

[[fault]]
patch = "build/faults_1450/patches/sram_gate_late.patch"
fails = "bench"

# Each rule of the clear, as a change of the patched RTL copy that one run
# of the patched bench must fail. A clear honoured before the link's restart
# marker (tests/faults/eco/clear_before_restart.patch) is left out, because
# both flags that it can clear are still low from the reset then, so no run
# can show it at the ports. make eco-faults runs it as a listed miss.
[[fault]]
patch = "tests/faults/eco/clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/clear_other_sector.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/clear_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/clear_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/clear_bits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/clear_data_bit2.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/clear_address_alias.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/clear_writes_config.patch"
fails = "bench"

# ============================================================================
# Supply bumps
# ============================================================================

# The chip's bump map is not drawn yet. Each rail is assumed to have bumps on
# a 50 um square grid, VDD at (12.5 + 50 i, 12.5 + 50 j) um and VSS offset by
# 25 um in x and y, four columns and eight or nine rows each. Every bump has a 16 um
# pad, which feeds each M9 strap of its rail under it at five points 4 um
# apart.
# begin generated bumps
# Generated by make bumps (scripts/bump_sources.py) from the top's
# floorplan DEF. Edit the script, not these lines.
[power]
sources.VDD = [
  ["M9", 5.68, 4.5], ["M9", 5.68, 8.5], ["M9", 5.68, 12.5], ["M9", 5.68, 16.5],
  ["M9", 5.68, 20.5], ["M9", 11.08, 4.5], ["M9", 11.08, 8.5], ["M9", 11.08, 12.5],
  ["M9", 11.08, 16.5], ["M9", 11.08, 20.5], ["M9", 16.48, 4.5], ["M9", 16.48, 8.5],
  ["M9", 16.48, 12.5], ["M9", 16.48, 16.5], ["M9", 16.48, 20.5], ["M9", 5.68, 54.5],
  ["M9", 5.68, 58.5], ["M9", 5.68, 62.5], ["M9", 5.68, 66.5], ["M9", 5.68, 70.5],
  ["M9", 11.08, 54.5], ["M9", 11.08, 58.5], ["M9", 11.08, 62.5], ["M9", 11.08, 66.5],
  ["M9", 11.08, 70.5], ["M9", 16.48, 54.5], ["M9", 16.48, 58.5], ["M9", 16.48, 62.5],
  ["M9", 16.48, 66.5], ["M9", 16.48, 70.5], ["M9", 5.68, 104.5], ["M9", 5.68, 108.5],
  ["M9", 5.68, 112.5], ["M9", 5.68, 116.5], ["M9", 5.68, 120.5], ["M9", 11.08, 104.5],
  ["M9", 11.08, 108.5], ["M9", 11.08, 112.5], ["M9", 11.08, 116.5], ["M9", 11.08, 120.5],
  ["M9", 16.48, 104.5], ["M9", 16.48, 108.5], ["M9", 16.48, 112.5], ["M9", 16.48, 116.5],
  ["M9", 16.48, 120.5], ["M9", 5.68, 154.5], ["M9", 5.68, 158.5], ["M9", 5.68, 162.5],
  ["M9", 5.68, 166.5], ["M9", 5.68, 170.5], ["M9", 11.08, 154.5], ["M9", 11.08, 158.5],
  ["M9", 11.08, 162.5], ["M9", 11.08, 166.5], ["M9", 11.08, 170.5], ["M9", 16.48, 154.5],
  ["M9", 16.48, 158.5], ["M9", 16.48, 162.5], ["M9", 16.48, 166.5], ["M9", 16.48, 170.5],
  ["M9", 5.68, 204.5], ["M9", 5.68, 208.5], ["M9", 5.68, 212.5], ["M9", 5.68, 216.5],
  ["M9", 5.68, 220.5], ["M9", 11.08, 204.5], ["M9", 11.08, 208.5], ["M9", 11.08, 212.5],
  ["M9", 11.08, 216.5], ["M9", 11.08, 220.5], ["M9", 16.48, 204.5], ["M9", 16.48, 208.5],
  ["M9", 16.48, 212.5], ["M9", 16.48, 216.5], ["M9", 16.48, 220.5], ["M9", 5.68, 254.5],
  ["M9", 5.68, 258.5], ["M9", 5.68, 262.5], ["M9", 5.68, 266.5], ["M9", 5.68, 270.5],
  ["M9", 11.08, 254.5], ["M9", 11.08, 258.5], ["M9", 11.08, 262.5], ["M9", 11.08, 266.5],
  ["M9", 11.08, 270.5], ["M9", 16.48, 254.5], ["M9", 16.48, 258.5], ["M9", 16.48, 262.5],
  ["M9", 16.48, 266.5], ["M9", 16.48, 270.5], ["M9", 5.68, 304.5], ["M9", 5.68, 308.5],
  ["M9", 5.68, 312.5], ["M9", 5.68, 316.5], ["M9", 5.68, 320.5], ["M9", 11.08, 304.5],
  ["M9", 11.08, 308.5], ["M9", 11.08, 312.5], ["M9", 11.08, 316.5], ["M9", 11.08, 320.5],
  ["M9", 16.48, 304.5], ["M9", 16.48, 308.5], ["M9", 16.48, 312.5], ["M9", 16.48, 316.5],
  ["M9", 16.48, 320.5], ["M9", 5.68, 354.5], ["M9", 5.68, 358.5], ["M9", 5.68, 362.5],
  ["M9", 5.68, 366.5], ["M9", 5.68, 370.5], ["M9", 11.08, 354.5], ["M9", 11.08, 358.5],
  ["M9", 11.08, 362.5], ["M9", 11.08, 366.5], ["M9", 11.08, 370.5], ["M9", 16.48, 354.5],
  ["M9", 16.48, 358.5], ["M9", 16.48, 362.5], ["M9", 16.48, 366.5], ["M9", 16.48, 370.5],
  ["M9", 5.68, 404.5], ["M9", 5.68, 408.5], ["M9", 11.08, 404.5], ["M9", 11.08, 408.5],
  ["M9", 16.48, 404.5], ["M9", 16.48, 408.5], ["M9", 59.68, 4.5], ["M9", 59.68, 8.5],
  ["M9", 59.68, 12.5], ["M9", 59.68, 16.5], ["M9", 59.68, 20.5], ["M9", 65.08, 4.5],
  ["M9", 65.08, 8.5], ["M9", 65.08, 12.5], ["M9", 65.08, 16.5], ["M9", 65.08, 20.5],
  ["M9", 70.48, 4.5], ["M9", 70.48, 8.5], ["M9", 70.48, 12.5], ["M9", 70.48, 16.5],
  ["M9", 70.48, 20.5], ["M9", 59.68, 54.5], ["M9", 59.68, 58.5], ["M9", 59.68, 62.5],
  ["M9", 59.68, 66.5], ["M9", 59.68, 70.5], ["M9", 65.08, 54.5], ["M9", 65.08, 58.5],
  ["M9", 65.08, 62.5], ["M9", 65.08, 66.5], ["M9", 65.08, 70.5], ["M9", 70.48, 54.5],
  ["M9", 70.48, 58.5], ["M9", 70.48, 62.5], ["M9", 70.48, 66.5], ["M9", 70.48, 70.5],
  ["M9", 59.68, 104.5], ["M9", 59.68, 108.5], ["M9", 59.68, 112.5], ["M9", 59.68, 116.5],
  ["M9", 59.68, 120.5], ["M9", 65.08, 104.5], ["M9", 65.08, 108.5], ["M9", 65.08, 112.5],
  ["M9", 65.08, 116.5], ["M9", 65.08, 120.5], ["M9", 70.48, 104.5], ["M9", 70.48, 108.5],
  ["M9", 70.48, 112.5], ["M9", 70.48, 116.5], ["M9", 70.48, 120.5], ["M9", 59.68, 154.5],
  ["M9", 59.68, 158.5], ["M9", 59.68, 162.5], ["M9", 59.68, 166.5], ["M9", 59.68, 170.5],
  ["M9", 65.08, 154.5], ["M9", 65.08, 158.5], ["M9", 65.08, 162.5], ["M9", 65.08, 166.5],
  ["M9", 65.08, 170.5], ["M9", 70.48, 154.5], ["M9", 70.48, 158.5], ["M9", 70.48, 162.5],
  ["M9", 70.48, 166.5], ["M9", 70.48, 170.5], ["M9", 59.68, 204.5], ["M9", 59.68, 208.5],
  ["M9", 59.68, 212.5], ["M9", 59.68, 216.5], ["M9", 59.68, 220.5], ["M9", 65.08, 204.5],
  ["M9", 65.08, 208.5], ["M9", 65.08, 212.5], ["M9", 65.08, 216.5], ["M9", 65.08, 220.5],
  ["M9", 70.48, 204.5], ["M9", 70.48, 208.5], ["M9", 70.48, 212.5], ["M9", 70.48, 216.5],
  ["M9", 70.48, 220.5], ["M9", 59.68, 254.5], ["M9", 59.68, 258.5], ["M9", 59.68, 262.5],
  ["M9", 59.68, 266.5], ["M9", 59.68, 270.5], ["M9", 65.08, 254.5], ["M9", 65.08, 258.5],
  ["M9", 65.08, 262.5], ["M9", 65.08, 266.5], ["M9", 65.08, 270.5], ["M9", 70.48, 254.5],
  ["M9", 70.48, 258.5], ["M9", 70.48, 262.5], ["M9", 70.48, 266.5], ["M9", 70.48, 270.5],
  ["M9", 59.68, 304.5], ["M9", 59.68, 308.5], ["M9", 59.68, 312.5], ["M9", 59.68, 316.5],
  ["M9", 59.68, 320.5], ["M9", 65.08, 304.5], ["M9", 65.08, 308.5], ["M9", 65.08, 312.5],
  ["M9", 65.08, 316.5], ["M9", 65.08, 320.5], ["M9", 70.48, 304.5], ["M9", 70.48, 308.5],
  ["M9", 70.48, 312.5], ["M9", 70.48, 316.5], ["M9", 70.48, 320.5], ["M9", 59.68, 354.5],
  ["M9", 59.68, 358.5], ["M9", 59.68, 362.5], ["M9", 59.68, 366.5], ["M9", 59.68, 370.5],
  ["M9", 65.08, 354.5], ["M9", 65.08, 358.5], ["M9", 65.08, 362.5], ["M9", 65.08, 366.5],
  ["M9", 65.08, 370.5], ["M9", 70.48, 354.5], ["M9", 70.48, 358.5], ["M9", 70.48, 362.5],
  ["M9", 70.48, 366.5], ["M9", 70.48, 370.5], ["M9", 59.68, 404.5], ["M9", 59.68, 408.5],
  ["M9", 65.08, 404.5], ["M9", 65.08, 408.5], ["M9", 70.48, 404.5], ["M9", 70.48, 408.5],
  ["M9", 108.28, 4.5], ["M9", 108.28, 8.5], ["M9", 108.28, 12.5], ["M9", 108.28, 16.5],
  ["M9", 108.28, 20.5], ["M9", 113.68, 4.5], ["M9", 113.68, 8.5], ["M9", 113.68, 12.5],
  ["M9", 113.68, 16.5], ["M9", 113.68, 20.5], ["M9", 119.08, 4.5], ["M9", 119.08, 8.5],
  ["M9", 119.08, 12.5], ["M9", 119.08, 16.5], ["M9", 119.08, 20.5], ["M9", 108.28, 54.5],
  ["M9", 108.28, 58.5], ["M9", 108.28, 62.5], ["M9", 108.28, 66.5], ["M9", 108.28, 70.5],
  ["M9", 113.68, 54.5], ["M9", 113.68, 58.5], ["M9", 113.68, 62.5], ["M9", 113.68, 66.5],
  ["M9", 113.68, 70.5], ["M9", 119.08, 54.5], ["M9", 119.08, 58.5], ["M9", 119.08, 62.5],
  ["M9", 119.08, 66.5], ["M9", 119.08, 70.5], ["M9", 108.28, 104.5], ["M9", 108.28, 108.5],
  ["M9", 108.28, 112.5], ["M9", 108.28, 116.5], ["M9", 108.28, 120.5], ["M9", 113.68, 104.5],
  ["M9", 113.68, 108.5], ["M9", 113.68, 112.5], ["M9", 113.68, 116.5], ["M9", 113.68, 120.5],
  ["M9", 119.08, 104.5], ["M9", 119.08, 108.5], ["M9", 119.08, 112.5], ["M9", 119.08, 116.5],
  ["M9", 119.08, 120.5], ["M9", 108.28, 154.5], ["M9", 108.28, 158.5], ["M9", 108.28, 162.5],
  ["M9", 108.28, 166.5], ["M9", 108.28, 170.5], ["M9", 113.68, 154.5], ["M9", 113.68, 158.5],
  ["M9", 113.68, 162.5], ["M9", 113.68, 166.5], ["M9", 113.68, 170.5], ["M9", 119.08, 154.5],
  ["M9", 119.08, 158.5], ["M9", 119.08, 162.5], ["M9", 119.08, 166.5], ["M9", 119.08, 170.5],
  ["M9", 108.28, 204.5], ["M9", 108.28, 208.5], ["M9", 108.28, 212.5], ["M9", 108.28, 216.5],
  ["M9", 108.28, 220.5], ["M9", 113.68, 204.5], ["M9", 113.68, 208.5], ["M9", 113.68, 212.5],
  ["M9", 113.68, 216.5], ["M9", 113.68, 220.5], ["M9", 119.08, 204.5], ["M9", 119.08, 208.5],
  ["M9", 119.08, 212.5], ["M9", 119.08, 216.5], ["M9", 119.08, 220.5], ["M9", 108.28, 254.5],
  ["M9", 108.28, 258.5], ["M9", 108.28, 262.5], ["M9", 108.28, 266.5], ["M9", 108.28, 270.5],
  ["M9", 113.68, 254.5], ["M9", 113.68, 258.5], ["M9", 113.68, 262.5], ["M9", 113.68, 266.5],
  ["M9", 113.68, 270.5], ["M9", 119.08, 254.5], ["M9", 119.08, 258.5], ["M9", 119.08, 262.5],
  ["M9", 119.08, 266.5], ["M9", 119.08, 270.5], ["M9", 108.28, 304.5], ["M9", 108.28, 308.5],
  ["M9", 108.28, 312.5], ["M9", 108.28, 316.5], ["M9", 108.28, 320.5], ["M9", 113.68, 304.5],
  ["M9", 113.68, 308.5], ["M9", 113.68, 312.5], ["M9", 113.68, 316.5], ["M9", 113.68, 320.5],
  ["M9", 119.08, 304.5], ["M9", 119.08, 308.5], ["M9", 119.08, 312.5], ["M9", 119.08, 316.5],
  ["M9", 119.08, 320.5], ["M9", 108.28, 354.5], ["M9", 108.28, 358.5], ["M9", 108.28, 362.5],
  ["M9", 108.28, 366.5], ["M9", 108.28, 370.5], ["M9", 113.68, 354.5], ["M9", 113.68, 358.5],
  ["M9", 113.68, 362.5], ["M9", 113.68, 366.5], ["M9", 113.68, 370.5], ["M9", 119.08, 354.5],
  ["M9", 119.08, 358.5], ["M9", 119.08, 362.5], ["M9", 119.08, 366.5], ["M9", 119.08, 370.5],
  ["M9", 108.28, 404.5], ["M9", 108.28, 408.5], ["M9", 113.68, 404.5], ["M9", 113.68, 408.5],
  ["M9", 119.08, 404.5], ["M9", 119.08, 408.5], ["M9", 156.88, 4.5], ["M9", 156.88, 8.5],
  ["M9", 156.88, 12.5], ["M9", 156.88, 16.5], ["M9", 156.88, 20.5], ["M9", 162.28, 4.5],
  ["M9", 162.28, 8.5], ["M9", 162.28, 12.5], ["M9", 162.28, 16.5], ["M9", 162.28, 20.5],
  ["M9", 167.68, 4.5], ["M9", 167.68, 8.5], ["M9", 167.68, 12.5], ["M9", 167.68, 16.5],
  ["M9", 167.68, 20.5], ["M9", 156.88, 54.5], ["M9", 156.88, 58.5], ["M9", 156.88, 62.5],
  ["M9", 156.88, 66.5], ["M9", 156.88, 70.5], ["M9", 162.28, 54.5], ["M9", 162.28, 58.5],
  ["M9", 162.28, 62.5], ["M9", 162.28, 66.5], ["M9", 162.28, 70.5], ["M9", 167.68, 54.5],
  ["M9", 167.68, 58.5], ["M9", 167.68, 62.5], ["M9", 167.68, 66.5], ["M9", 167.68, 70.5],
  ["M9", 156.88, 104.5], ["M9", 156.88, 108.5], ["M9", 156.88, 112.5], ["M9", 156.88, 116.5],
  ["M9", 156.88, 120.5], ["M9", 162.28, 104.5], ["M9", 162.28, 108.5], ["M9", 162.28, 112.5],
  ["M9", 162.28, 116.5], ["M9", 162.28, 120.5], ["M9", 167.68, 104.5], ["M9", 167.68, 108.5],
  ["M9", 167.68, 112.5], ["M9", 167.68, 116.5], ["M9", 167.68, 120.5], ["M9", 156.88, 154.5],
  ["M9", 156.88, 158.5], ["M9", 156.88, 162.5], ["M9", 156.88, 166.5], ["M9", 156.88, 170.5],
  ["M9", 162.28, 154.5], ["M9", 162.28, 158.5], ["M9", 162.28, 162.5], ["M9", 162.28, 166.5],
  ["M9", 162.28, 170.5], ["M9", 167.68, 154.5], ["M9", 167.68, 158.5], ["M9", 167.68, 162.5],
  ["M9", 167.68, 166.5], ["M9", 167.68, 170.5], ["M9", 156.88, 204.5], ["M9", 156.88, 208.5],
  ["M9", 156.88, 212.5], ["M9", 156.88, 216.5], ["M9", 156.88, 220.5], ["M9", 162.28, 204.5],
  ["M9", 162.28, 208.5], ["M9", 162.28, 212.5], ["M9", 162.28, 216.5], ["M9", 162.28, 220.5],
  ["M9", 167.68, 204.5], ["M9", 167.68, 208.5], ["M9", 167.68, 212.5], ["M9", 167.68, 216.5],
  ["M9", 167.68, 220.5], ["M9", 156.88, 254.5], ["M9", 156.88, 258.5], ["M9", 156.88, 262.5],
  ["M9", 156.88, 266.5], ["M9", 156.88, 270.5], ["M9", 162.28, 254.5], ["M9", 162.28, 258.5],
  ["M9", 162.28, 262.5], ["M9", 162.28, 266.5], ["M9", 162.28, 270.5], ["M9", 167.68, 254.5],
  ["M9", 167.68, 258.5], ["M9", 167.68, 262.5], ["M9", 167.68, 266.5], ["M9", 167.68, 270.5],
  ["M9", 156.88, 304.5], ["M9", 156.88, 308.5], ["M9", 156.88, 312.5], ["M9", 156.88, 316.5],
  ["M9", 156.88, 320.5], ["M9", 162.28, 304.5], ["M9", 162.28, 308.5], ["M9", 162.28, 312.5],
  ["M9", 162.28, 316.5], ["M9", 162.28, 320.5], ["M9", 167.68, 304.5], ["M9", 167.68, 308.5],
  ["M9", 167.68, 312.5], ["M9", 167.68, 316.5], ["M9", 167.68, 320.5], ["M9", 156.88, 354.5],
  ["M9", 156.88, 358.5], ["M9", 156.88, 362.5], ["M9", 156.88, 366.5], ["M9", 156.88, 370.5],
  ["M9", 162.28, 354.5], ["M9", 162.28, 358.5], ["M9", 162.28, 362.5], ["M9", 162.28, 366.5],
  ["M9", 162.28, 370.5], ["M9", 167.68, 354.5], ["M9", 167.68, 358.5], ["M9", 167.68, 362.5],
  ["M9", 167.68, 366.5], ["M9", 167.68, 370.5], ["M9", 156.88, 404.5], ["M9", 156.88, 408.5],
  ["M9", 162.28, 404.5], ["M9", 162.28, 408.5], ["M9", 167.68, 404.5], ["M9", 167.68, 408.5],
]
sources.VSS = [
  ["M9", 30.08, 29.5], ["M9", 30.08, 33.5], ["M9", 30.08, 37.5], ["M9", 30.08, 41.5],
  ["M9", 30.08, 45.5], ["M9", 35.48, 29.5], ["M9", 35.48, 33.5], ["M9", 35.48, 37.5],
  ["M9", 35.48, 41.5], ["M9", 35.48, 45.5], ["M9", 40.88, 29.5], ["M9", 40.88, 33.5],
  ["M9", 40.88, 37.5], ["M9", 40.88, 41.5], ["M9", 40.88, 45.5], ["M9", 30.08, 79.5],
  ["M9", 30.08, 83.5], ["M9", 30.08, 87.5], ["M9", 30.08, 91.5], ["M9", 30.08, 95.5],
  ["M9", 35.48, 79.5], ["M9", 35.48, 83.5], ["M9", 35.48, 87.5], ["M9", 35.48, 91.5],
  ["M9", 35.48, 95.5], ["M9", 40.88, 79.5], ["M9", 40.88, 83.5], ["M9", 40.88, 87.5],
  ["M9", 40.88, 91.5], ["M9", 40.88, 95.5], ["M9", 30.08, 129.5], ["M9", 30.08, 133.5],
  ["M9", 30.08, 137.5], ["M9", 30.08, 141.5], ["M9", 30.08, 145.5], ["M9", 35.48, 129.5],
  ["M9", 35.48, 133.5], ["M9", 35.48, 137.5], ["M9", 35.48, 141.5], ["M9", 35.48, 145.5],
  ["M9", 40.88, 129.5], ["M9", 40.88, 133.5], ["M9", 40.88, 137.5], ["M9", 40.88, 141.5],
  ["M9", 40.88, 145.5], ["M9", 30.08, 179.5], ["M9", 30.08, 183.5], ["M9", 30.08, 187.5],
  ["M9", 30.08, 191.5], ["M9", 30.08, 195.5], ["M9", 35.48, 179.5], ["M9", 35.48, 183.5],
  ["M9", 35.48, 187.5], ["M9", 35.48, 191.5], ["M9", 35.48, 195.5], ["M9", 40.88, 179.5],
  ["M9", 40.88, 183.5], ["M9", 40.88, 187.5], ["M9", 40.88, 191.5], ["M9", 40.88, 195.5],
  ["M9", 30.08, 229.5], ["M9", 30.08, 233.5], ["M9", 30.08, 237.5], ["M9", 30.08, 241.5],
  ["M9", 30.08, 245.5], ["M9", 35.48, 229.5], ["M9", 35.48, 233.5], ["M9", 35.48, 237.5],
  ["M9", 35.48, 241.5], ["M9", 35.48, 245.5], ["M9", 40.88, 229.5], ["M9", 40.88, 233.5],
  ["M9", 40.88, 237.5], ["M9", 40.88, 241.5], ["M9", 40.88, 245.5], ["M9", 30.08, 279.5],
  ["M9", 30.08, 283.5], ["M9", 30.08, 287.5], ["M9", 30.08, 291.5], ["M9", 30.08, 295.5],
  ["M9", 35.48, 279.5], ["M9", 35.48, 283.5], ["M9", 35.48, 287.5], ["M9", 35.48, 291.5],
  ["M9", 35.48, 295.5], ["M9", 40.88, 279.5], ["M9", 40.88, 283.5], ["M9", 40.88, 287.5],
  ["M9", 40.88, 291.5], ["M9", 40.88, 295.5], ["M9", 30.08, 329.5], ["M9", 30.08, 333.5],
  ["M9", 30.08, 337.5], ["M9", 30.08, 341.5], ["M9", 30.08, 345.5], ["M9", 35.48, 329.5],
  ["M9", 35.48, 333.5], ["M9", 35.48, 337.5], ["M9", 35.48, 341.5], ["M9", 35.48, 345.5],
  ["M9", 40.88, 329.5], ["M9", 40.88, 333.5], ["M9", 40.88, 337.5], ["M9", 40.88, 341.5],
  ["M9", 40.88, 345.5], ["M9", 30.08, 379.5], ["M9", 30.08, 383.5], ["M9", 30.08, 387.5],
  ["M9", 30.08, 391.5], ["M9", 30.08, 395.5], ["M9", 35.48, 379.5], ["M9", 35.48, 383.5],
  ["M9", 35.48, 387.5], ["M9", 35.48, 391.5], ["M9", 35.48, 395.5], ["M9", 40.88, 379.5],
  ["M9", 40.88, 383.5], ["M9", 40.88, 387.5], ["M9", 40.88, 391.5], ["M9", 40.88, 395.5],
  ["M9", 84.08, 29.5], ["M9", 84.08, 33.5], ["M9", 84.08, 37.5], ["M9", 84.08, 41.5],
  ["M9", 84.08, 45.5], ["M9", 89.48, 29.5], ["M9", 89.48, 33.5], ["M9", 89.48, 37.5],
  ["M9", 89.48, 41.5], ["M9", 89.48, 45.5], ["M9", 94.88, 29.5], ["M9", 94.88, 33.5],
  ["M9", 94.88, 37.5], ["M9", 94.88, 41.5], ["M9", 94.88, 45.5], ["M9", 84.08, 79.5],
  ["M9", 84.08, 83.5], ["M9", 84.08, 87.5], ["M9", 84.08, 91.5], ["M9", 84.08, 95.5],
  ["M9", 89.48, 79.5], ["M9", 89.48, 83.5], ["M9", 89.48, 87.5], ["M9", 89.48, 91.5],
  ["M9", 89.48, 95.5], ["M9", 94.88, 79.5], ["M9", 94.88, 83.5], ["M9", 94.88, 87.5],
  ["M9", 94.88, 91.5], ["M9", 94.88, 95.5], ["M9", 84.08, 129.5], ["M9", 84.08, 133.5],
  ["M9", 84.08, 137.5], ["M9", 84.08, 141.5], ["M9", 84.08, 145.5], ["M9", 89.48, 129.5],
  ["M9", 89.48, 133.5], ["M9", 89.48, 137.5], ["M9", 89.48, 141.5], ["M9", 89.48, 145.5],
  ["M9", 94.88, 129.5], ["M9", 94.88, 133.5], ["M9", 94.88, 137.5], ["M9", 94.88, 141.5],
  ["M9", 94.88, 145.5], ["M9", 84.08, 179.5], ["M9", 84.08, 183.5], ["M9", 84.08, 187.5],
  ["M9", 84.08, 191.5], ["M9", 84.08, 195.5], ["M9", 89.48, 179.5], ["M9", 89.48, 183.5],
  ["M9", 89.48, 187.5], ["M9", 89.48, 191.5], ["M9", 89.48, 195.5], ["M9", 94.88, 179.5],
  ["M9", 94.88, 183.5], ["M9", 94.88, 187.5], ["M9", 94.88, 191.5], ["M9", 94.88, 195.5],
  ["M9", 84.08, 229.5], ["M9", 84.08, 233.5], ["M9", 84.08, 237.5], ["M9", 84.08, 241.5],
  ["M9", 84.08, 245.5], ["M9", 89.48, 229.5], ["M9", 89.48, 233.5], ["M9", 89.48, 237.5],
  ["M9", 89.48, 241.5], ["M9", 89.48, 245.5], ["M9", 94.88, 229.5], ["M9", 94.88, 233.5],
  ["M9", 94.88, 237.5], ["M9", 94.88, 241.5], ["M9", 94.88, 245.5], ["M9", 84.08, 279.5],
  ["M9", 84.08, 283.5], ["M9", 84.08, 287.5], ["M9", 84.08, 291.5], ["M9", 84.08, 295.5],
  ["M9", 89.48, 279.5], ["M9", 89.48, 283.5], ["M9", 89.48, 287.5], ["M9", 89.48, 291.5],
  ["M9", 89.48, 295.5], ["M9", 94.88, 279.5], ["M9", 94.88, 283.5], ["M9", 94.88, 287.5],
  ["M9", 94.88, 291.5], ["M9", 94.88, 295.5], ["M9", 84.08, 329.5], ["M9", 84.08, 333.5],
  ["M9", 84.08, 337.5], ["M9", 84.08, 341.5], ["M9", 84.08, 345.5], ["M9", 89.48, 329.5],
  ["M9", 89.48, 333.5], ["M9", 89.48, 337.5], ["M9", 89.48, 341.5], ["M9", 89.48, 345.5],
  ["M9", 94.88, 329.5], ["M9", 94.88, 333.5], ["M9", 94.88, 337.5], ["M9", 94.88, 341.5],
  ["M9", 94.88, 345.5], ["M9", 84.08, 379.5], ["M9", 84.08, 383.5], ["M9", 84.08, 387.5],
  ["M9", 84.08, 391.5], ["M9", 84.08, 395.5], ["M9", 89.48, 379.5], ["M9", 89.48, 383.5],
  ["M9", 89.48, 387.5], ["M9", 89.48, 391.5], ["M9", 89.48, 395.5], ["M9", 94.88, 379.5],
  ["M9", 94.88, 383.5], ["M9", 94.88, 387.5], ["M9", 94.88, 391.5], ["M9", 94.88, 395.5],
  ["M9", 132.68, 29.5], ["M9", 132.68, 33.5], ["M9", 132.68, 37.5], ["M9", 132.68, 41.5],
  ["M9", 132.68, 45.5], ["M9", 138.08, 29.5], ["M9", 138.08, 33.5], ["M9", 138.08, 37.5],
  ["M9", 138.08, 41.5], ["M9", 138.08, 45.5], ["M9", 143.48, 29.5], ["M9", 143.48, 33.5],
  ["M9", 143.48, 37.5], ["M9", 143.48, 41.5], ["M9", 143.48, 45.5], ["M9", 132.68, 79.5],
  ["M9", 132.68, 83.5], ["M9", 132.68, 87.5], ["M9", 132.68, 91.5], ["M9", 132.68, 95.5],
  ["M9", 138.08, 79.5], ["M9", 138.08, 83.5], ["M9", 138.08, 87.5], ["M9", 138.08, 91.5],
  ["M9", 138.08, 95.5], ["M9", 143.48, 79.5], ["M9", 143.48, 83.5], ["M9", 143.48, 87.5],
  ["M9", 143.48, 91.5], ["M9", 143.48, 95.5], ["M9", 132.68, 129.5], ["M9", 132.68, 133.5],
  ["M9", 132.68, 137.5], ["M9", 132.68, 141.5], ["M9", 132.68, 145.5], ["M9", 138.08, 129.5],
  ["M9", 138.08, 133.5], ["M9", 138.08, 137.5], ["M9", 138.08, 141.5], ["M9", 138.08, 145.5],
  ["M9", 143.48, 129.5], ["M9", 143.48, 133.5], ["M9", 143.48, 137.5], ["M9", 143.48, 141.5],
  ["M9", 143.48, 145.5], ["M9", 132.68, 179.5], ["M9", 132.68, 183.5], ["M9", 132.68, 187.5],
  ["M9", 132.68, 191.5], ["M9", 132.68, 195.5], ["M9", 138.08, 179.5], ["M9", 138.08, 183.5],
  ["M9", 138.08, 187.5], ["M9", 138.08, 191.5], ["M9", 138.08, 195.5], ["M9", 143.48, 179.5],
  ["M9", 143.48, 183.5], ["M9", 143.48, 187.5], ["M9", 143.48, 191.5], ["M9", 143.48, 195.5],
  ["M9", 132.68, 229.5], ["M9", 132.68, 233.5], ["M9", 132.68, 237.5], ["M9", 132.68, 241.5],
  ["M9", 132.68, 245.5], ["M9", 138.08, 229.5], ["M9", 138.08, 233.5], ["M9", 138.08, 237.5],
  ["M9", 138.08, 241.5], ["M9", 138.08, 245.5], ["M9", 143.48, 229.5], ["M9", 143.48, 233.5],
  ["M9", 143.48, 237.5], ["M9", 143.48, 241.5], ["M9", 143.48, 245.5], ["M9", 132.68, 279.5],
  ["M9", 132.68, 283.5], ["M9", 132.68, 287.5], ["M9", 132.68, 291.5], ["M9", 132.68, 295.5],
  ["M9", 138.08, 279.5], ["M9", 138.08, 283.5], ["M9", 138.08, 287.5], ["M9", 138.08, 291.5],
  ["M9", 138.08, 295.5], ["M9", 143.48, 279.5], ["M9", 143.48, 283.5], ["M9", 143.48, 287.5],
  ["M9", 143.48, 291.5], ["M9", 143.48, 295.5], ["M9", 132.68, 329.5], ["M9", 132.68, 333.5],
  ["M9", 132.68, 337.5], ["M9", 132.68, 341.5], ["M9", 132.68, 345.5], ["M9", 138.08, 329.5],
  ["M9", 138.08, 333.5], ["M9", 138.08, 337.5], ["M9", 138.08, 341.5], ["M9", 138.08, 345.5],
  ["M9", 143.48, 329.5], ["M9", 143.48, 333.5], ["M9", 143.48, 337.5], ["M9", 143.48, 341.5],
  ["M9", 143.48, 345.5], ["M9", 132.68, 379.5], ["M9", 132.68, 383.5], ["M9", 132.68, 387.5],
  ["M9", 132.68, 391.5], ["M9", 132.68, 395.5], ["M9", 138.08, 379.5], ["M9", 138.08, 383.5],
  ["M9", 138.08, 387.5], ["M9", 138.08, 391.5], ["M9", 138.08, 395.5], ["M9", 143.48, 379.5],
  ["M9", 143.48, 383.5], ["M9", 143.48, 387.5], ["M9", 143.48, 391.5], ["M9", 143.48, 395.5],
  ["M9", 181.28, 29.5], ["M9", 181.28, 33.5], ["M9", 181.28, 37.5], ["M9", 181.28, 41.5],
  ["M9", 181.28, 45.5], ["M9", 186.68, 29.5], ["M9", 186.68, 33.5], ["M9", 186.68, 37.5],
  ["M9", 186.68, 41.5], ["M9", 186.68, 45.5], ["M9", 192.08, 29.5], ["M9", 192.08, 33.5],
  ["M9", 192.08, 37.5], ["M9", 192.08, 41.5], ["M9", 192.08, 45.5], ["M9", 181.28, 79.5],
  ["M9", 181.28, 83.5], ["M9", 181.28, 87.5], ["M9", 181.28, 91.5], ["M9", 181.28, 95.5],
  ["M9", 186.68, 79.5], ["M9", 186.68, 83.5], ["M9", 186.68, 87.5], ["M9", 186.68, 91.5],
  ["M9", 186.68, 95.5], ["M9", 192.08, 79.5], ["M9", 192.08, 83.5], ["M9", 192.08, 87.5],
  ["M9", 192.08, 91.5], ["M9", 192.08, 95.5], ["M9", 181.28, 129.5], ["M9", 181.28, 133.5],
  ["M9", 181.28, 137.5], ["M9", 181.28, 141.5], ["M9", 181.28, 145.5], ["M9", 186.68, 129.5],
  ["M9", 186.68, 133.5], ["M9", 186.68, 137.5], ["M9", 186.68, 141.5], ["M9", 186.68, 145.5],
  ["M9", 192.08, 129.5], ["M9", 192.08, 133.5], ["M9", 192.08, 137.5], ["M9", 192.08, 141.5],
  ["M9", 192.08, 145.5], ["M9", 181.28, 179.5], ["M9", 181.28, 183.5], ["M9", 181.28, 187.5],
  ["M9", 181.28, 191.5], ["M9", 181.28, 195.5], ["M9", 186.68, 179.5], ["M9", 186.68, 183.5],
  ["M9", 186.68, 187.5], ["M9", 186.68, 191.5], ["M9", 186.68, 195.5], ["M9", 192.08, 179.5],
  ["M9", 192.08, 183.5], ["M9", 192.08, 187.5], ["M9", 192.08, 191.5], ["M9", 192.08, 195.5],
  ["M9", 181.28, 229.5], ["M9", 181.28, 233.5], ["M9", 181.28, 237.5], ["M9", 181.28, 241.5],
  ["M9", 181.28, 245.5], ["M9", 186.68, 229.5], ["M9", 186.68, 233.5], ["M9", 186.68, 237.5],
  ["M9", 186.68, 241.5], ["M9", 186.68, 245.5], ["M9", 192.08, 229.5], ["M9", 192.08, 233.5],
  ["M9", 192.08, 237.5], ["M9", 192.08, 241.5], ["M9", 192.08, 245.5], ["M9", 181.28, 279.5],
  ["M9", 181.28, 283.5], ["M9", 181.28, 287.5], ["M9", 181.28, 291.5], ["M9", 181.28, 295.5],
  ["M9", 186.68, 279.5], ["M9", 186.68, 283.5], ["M9", 186.68, 287.5], ["M9", 186.68, 291.5],
  ["M9", 186.68, 295.5], ["M9", 192.08, 279.5], ["M9", 192.08, 283.5], ["M9", 192.08, 287.5],
  ["M9", 192.08, 291.5], ["M9", 192.08, 295.5], ["M9", 181.28, 329.5], ["M9", 181.28, 333.5],
  ["M9", 181.28, 337.5], ["M9", 181.28, 341.5], ["M9", 181.28, 345.5], ["M9", 186.68, 329.5],
  ["M9", 186.68, 333.5], ["M9", 186.68, 337.5], ["M9", 186.68, 341.5], ["M9", 186.68, 345.5],
  ["M9", 192.08, 329.5], ["M9", 192.08, 333.5], ["M9", 192.08, 337.5], ["M9", 192.08, 341.5],
  ["M9", 192.08, 345.5], ["M9", 181.28, 379.5], ["M9", 181.28, 383.5], ["M9", 181.28, 387.5],
  ["M9", 181.28, 391.5], ["M9", 181.28, 395.5], ["M9", 186.68, 379.5], ["M9", 186.68, 383.5],
  ["M9", 186.68, 387.5], ["M9", 186.68, 391.5], ["M9", 186.68, 395.5], ["M9", 192.08, 379.5],
  ["M9", 192.08, 383.5], ["M9", 192.08, 387.5], ["M9", 192.08, 391.5], ["M9", 192.08, 395.5],
]
# end generated bumps
