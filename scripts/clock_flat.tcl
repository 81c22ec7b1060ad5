# ----------------------------------------------------------------------------
# clock_flat.tcl : clock skew, insertion and slew through the hierarchy
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ============================================================================
# Session: clock arrivals and slews at one mode and corner
# ============================================================================

if {[flat::in_session]} {
  flat::begin_session
  flat::read_design
  flat::read_parasitics
  flat::read_mode

  set instances [check::setting tile_instances]
  set slew_limit [check::setting slew_limit none]

  # Register and SRAM clock pins, each at the mean of its early and late
  # arrival, so that the 5% derate does not count into the skew
  set groups [dict create]
  set unclocked {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unclocked $name
      continue
    }
    set latency [expr {($late + $early) / 2.0}]
    lappend sinks [list $latency $name]

    set group top
    foreach instance $instances {
      if {[string match $instance/* $name]} {
        set group $instance
      }
    }
    if {$group eq "top" && ![regexp {_ASAP7_75t_} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set group macros
    }
    if {$group eq "macros"} {
      flat::result macro $name [format "%.1f %.1f" $latency [get_property $pin slew_max]]
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $latency $latency]
    }
    lassign [dict get $groups $group] count least most
    dict set groups $group [list [incr count] [expr {min($least, $latency)}] [expr {max($most, $latency)}]]
  }
  if {[llength $sinks] == 0} {
    error "no register clock pin has a clock arrival"
  }
  foreach instance $instances {
    if {![dict exists $groups $instance]} {
      error "the clock reaches no register in $instance"
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0] least least_pin
  lassign [lindex $sinks end] most most_pin
  flat::result sinks [llength $sinks] [format "%.1f %.1f" $least $most] $least_pin $most_pin
  dict for {group figures} $groups {
    lassign $figures count low high
    flat::result group $group $count [format "%.1f %.1f" $low $high]
  }
  flat::result unclocked [llength $unclocked] {*}[lrange $unclocked 0 2]

  # Slew at every leaf pin of the tree, from the port to the clock pins
  set worst 0.0
  set worst_pin ""
  set tree 0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    incr tree
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "none" && $slew > $slew_limit} {
      incr over
    }
  }
  if {$tree == 0} {
    error "no pin of the clock tree has a clock"
  }
  flat::result slew $tree [format %.1f $worst] $over $worst_pin
  return
}

# ============================================================================
# Driver
# ============================================================================

set skew_limit      [check::setting skew_limit 120]
set insertion_limit [check::setting insertion_limit 650]

check::begin clock_flat $skew_limit/$insertion_limit

# Clock slew limit from the SDCs of every mode, and all SDCs beside them that
# they may source
set sdc_files {}
foreach {mode sdc} [check::setting modes] {
  lappend sdc_files {*}[glob -nocomplain -directory [file dirname $sdc] *.sdc]
}
set slew_limit none
foreach file [lsort -unique $sdc_files] {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
      continue
    }
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {![string match -* $word]} {
        set value $word
        break
      }
    }
    if {![string is double -strict $value]} {
      error "unparsed clock slew limit in $file: [string trim $line]"
    }
    check::note "clock slew limit $value ps in [file tail $file]"
    if {$slew_limit eq "none" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
if {$slew_limit eq "none"} {
  check::note "the constraints set no clock slew limit (set_max_transition -clock_path), slew is not judged"
}

# Sessions
set ::env(CHECK_SLEW_LIMIT) $slew_limit
set sessions [flat::sessions [info script] {ss tt ff}]

# Results by session
set failures 0
set worst_skew 0.0
set worst_insertion 0.0
set rows {}
set slews {}
set details {}
set macros {}
set first_mode [lindex [check::setting modes] 0]
foreach session $sessions {
  lassign $session mode corner lines
  set found {}
  foreach fields $lines {
    set kind [lindex $fields 0]
    dict set found $kind 1
    switch $kind {
      sinks {
        lassign $fields - count least most least_pin most_pin
        if {![string is double -strict $least] || ![string is double -strict $most]} {
          error "unparsed session line: $fields"
        }
        set skew [expr {$most - $least}]
        set verdict ok
        if {$skew > $skew_limit || $most > $insertion_limit} {
          set verdict FAIL
          incr failures
        }
        set worst_skew [expr {max($worst_skew, $skew)}]
        set worst_insertion [expr {max($worst_insertion, $most)}]
        lappend rows [format "  %-6s %-6s %7d %9.1f %9.1f %8.1f  %-4s %s" \
          $mode $corner $count $least $most $skew $verdict $most_pin]
      }
      group {
        lassign $fields - group count low high
        if {$mode eq $first_mode} {
          lappend details [format "  %-6s %-9s %7d %9.1f %9.1f" $corner $group $count $low $high]
        }
      }
      macro {
        lassign $fields - pin latency slew
        if {![string is double -strict $latency] || ![string is double -strict $slew]} {
          error "unparsed session line: $fields"
        }
        if {$mode eq $first_mode} {
          lappend macros [format "  %-6s %-52s %9.1f %9.1f" $corner $pin $latency $slew]
        }
      }
      unclocked {
        lassign $fields - count
        if {$count > 0} {
          lappend rows "  $mode $corner: FAIL $count clock pins without a clock: [lrange $fields 2 end]"
          incr failures
        }
      }
      slew {
        lassign $fields - tree worst over pin
        if {![string is double -strict $worst]} {
          error "unparsed session line: $fields"
        }
        set text [format "  %-6s %-6s %7d %9.1f  %s" $mode $corner $tree $worst $pin]
        if {$slew_limit ne "none"} {
          append text [format ", %d over %s ps" $over $slew_limit]
          if {$over > 0} {
            append text "  FAIL"
            incr failures
          }
        }
        lappend slews $text
      }
      default {
        error "unparsed session line: $fields"
      }
    }
  }
  foreach kind {sinks unclocked slew} {
    if {![dict exists $found $kind]} {
      error "$mode $corner gave no $kind line"
    }
  }
}

puts [format "  %-6s %-6s %7s %9s %9s %8s  %s" mode corner sinks "least ps" "most ps" "skew ps" "latest sink"]
foreach row $rows {
  puts $row
}
puts [format "  %-6s %-6s %7s %9s  %s" mode corner pins "slew ps" "slowest pin"]
foreach row $slews {
  puts $row
}
puts [format "  %-6s %-9s %7s %9s %9s" corner level sinks "least ps" "most ps"]
foreach row $details {
  puts $row
}
puts [format "  %-6s %-52s %9s %9s" corner "macro clock pin" "ps" "slew ps"]
foreach row $macros {
  puts $row
}
check::finish [expr {$failures == 0}] [format "%.1f/%.1f" $worst_skew $worst_insertion]
