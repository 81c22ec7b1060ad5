# ----------------------------------------------------------------------------
# place.tcl : placement of the top's own cells and scan chains
# ----------------------------------------------------------------------------

set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

set placement_density 0.62
set_global_routing_layer_adjustment M2-M7 0.3

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -density $placement_density -skip_io

# Eight chains of the top's own flip-flops on scan_in[32] to scan_in[39],
# after the tiles' 32
set chains [order_scan_stripes 8 2.16]
puts "scan: chain lengths [stitch_scan_chains $chains BUFx2_ASAP7_75t_R 32]"

# ============================================================================
# Placement with the chains, and repair
# ============================================================================

# Timing-driven placement spent a third more area on buffers against the
# reader's long paths, for little gain after setup repair, so placement goes
# by wire length and repair_timing closes timing.
global_placement -density $placement_density -incremental

# Every input gets a buffer of its own at its pin, as a port that switches
# must meet a buffer before any logic. scan_en, held by case analysis, gets
# its buffer tree from repair_design, which its fanout calls for.
buffer_ports -inputs

estimate_parasitics -placement
repair_design
detailed_placement

optimize_mirroring
check_placement

# ============================================================================
# Repair on global routes and congestion estimate
# ============================================================================

# Setup is repaired on global routes only. The wires that cross the array
# (band reads of tiles 3 and 7, the reader state of sectors 0 and 4) are
# priced far better from them than from placement, and a first repair on
# placement wires added about 3,800 cells that the tree step and routing
# did not need. Global routing only judges the placement here and is not
# kept.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement

global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/$design.congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Timing at the slow corner
# ============================================================================

# Paths are grouped by where they cross the tile boundary: SRAM reads into
# the feeder pins, tile results into the port registers, and the top's own.
group_path -name feeder  -through [get_pins u_tile*/fd_*]
group_path -name results -through [get_pins u_tile*/res_*]
group_path -name inputs  -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

puts "scan: chains checked, lengths [check_scan_chains 8 $build_dir/place/$design.chains.rpt 32]"

save_stage $build_dir/place $design
report_stage $build_dir/place $design place
report_stage_timing $build_dir/place $design

# Worst and total negative slack at SS for each group, then each group's
# worst path.
set report [open $build_dir/place/$design.groups.rpt w]
puts $report [format "%-8s %9s %11s %9s" group wns_ps tns_ps failing]
foreach group {clk feeder results inputs outputs} {
  set paths [find_timing_paths -path_delay max -path_group $group -corner ss \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-8s %9.1f %11.1f %9d" $group $worst $total $failing]
}
close $report
foreach group {clk feeder results inputs outputs} {
  report_checks -path_delay max -corner ss -path_group $group -fields {slew cap fanout} -digits 1 \
    >> $build_dir/place/$design.groups.rpt
}
