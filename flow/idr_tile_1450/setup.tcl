# ----------------------------------------------------------------------------
# setup.tcl : tile views, design and constraints
# ----------------------------------------------------------------------------

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach script {kit.tcl stage.tcl scan.tcl clone.tcl} {
  source $flow_lib/$script
}

set design    idr_tile
set build_dir $::env(TILE_BUILD)

set_thread_count $::env(TILE_THREADS)

# ============================================================================
# Views and design
# ============================================================================

# Setup is closed at SS and hold at FF. A stage that writes a timing model
# names its single corner, because a session with several gives every model
# the slow clock-to-output.
if {![info exists corners]} {
  set corners {ss ff}
}

if {$previous_stage eq ""} {
  read_kit_lefs
  read_kit_liberty $corners
  read_verilog $::env(TILE_NETLIST)
  link_design $design
} else {
  read_kit_liberty $corners
  read_db $build_dir/$previous_stage/$design.odb
}

# ============================================================================
# Constraints and wires
# ============================================================================

# From the clock tree on, the SDC is read with clock_tree_built set, so that
# the port budgets count from the mean arrival of the built tree. Hold on the
# scan chains is repaired in shift mode too, which then gets scenes of its
# own beside the functional ones.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
if {![info exists shift_mode]} {
  set shift_mode 0
}
if {![info exists sdc_file]} {
  set sdc_file $::env(TILE_SDC)
}

proc read_constraints {sdc_file with_shift} {
  if {!$with_shift} {
    read_sdc $sdc_file
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  set_mode func
  read_sdc $sdc_file
  read_sdc -mode shift $::env(TILE_SHIFT_SDC)
  foreach corner $::corners {
    define_scene ${corner}_shift -mode shift -liberty [kit_liberty_files $corner]
  }
  if {$::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

read_constraints $sdc_file $shift_mode

source $kit_dir/setRC.tcl

# M1 carries the cell pins and rails, so signal routing starts on M2. The
# layers need tracks, which the floorplan makes.
if {$previous_stage ne ""} {
  set_routing_layers -signal M2-M5 -clock M4-M5
}

set_kit_dont_use
