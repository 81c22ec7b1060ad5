# ----------------------------------------------------------------------------
# untimed_arcs.tcl : cells whose fast arcs the slow views lack
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

check::run untimed_arcs 0 {
  set work [check::setting work]
  file mkdir $work

  # Libraries in the flow's order
  define_corners ss ff
  log_begin $work/liberty.log
  foreach lib [check::input_files libs_ss] {
    read_liberty -corner ss $lib
  }
  foreach lib [check::input_files libs_ff] {
    read_liberty -corner ff $lib
  }
  log_end

  # An arc of a later corner that the first corner's cell lacks is dropped,
  # so every path through it goes untimed at that corner.
  set channel [open $work/liberty.log]
  set unmatched [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {timing group .* not found in cell} $line]} {
      if {![regexp {cell [^/ ]+/(\S+) (\S+) -> (\S+) timing group} $line -> cell from to]} {
        error "unparsed line: $line"
      }
      dict set unmatched $cell "$from->$to" 1
    }
  }
  close $channel
  foreach cell [lsort [dict keys $unmatched]] {
    check::note [format "%-24s arcs %s" $cell [join [lsort [dict keys [dict get $unmatched $cell]]] " "]]
  }

  # Instances of those cells in each netlist
  set total 0
  foreach netlist [check::input_files netlists] {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set counts {}
    foreach cell [lsort [dict keys $unmatched]] {
      set count [regexp -all -line "^\\s*$cell\\s" $text]
      if {$count > 0} {
        lappend counts "$cell $count"
        incr total $count
      }
    }
    check::note [format "%-44s %s" $netlist [expr {[llength $counts] ? [join $counts ", "] : "none"}]]
  }
  check::finish [expr {$total == 0}] $total
}
