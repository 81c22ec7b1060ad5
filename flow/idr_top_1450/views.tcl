# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed top
# ----------------------------------------------------------------------------

set previous_stage $::env(TOP_FINAL_STAGE)
set view $::env(TOP_VIEW)
set clock_tree_built 1

# ============================================================================
# Constraints for the timing models
# ============================================================================

# A model would count the input driving cells into every arc, and the level
# above derates the arcs itself, so the models are written from copies of the
# constraints without set_driving_cell and set_timing_derate.
set views_dir $::env(TOP_BUILD)/views
set model_view [regexp {^(shift_)?(ss|ff|tt)$} $view -> shift corner]
if {$model_view} {
  set sdc_copy $views_dir/sdc_$view
  file mkdir $sdc_copy
  foreach source_file [glob [file dirname [file normalize $::env(TOP_SDC)]]/*.sdc] {
    set channel [open $source_file]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $sdc_copy/[file tail $source_file] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}] \n]
    close $channel
  }
  set mode_sdc [expr {$shift eq "" ? $::env(TOP_SDC) : $::env(TOP_SHIFT_SDC)}]
  set ::env(TOP_SDC) $sdc_copy/[file tail $mode_sdc]
  set corners [list $corner]
} else {
  set corners ss
}
if {$view eq "shift"} {
  set ::env(TOP_SDC) $::env(TOP_SHIFT_SDC)
}

source [file join [file dirname [info script]] setup.tcl]

# The kit has one set of extraction rules, so every corner's SPEF is the
# same. The timing models are written on the extracted wires, and a shift
# model reads those of its corner's session.
if {$view in {ss ff tt}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views_dir/${design}_$view.spef
}
if {$model_view} {
  read_spef $views_dir/${design}_$corner.spef
}

# ============================================================================
# Views
# ============================================================================

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[is_physical_only $inst]} {
        lappend physical [[$inst getMaster] getName]
      }
    }
    write_verilog -remove_cells [lsort -unique $physical] $views_dir/$design.v
    write_sdc -no_timestamp $views_dir/${design}_func.sdc
  }
  shift {
    write_sdc -no_timestamp $views_dir/${design}_shift.sdc
  }
  default {
    write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
  }
}
