# ----------------------------------------------------------------------------
# pdn.tcl : power grid of idr_top on M8 and M9
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2 and a light M5 mesh serve the top's own cells in the bands
# and channels. M8 and M9 carry the supply across the die and are its pins.
# M6 and M7 stay free for the top's signals, the via stacks aside.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# M8 and M9 straps are 2 um wide at most, so the straps of each rail stand
# every 5.4 um. At a pitch of 10.8 um the drop at the tiles' supply pins
# reached 3.7%, with bumps on a 50 um grid.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Vias above M5 need wider cut pitches than the generator's default arrays, or
# the V6 and V8 spacing rules fail. A stack from M5 to M8 leaves an M6 piece
# as tall as its cut array, and M6 allows at most 0.64 um across its
# direction (M6.W.2): six rows of cuts keep the piece to 0.624 um. Five rows
# (0.51 um) left 2.04% of drop at the node where a tile's current enters.
set stack_rows 6
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# The tile's own grid ends in M5 straps, which the M8 straps reach by stacks.
define_pdn_grid -name tiles -macro -cells idr_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

# ============================================================================
# SRAMs
# ============================================================================

# The SRAM supply pins run across the macro on M4, so M5 straps cross them and
# carry the supply up to M8.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

pdngen

# ============================================================================
# Check
# ============================================================================

# Each supply net, with the supply pins of every tile and SRAM, must form
# one connected grid; the check stops the stage where it does not.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
