# ----------------------------------------------------------------------------
# eco.tcl : last timing and routing repairs on the routed tile
# ----------------------------------------------------------------------------

set previous_stage route
set clock_tree_built 1
set shift_mode 1
source [file join [file dirname [info script]] setup.tcl]

set rules_file $kit_dir/rcx_patterns.rules

# ============================================================================
# Misses on the routed tile
# ============================================================================

# Hold must meet 6 ps here, because flat timing at the top reads hold inside
# the tile 4 to 6 ps worse than the tile alone.
set setup_target 0.0
set hold_target  6.0

extract_parasitics -ext_model_file $rules_file -for_timing

proc worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::scenes] {
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold  [expr {min($hold,  [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
  }
  list $setup $hold
}

# Slew and load on the routed wires: every net is repaired, scan_en free,
# where its slew or load passes 90% of its limit. The sign-off limits are
# the kit's, at SS, and the flow's gate fails past 95%, so that the
# difference between this timer and the sign-off's does not decide a
# release; at this margin a repair that finds nothing changes nothing.
set electrical_margin 10.0
set electrical_target [expr {100.0 - $electrical_margin}]

lassign [worst_slacks] setup_slack hold_slack
lassign [electrical_use] slew_use cap_use
set electrical_over [expr {max($slew_use, $cap_use) > $electrical_target}]
detailed_route -check_only -output_drc $build_dir/eco/$design.drc_before.rpt
set router_violations [count_router_violations $build_dir/eco/$design.drc_before.rpt]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, router violations %d, slew %.1f%%, load %.1f%% of the limits" \
  $setup_slack $hold_slack $router_violations $slew_use $cap_use]

# ============================================================================
# Repair and incremental route
# ============================================================================

# Fillers make way for the new cells, and only nets whose pins were touched
# are routed again.
if {$setup_slack < $setup_target || $hold_slack < $hold_target || $router_violations > 0 || $electrical_over} {
  remove_fillers
  global_route -start_incremental
  if {$electrical_over} {
    repair_electrical $electrical_margin
  }
  if {$setup_slack < $setup_target} {
    repair_timing -setup -setup_margin 3
  }
  if {$hold_slack < $hold_target} {
    repair_timing -hold -hold_margin [expr {$hold_target + 2}]
  }
  detailed_placement
  global_route -end_incremental
  check_placement

  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M5 \
    -bridge_antennas \
    -output_drc $build_dir/eco/$design.drc.rpt \
    -verbose 1
  set router_violations [count_router_violations $build_dir/eco/$design.drc.rpt]

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  check_filled_rows
} else {
  puts "eco: nothing to repair"
}

# ============================================================================
# Outputs
# ============================================================================

save_stage $build_dir/eco $design
report_stage $build_dir/eco $design eco

extract_parasitics -ext_model_file $rules_file -for_timing
report_stage_timing $build_dir/eco $design
report_clock_tree $build_dir/eco $design
report_routing $build_dir/eco $design $router_violations
report_electrical $build_dir/eco $design

if {$router_violations > 0} {
  error "eco: $router_violations router violations are left"
}
