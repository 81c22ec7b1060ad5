# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, fill
# ----------------------------------------------------------------------------

set previous_stage cts
set clock_tree_built 1
set shift_mode 1
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Global route
# ============================================================================

# Signals stay on M2 to M7 (setup), and the router is given no overflow to
# leave behind.
set_global_routing_layer_adjustment M2-M5 0.3
set_global_routing_layer_adjustment M6-M7 0.1

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build_dir/route/$design.congestion.rpt \
  -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

# No repair_design here: on global routes it buffered some 10,000 nets for
# sharper edges beside the tiles, which no limit asks for, and filled the
# rows that hold repair needs. Slew and load were repaired at placement and
# behind the tree.
#
# Hold is repaired with 14 ps of margin. With 8 ps, the worst end at FF read
# -0.3 ps on the extracted wires after detailed routing, and the ECO stage
# then found no free rows beside a scan hop between two gated branches
# (band_map[254] of sector 2's bank 0, +3.3 ps against its 9 ps target). Here
# the cells may still move to make room.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 14

detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/route/$design.congestion.rpt
check_placement

# ============================================================================
# Antennas
# ============================================================================

repair_antennas
check_antennas -report_file $build_dir/route/$design.antennas.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $build_dir/route/$design.drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

if {[repair_antennas]} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $build_dir/route/$design.drc.rpt \
    -droute_end_iter      64 \
    -verbose              1
}
check_antennas -report_file $build_dir/route/$design.antennas.rpt

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells added after routing can break spacing to
# the wires.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Outputs
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $build_dir/route $design
report_stage $build_dir/route $design route

set violations [detailed_route_num_drvs]
set channel [open $build_dir/route/$design.summary a]
puts $channel "router violations $violations"
close $channel
puts "router violations $violations"

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/route/$design.spef
read_spef $build_dir/route/$design.spef
report_stage_timing $build_dir/route $design

if {$violations > 0} {
  error "route: $violations router violations, see $build_dir/route/$design.drc.rpt"
}
