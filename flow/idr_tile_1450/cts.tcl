# ----------------------------------------------------------------------------
# cts.tcl : clock tree and post-tree repair
# ----------------------------------------------------------------------------

set previous_stage place
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Clock tree
# ============================================================================

# The tree is built at SS in functional mode. Its upper levels run on M5,
# about a third of the resistance that the platform gives clock wires.
set_wire_rc -clock -layer M5

# The tile's share of the block's clock budget is about 200 ps of insertion
# and 40 ps of skew. An RVT tree took 280 ps at SS, so the tree is built of
# LVT buffers. The bound of 30 ps leaves the rest to routing. Branches behind
# the clock gates are balanced against the free ones. The gates are not
# copied, so that the netlist keeps the clock gates of the RTL.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 \
  -no_gate_clones

report_cts -out_file $build_dir/cts/$design.cts.rpt

# ============================================================================
# Repair behind the tree
# ============================================================================

# The constraints are read again with the tree in place, so that the port
# delays count from its mean arrival, and the shift mode joins for hold.
set clock_tree_built 1
set shift_mode 1
read_constraints $sdc_file $shift_mode

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Flat timing at the top reads hold inside the tile 4 to 6 ps worse than the
# tile alone, and routing takes a little more, so hold is padded to 12 ps in
# both modes.
repair_timing -hold -hold_margin 12

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Checks and outputs
# ============================================================================

check_scan_chains 4 $build_dir/cts/$design.chains.rpt

save_stage $build_dir/cts $design
report_stage $build_dir/cts $design cts
report_stage_timing $build_dir/cts $design
report_clock_tree $build_dir/cts $design
