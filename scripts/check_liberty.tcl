# ----------------------------------------------------------------------------
# check_liberty.tcl : block timing model against its flat timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

namespace eval views {}

# ============================================================================
# Tolerance
# ============================================================================

# Every arc is compared in a session of the model and in one of the routed
# netlist, both on the same constraints, so the input slew (no driving cell,
# a table point) and the clock slew at the block's pin are alike. What
# remains is the model's own error:
#
#   output load of 5 fF between the load points 2.88 and 11.52 fF, where the
#   slope of the clock-to-output tables changes by 0.4 ps/fF, so linear
#   interpolation errs by at most h^2/8 |f''|                     0.7 ps
#   boundary nets reduced to a pin capacitance, about 10 um of
#   M4 at 5 fF of load                                            0.5 ps
#
# which gives 1.2 ps for the tile, taken as 1.5 ps. The top's model was
# written with the tiles' models inside, so on the paths through a tile the
# tile's error counts once more, and the tile's clock pin sees the slew of
# the top's tree, between the 40 and 80 ps points of the tile's tables:
#
#   the tile's model                                              1.2 ps
#   clock slew interpolation, slope 0.22 to 0.14 ps/ps            0.5 ps
#
# which gives 2.9 ps for the top, taken as 3 ps.
#
# The shift models are compared the same way. The shift mode changes the
# period and holds scan_en high, but not the loads, the input slews or the
# clock tree, so the same error terms and tolerances apply to the scan ports
# and to the result ports that still launch in it.
set level [check::setting level]
set mode [check::setting mode func]
set tolerance [check::setting tolerance [dict get {tile 1.5 top 3.0} $level]]
set check_name [expr {$mode eq "func" ? "liberty_$level" : "liberty_${level}_$mode"}]

# ============================================================================
# Session
# ============================================================================

proc views::in_session {} {
  return [expr {[info commands ::sta::time_sta_ui] ne ""}]
}

proc views::ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Module header of the top's netlist: its port names and declarations
proc views::port_declarations {netlist top} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start [string first "module $top " $text]
  if {$start < 0} {
    set start [string first "module $top(" $text]
  }
  if {$start < 0} {
    error "$netlist has no module $top"
  }
  set header_end [string first ";" $text $start]
  set names [string range $text [string first ( $text $start]+1 [string last ) $text $header_end]-1]
  set names [lmap name [split $names ,] {string trim $name}]
  set declarations {}
  foreach line [split [string range $text $header_end+1 [string first "endmodule" $text $start]] \n] {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations [string trim $line]
    } elseif {[regexp {^\s*(wire|\w+\s+\w+\s*\()} $line]} {
      break
    }
  }
  if {[llength $declarations] == 0} {
    error "$netlist declares no port of $top"
  }
  return [list $names $declarations]
}

# The model alone, each of its ports on a port of the same name
proc views::load_model {corner} {
  set top [check::setting top]
  set netlist [check::input_file netlist]
  set work [check::setting work]
  lassign [views::port_declarations $netlist $top] names declarations
  set wrapper [file join $work model_${top}_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module model_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    puts $channel "  $declaration"
  }
  puts $channel "  $top u_model ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel

  read_liberty [check::input_file model_$corner]
  read_verilog $wrapper
  link_design model_wrapper
}

# The routed netlists with their parasitics, and blocks inside by their own
# netlists where the level has any
proc views::load_flat {corner} {
  set top [check::setting top]
  foreach lib [check::input_files libs_$corner] {
    read_liberty $lib
  }
  if {[info commands read_lef] ne ""} {
    foreach lef [check::input_files lefs] {
      read_lef $lef
    }
  }
  foreach netlist [check::setting block_netlists ""] {
    read_verilog [views::existing $netlist]
  }
  read_verilog [check::input_file netlist]
  # OpenROAD and the router keep the blocks' boundaries only with -hier,
  # which read_spef -path needs.
  if {[info commands ::ord::get_db] ne ""} {
    link_design -hier $top
  } else {
    link_design $top
  }
  read_spef [views::existing [string map [list % $corner] [check::setting spef]]]
  foreach {instance spef} [check::setting block_spefs ""] {
    read_spef -path $instance [views::existing [string map [list % $corner] $spef]]
  }
}

proc views::existing {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

# Arc values of every port from its worst slack. Input delays may count
# from a reference pin in one session and not in the other, so each arc is
# taken relative to the port's own arrival, and the clock edge less its
# uncertainty is read once from a path of each kind.
#   setup = data delay + setup time - capture clock latency
#   hold  = capture clock latency + hold time - data delay
#   clock to output = arrival at the port from the launching edge
proc views::edge {side} {
  foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_check]} {
        set edge [expr {[$end data_required_time] - [$end target_clk_delay]}]
        return [views::ps [expr {$side eq "max" ? $edge + [$end margin] : $edge - [$end margin]}]]
      }
    }
  }
  error "no register check to read the $side clock edge from"
}

proc views::pin_figure {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return none
  }
  return [tcl::mathfunc::$pick {*}$values]
}

proc views::arcs {} {
  set setup_edge [views::edge max]
  set hold_edge  [views::edge min]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]] > 0} {
      continue
    }
    set pin [sta::get_port_pin $port]
    set setup_slack [views::pin_figure $pin slack_max min]
    set hold_slack  [views::pin_figure $pin slack_min min]
    switch [get_property $port direction] {
      input {
        set late  [views::pin_figure $pin arrival_max max]
        set early [views::pin_figure $pin arrival_min min]
        if {$setup_slack eq "none" || $late eq "none"} {
          puts "VIEW $name setup none"
        } else {
          puts [format "VIEW %s setup %.2f %.2f" $name [expr {$setup_edge - $late - $setup_slack}] $setup_slack]
        }
        if {$hold_slack eq "none" || $early eq "none"} {
          puts "VIEW $name hold none"
        } else {
          puts [format "VIEW %s hold %.2f %.2f" $name [expr {$early - $hold_edge - $hold_slack}] $hold_slack]
        }
      }
      output {
        set late  [views::pin_figure $pin arrival_max max]
        set early [views::pin_figure $pin arrival_min min]
        foreach kind {clock_out_max clock_out_min} value [list $late $early] slack [list $setup_slack $hold_slack] {
          if {$value eq "none" || $slack eq "none"} {
            puts "VIEW $name $kind none"
          } else {
            puts [format "VIEW %s %s %.2f %.2f" $name $kind $value $slack]
          }
        }
      }
    }
  }
}

if {[views::in_session]} {
  set view   [check::setting view]
  set corner [check::setting corner]
  if {[catch {
    if {$view eq "model"} {
      views::load_model $corner
    } else {
      views::load_flat $corner
    }
    set ::clock_tree_built 1
    read_sdc [views::existing [string map [list % $corner] [check::setting sdc]]]
    set_propagated_clock [all_clocks]
    views::arcs
  } message]} {
    puts "VIEW error [string map {\n " "} $message]"
    flush stdout
    exit 2
  }
  puts "VIEW done"
  flush stdout
  exit 0
}

# ============================================================================
# Driver
# ============================================================================

# Returns a dict from port and arc to value and slack
proc views::session {view corner} {
  set timer [check::setting timer]
  set work [check::setting work]
  set ::env(CHECK_VIEW) $view
  set ::env(CHECK_CORNER) $corner
  set log [file join $work ${view}_$corner.log]
  catch {exec {*}$timer [info script] > $log 2>@1}
  set channel [open $log]
  set text [read $channel]
  close $channel

  set arcs [dict create]
  set done 0
  foreach line [split $text \n] {
    if {![string match "VIEW *" $line]} {
      continue
    }
    set fields [lrange [regexp -all -inline {\S+} $line] 1 end]
    switch [lindex $fields 0] {
      error {
        error "$view $corner: [join [lrange $fields 1 end]] (see $log)"
      }
      done {
        set done 1
      }
      default {
        lassign $fields port kind value slack
        if {$kind ni {setup hold clock_out_max clock_out_min}
            || ($value ne "none" && (![string is double -strict $value] || ![string is double -strict $slack]))} {
          error "unparsed session line: $line"
        }
        dict set arcs [list $port $kind] [list $value $slack]
      }
    }
  }
  if {!$done} {
    error "$view $corner session ended without a result (see $log)"
  }
  if {[dict size $arcs] == 0} {
    error "$view $corner gave no arc"
  }
  return $arcs
}

check::run $check_name $tolerance {
  file mkdir [check::setting work]
  set corners [check::setting corners {ss ff}]
  check::note "$mode mode, tolerance $tolerance ps, derived from [dict get {
    tile {load interpolation 0.7 and boundary nets 0.5 ps}
    top  {load interpolation 0.7, boundary nets 0.5, the tile model 1.2 and its clock slew 0.5 ps}
  } $level]"
  puts [format "  %-22s %-6s %-13s %9s %9s %7s  %-4s %10s" port corner arc "model ps" "flat ps" diff "" "flat slack"]

  set compared 0
  set failing 0
  set worst 0.0
  set rows {}
  foreach corner $corners {
    set model [views::session model $corner]
    set flat  [views::session flat $corner]
    foreach key [lsort -dictionary [lsort -unique [concat [dict keys $model] [dict keys $flat]]]] {
      lassign $key port kind
      set model_value [expr {[dict exists $model $key] ? [lindex [dict get $model $key] 0] : "absent"}]
      set flat_value  [expr {[dict exists $flat $key] ? [lindex [dict get $flat $key] 0] : "absent"}]
      if {$model_value eq "none" && $flat_value eq "none"} {
        continue
      }
      incr compared
      if {![string is double -strict $model_value] || ![string is double -strict $flat_value]} {
        incr failing
        puts [format "  %-22s %-6s %-13s %9s %9s %7s  FAIL arc in one view only" \
          $port $corner $kind $model_value $flat_value -]
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      set verdict ok
      if {abs($difference) > $tolerance} {
        set verdict FAIL
        incr failing
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      puts [format "  %-22s %-6s %-13s %9.2f %9.2f %7.2f  %-4s %10.2f" \
        $port $corner $kind $model_value $flat_value $difference $verdict [lindex [dict get $flat $key] 1]]
    }
  }
  if {$compared == 0} {
    error "no arc was compared"
  }
  puts "  $compared arcs compared, $failing over $tolerance ps"
  check::finish [expr {$failing == 0}] [format %.2f $worst]
}
