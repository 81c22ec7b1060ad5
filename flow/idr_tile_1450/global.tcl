# ----------------------------------------------------------------------------
# global.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

set previous_stage scan
source [file join [file dirname [info script]] setup.tcl]

# Timing is read at SS with the tile's SDC and its 5% derates. The run goes
# on from the first placement, which fixed the chain order.
global_placement -timing_driven -skip_initial_place -density 0.74

estimate_parasitics -placement

save_stage $build_dir/global $design
report_stage $build_dir/global $design global
report_stage_timing $build_dir/global $design
