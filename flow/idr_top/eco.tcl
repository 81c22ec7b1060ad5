# ----------------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed top
# ----------------------------------------------------------------------------

set previous_stage route
set clock_tree_built 1
set shift_mode 1
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
file mkdir $build_dir/eco

proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::scenes] {
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold  [expr {min($hold,  [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
  }
  list $setup $hold
}

# Hold must meet 6 ps on the routed top, as in the tile, so that flat timing
# with the tiles' own wires keeps a few ps of margin.
set hold_target 6.0

extract_for_timing $build_dir/eco/$design.spef
lassign [worst_slacks] setup_before hold_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ============================================================================
# Repair
# ============================================================================

# Only cells that the repair adds or resizes may move: every other cell is
# locked around legalization, so that its wires stay valid.
proc repair_round {setup} {
  remove_fillers
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }

  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -skip_pin_swap
  }
  repair_timing -hold -hold_margin [expr {$::hold_target + 2}]

  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $::build_dir/eco/$::design.drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

  set fillers {}
  foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement
}

# Each round reroutes what it changed, and the new wires can leave a few
# ends short again, so up to three rounds are run.
set rounds 0
set violations 0
lassign [list $setup_before $hold_before] setup hold
while {($setup < 0 || $hold < $hold_target) && $rounds < 3} {
  repair_round $setup
  incr rounds
  set violations [detailed_route_num_drvs]
  extract_for_timing $build_dir/eco/$design.spef
  lassign [worst_slacks] setup hold
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, router violations %d" $rounds $setup $hold $violations]
}

# ============================================================================
# Outputs
# ============================================================================

save_stage $build_dir/eco $design
report_stage $build_dir/eco $design eco

set channel [open $build_dir/eco/$design.summary a]
puts $channel [format "eco        before setup %.1f ps  hold %.1f ps, %d rounds" $setup_before $hold_before $rounds]
puts $channel "router violations $violations"
close $channel
report_stage_timing $build_dir/eco $design

if {$violations > 0} {
  error "eco: $violations router violations, see $build_dir/eco/$design.drc.rpt"
}
