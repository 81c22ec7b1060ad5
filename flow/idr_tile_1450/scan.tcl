# ----------------------------------------------------------------------------
# scan.tcl : scan flip-flops, first placement and chains
# ----------------------------------------------------------------------------

set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Scan flip-flops
# ============================================================================

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flip-flops swapped"

# ============================================================================
# First placement
# ============================================================================

# Only the first chain order is taken from this placement, so it is
# wire-driven.
global_placement -density 0.74

# ============================================================================
# Chains
# ============================================================================

# Four chains, each in a column of its own, in strips of eight rows. They
# guide the timing-driven placement and are ordered again after cloning.
set chains [order_scan_chains 4 2.16]
stitch_scan_chains $chains BUFx2_ASAP7_75t_R
puts "scan: chain lengths [check_scan_chains 4 $build_dir/scan/$design.chains.rpt]"

save_stage $build_dir/scan $design
report_stage $build_dir/scan $design scan
