# ----------------------------------------------------------------------------
# idr_tile_1450.sdc : merger tile constraints of the 1.45 GHz grade
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] idr_clock_1450.sdc]

# ============================================================================
# Drivers and loads
# ============================================================================

# The top buffers every tile pin with a cell of its own next to the pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Feeder bus (west edge)
# ============================================================================

# The feeder word leaves an SRAM in the top's strip and passes the reader's
# own/band multiplexer before it reaches the tile's west edge. Its delay does
# not scale with the period, so the grade keeps the budget and the tile's
# slot register gets 51 ps less.
#
#   SRAM clock to output, typical-only view      218 ps
#   with the 10% derate of that view             240 ps
#   feeder multiplexer and wire to the tile       40 ps
#   input delay                                  280 ps
#   left for the slot register                   689.7 - 22 - 280 = 388 ps
#
# The fastest feeder source is a reader's header register in the top band,
# whose clock-to-output and inverter take 33 ps at FF. The minimum leaves
# 13 ps of that to skew between the top's registers and the tile's mean
# arrival. A minimum of 0 had hold repair put up to 150 ps of SS delay on
# the feeder paths, which flat timing showed on the routed block.
#
#   reader register clock to output at FF         28 ps
#   inverter to the bus                            5 ps
#   skew to the tile's mean arrival              -13 ps
#   minimum input delay                           20 ps
set feeder_ports [get_ports {fd_*}]
set_input_delay {*}$outside -max 280 $feeder_ports
set_input_delay {*}$outside -min  20 $feeder_ports

# ============================================================================
# Results (east edge)
# ============================================================================

# Results go to a port register in the east strip, up to 150 um away.
#
#   150 um on M4/M5 with two repeaters at SS     100 ps
#   port register setup at SS                     30 ps
#   skew between tile and strip registers         40 ps
#   with the 5% late derate                      180 ps
#   left inside the tile                         689.7 - 22 - 180 = 488 ps
set result_ports [get_ports {res_*}]
set_output_delay {*}$outside -max 180 $result_ports
set_output_delay {*}$outside -min   0 $result_ports

# ============================================================================
# Reset (south edge)
# ============================================================================

# rst_n comes from the top's reset register near the southwest corner, up to
# about 500 um of buffered wire from the farthest tile, and is registered again
# right at the pin.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min   0 [get_ports rst_n]

# ============================================================================
# Scan (south edge)
# ============================================================================

# Scan ports reach the top's edges through the array, so their budgets follow
# the period of the mode and leave the tile 40% of it. Chains are stitched by
# place, so their ends lie near the pins.
set_input_delay  {*}$outside -max [expr {0.60 * $clock_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0                             [get_ports scan_en]
set_input_delay  {*}$outside -max [expr {0.60 * $clock_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0                             [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0                             [get_ports {scan_out[*]}]
