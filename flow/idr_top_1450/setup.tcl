# ----------------------------------------------------------------------------
# setup.tcl : top views, design and constraints
# ----------------------------------------------------------------------------

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach script {kit.tcl stage.tcl scan.tcl clone.tcl} {
  source $flow_lib/$script
}
foreach script [lsort [glob $flow_lib/top_*.tcl]] {
  source $script
}

set design    idr_top
set build_dir $::env(TOP_BUILD)

set_thread_count $::env(TOP_THREADS)

# ============================================================================
# Views and design
# ============================================================================

# Setup is judged at SS and hold at SS and FF. The tiles are macros with the
# timing models of their own run, and the SRAM has one typical view for all
# corners, which the SDC derates. A stage that writes a timing model names
# its single corner, because a session with several gives every model the
# slow clock-to-output.
if {![info exists corners]} {
  set corners {ss ff}
}
set sram_lef $kit_dir/lef/fakeram_256x64.lef
set sram_lib $kit_dir/lib/NLDM/fakeram_256x64.lib
set macro_libs [dict create]
foreach corner $corners {
  dict set macro_libs $corner [list $sram_lib $::env(TOP_TILE_LIB_[string toupper $corner])]
}

if {$previous_stage eq ""} {
  read_kit_lefs $sram_lef $::env(TOP_TILE_LEF)
  read_kit_liberty $corners $macro_libs
  read_verilog $::env(TOP_NETLIST)
  link_design $design
} else {
  read_kit_liberty $corners $macro_libs
  read_db $build_dir/$previous_stage/$design.odb
}

# ============================================================================
# Constraints and wires
# ============================================================================

# From the clock tree on, the SDC is read with clock_tree_built set, so that
# the port budgets count from the mean arrival of the built tree. The shift
# mode then joins as scenes of its own, for hold on the chains.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
if {![info exists shift_mode]} {
  set shift_mode 0
}

proc read_constraints {with_shift} {
  if {!$with_shift} {
    read_sdc $::env(TOP_SDC)
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  set_mode func
  read_sdc $::env(TOP_SDC)
  read_sdc -mode shift $::env(TOP_SHIFT_SDC)
  foreach corner $::corners {
    define_scene ${corner}_shift -mode shift \
      -liberty [concat [kit_liberty_files $corner] [dict get $::macro_libs $corner]]
  }
  if {$::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# A stage that extracts its own wires reads the constraints only once the
# parasitics are in, because the port budgets take their reference pin from
# the clock arrivals that the constraints see when they are read.
if {![info exists defer_constraints] || !$defer_constraints} {
  read_constraints $shift_mode
}

source $kit_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops supply analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Top signals may use M1 to M7, over the tiles M6 and M7 only. M8 and M9
# carry the supply.
if {$previous_stage ne ""} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

set_kit_dont_use
