# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, fill and extraction
# ----------------------------------------------------------------------------

set previous_stage cts
set clock_tree_built 1
set shift_mode 1
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Global route
# ============================================================================

# A sixth of each layer is held back for the detailed router's pin access
# and vias. Any overflow stops the stage.
set_global_routing_layer_adjustment M2-M5 0.15

global_route -congestion_iterations 100 -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing

# The setup repair's new inverters can drive more than the slew limit
# allows, which repair_design before it never sees: at 689.7 ps one such net
# reached 332 ps in sign-off against 320. Slew is repaired again after
# timing, with 10% in hand for the extracted wires.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10

# scan_en is held by case analysis in functional mode, where the timer then
# gives the scan enable's buffer tree no slew, so the repairs above see it
# only in shift mode. Its slew is repaired with the case analysis lifted,
# which is then set again.
lift_scan_enable_case
repair_design -slew_margin 10
hold_scan_enable_case
detailed_placement
global_route -end_incremental
check_placement

# ============================================================================
# Detailed route
# ============================================================================

# The kit's technology LEF holds no antenna rules and the kit has no diode
# cell, so antenna repair is left to the router's metal bridges, and the
# check after routing must come out clean.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M5 \
  -bridge_antennas \
  -output_drc $build_dir/route/$design.drc.rpt \
  -verbose 1

set router_violations [count_router_violations $build_dir/route/$design.drc.rpt]
set antenna_violations [check_antennas -report_file $build_dir/route/$design.antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations nets break the antenna rules"
}

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. The taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_filled_rows

# ============================================================================
# Outputs
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $build_dir/route $design
report_stage $build_dir/route $design route

set rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules_file -for_timing
report_stage_timing $build_dir/route $design
report_clock_tree $build_dir/route $design
report_routing $build_dir/route $design $router_violations

if {$router_violations > 0} {
  error "route: $router_violations router violations are left, see $build_dir/route/$design.drc.rpt"
}
