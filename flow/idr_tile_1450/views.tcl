# ----------------------------------------------------------------------------
# views.tcl : tile abstract, netlist, parasitics and timing models
# ----------------------------------------------------------------------------

set previous_stage eco
set view $::env(TILE_VIEW)
set build_dir $::env(TILE_BUILD)
set corner [string map {shift_ ""} $view]

# ============================================================================
# Constraints without drivers and derates
# ============================================================================

# The model would count the input driving cell into every arc, which makes
# the top read hold too optimistically, and the top derates the model's arcs
# itself. The views are therefore written from copies of the constraints
# without set_driving_cell and set_timing_derate.
set sdc_source [file dirname [file normalize $::env(TILE_SDC)]]
set sdc_copy   $build_dir/views/sdc_$view
file mkdir $sdc_copy
foreach source_file [glob $sdc_source/*.sdc] {
  set channel [open $source_file]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $sdc_copy/[file tail $source_file] w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}] \n]
  close $channel
}
set sdc_file $sdc_copy/[file tail $::env(TILE_SDC)]

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output. The port delays count from the mean arrival
# of the routed tree.
set corners [expr {$view eq "lef" ? "ss" : $corner}]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Views
# ============================================================================

# Every signal pin must touch the die edge, so that the top reaches it from
# outside the blocked area of the abstract.
proc check_edge_pins {lef} {
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel

  set width ""
  set pin ""
  set pins {}
  set inside {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*USE\s+(POWER|GROUND)} $line] || [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
      set pin ""
      continue
    }
    if {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend pins $pin
      if {!($x1 == 0 || $y1 == 0 || $x2 == $width || $y2 == $height)} {
        lappend inside $pin
      }
    }
  }
  if {$width eq "" || [llength $pins] == 0} {
    error "views: $lef has no size or no signal pins"
  }
  if {[llength $inside] > 0} {
    error "views: pins off the die edge in $lef: [lsort -unique $inside]"
  }
  puts "views: [llength [lsort -unique $pins]] signal pins, all on the die edge"
}

# The abstract goes with the final netlist. Each corner's model is timed on
# the routed wires, whose parasitics are kept beside it. A shift model reads
# the parasitics of its corner's session.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  check_edge_pins $build_dir/views/$design.lef
  write_verilog -remove_cells [physical_only_masters] $build_dir/views/$design.v
} elseif {$view ne $corner} {
  read_spef $build_dir/views/${design}_$corner.spef
  write_timing_model -library_name ${design}_$view $build_dir/views/${design}_$view.lib
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/views/${design}_$view.spef
  read_spef $build_dir/views/${design}_$view.spef
  write_timing_model -library_name ${design}_$view $build_dir/views/${design}_$view.lib
}
