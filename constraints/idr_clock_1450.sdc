# ----------------------------------------------------------------------------
# idr_clock_1450.sdc : clock, modes and derates of the 1.45 GHz grade
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF. A mode file sets mode to func or shift
# before sourcing its level file. Read without a mode, the functional period
# applies and scan_en stays free, so the router also repairs hold on the shift
# paths.

if {![info exists mode]} {
  set mode free
}

# ============================================================================
# Clock
# ============================================================================

set clock_period [dict get {func 689.7  shift 5000.0  free 689.7} $mode]

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# The spine ends in a clock buffer at the pin. A block's timing views are
# written with timing_model set to 1 and without this driver, which would
# otherwise be counted into every arc of the view.
if {![info exists timing_model] || !$timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "func"} {
  # Functional mode: scan_en is tied low by the chip's test controller.
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: scan_en is data. The chip's test controller raises it before a
# shift and lowers it for the capture cycle, so it is timed at the shift
# period from its port to every scan flip-flop's enable and every clock
# gate's test enable, against its input budget.
