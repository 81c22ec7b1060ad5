# ----------------------------------------------------------------------------
# idr_top_1450.sdc : top level constraints of the 1.45 GHz grade
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] idr_clock_1450.sdc]

# ============================================================================
# SRAM view
# ============================================================================

# The SRAM has a typical view only, so its delays get 10% each way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Fitter links (west edge)
# ============================================================================

set link_ports [get_ports {fit*}]
set_input_delay {*}$outside -max 330 $link_ports
set_input_delay {*}$outside -min   0 $link_ports

# ============================================================================
# Output links and error flags (east edge)
# ============================================================================

# The sticky error flags leave beside the output links and get their budget.
set output_ports [get_ports {vtx* err_*}]
set_output_delay {*}$outside -max 300 $output_ports
set_output_delay {*}$outside -min   0 $output_ports

# ============================================================================
# Reset (southwest corner)
# ============================================================================

# rst_n comes from the chip's reset synchronizer at the end of the clock spine,
# as close as the fitter links, and is registered once near the corner.
set_input_delay {*}$outside -max 330 [get_ports rst_n]
set_input_delay {*}$outside -min   0 [get_ports rst_n]

# ============================================================================
# Scan (west and east edges)
# ============================================================================

# The budgets follow the period of the mode, and leave the top 30% of it to
# carry each chain across the array to its tile. scan_en reaches every tile by
# a buffer tree of the top, which gets 40%, since the tiles expect it at 60%.
set_input_delay  {*}$outside -max [expr {0.20 * $clock_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0                             [get_ports scan_en]
set_input_delay  {*}$outside -max [expr {0.30 * $clock_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0                             [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.30 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0                             [get_ports {scan_out[*]}]
