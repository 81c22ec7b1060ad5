# ----------------------------------------------------------------------------
# clone.tcl : broadcast register cloning and chain restitching
# ----------------------------------------------------------------------------

set previous_stage global
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Chains apart
# ============================================================================

# The chains from the scan stage are taken apart before cloning, so that
# every copy can join a chain as a flip-flop of its own.
puts "scan: [unstitch_scan_chains 4] scan inputs disconnected"

# ============================================================================
# Clones
# ============================================================================

# The candidate broadcast register feeds every window comparator. Each of its
# flip-flops is copied until no copy drives more than 24 pins, counted
# through buffers and inverters with the scan successor included, and the
# copies are placed among the pins they drive.
set broadcast_registers $::env(TILE_BROADCAST_REGISTERS)
set max_sinks 24

lassign [clone_registers $broadcast_registers $max_sinks] registers copies
puts "clone: $registers registers, $copies copies"

detailed_placement

# ============================================================================
# Chains
# ============================================================================

# The same four columns and strips of eight rows as the scan stage, ordered
# again on the placed flip-flops and their copies.
set chains [order_scan_chains 4 2.16]
stitch_scan_chains $chains BUFx2_ASAP7_75t_R

check_register_sinks $broadcast_registers $max_sinks $build_dir/clone/$design.clones.rpt
puts "scan: chain lengths [check_scan_chains 4 $build_dir/clone/$design.chains.rpt]"

estimate_parasitics -placement

save_stage $build_dir/clone $design
report_stage $build_dir/clone $design clone
report_stage_timing $build_dir/clone $design
