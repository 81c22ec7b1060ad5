# ----------------------------------------------------------------------------
# place.tcl : placement repair and legal placement
# ----------------------------------------------------------------------------

set previous_stage clone
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Repair
# ============================================================================

# Every port gets a buffer of its own beside its pin. buffer_ports leaves out
# scan_en, which is under case analysis in functional mode, so its buffer is
# put in by hand. repair_design then gives scan_en a buffer tree, which its
# fanout calls for.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold

detailed_placement
check_placement

# ============================================================================
# Checks and outputs
# ============================================================================

set broadcast_registers $::env(TILE_BROADCAST_REGISTERS)
check_register_sinks $broadcast_registers 24 $build_dir/place/$design.clones.rpt
check_scan_chains 4 $build_dir/place/$design.chains.rpt

estimate_parasitics -placement

save_stage $build_dir/place $design
report_stage $build_dir/place $design place
report_stage_timing $build_dir/place $design

# ============================================================================
# Congestion estimate
# ============================================================================

# Global routing only judges the placement here and is not kept.
global_route -allow_congestion -verbose
