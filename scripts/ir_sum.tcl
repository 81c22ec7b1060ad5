# ----------------------------------------------------------------------------
# ir_sum.tcl : static IR drop of tile and top added per rail
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]
package require json

# The newest report of a run that left no check out, neither --only nor
# --early, for one level
proc whole_run {folder level} {
  set found {}
  foreach path [glob -nocomplain -directory $folder -types d ${level}*] {
    set report [file join $path report.json]
    if {![file isfile $report]} {
      continue
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} data]} {
      error "unparsed report $report"
    }
    # A level is its configuration's name, which the ECO's level shares
    # its top module with.
    set name [expr {[dict exists $data name] ? [dict get $data name] : ""}]
    if {$name eq "" && [dict exists $data top]} {
      set name [dict get $data top]
    }
    if {$name ne $level} {
      continue
    }
    if {[dict exists $data early] || ([dict exists $data not_run] && [llength [dict get $data not_run]] > 0)} {
      check::note [format "%-8s skipped %s, a partial run" $level $report]
      continue
    }
    lappend found [list [file mtime $report] $report $data]
  }
  if {[llength $found] == 0} {
    error "no whole sign-off run of $level in $folder"
  }
  return [lrange [lindex [lsort -integer -index 0 $found] end] 1 2]
}

# Drop in percent of the supply for each rail, from the items drop/NET
proc rail_drops {report data} {
  if {![dict exists $data checks ir]} {
    error "$report has no ir check"
  }
  set ir [dict get $data checks ir]
  set drops [dict create]
  if {[dict exists $ir items]} {
    foreach item [dict get $ir items] {
      if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
        continue
      }
      if {![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> value] || ![string is double -strict $value]} {
        check::note "$report: drop/$rail has no figure ([dict get $item text])"
        dict set drops $rail missing
        continue
      }
      dict set drops $rail $value
    }
  }
  if {[dict size $drops] == 0} {
    error "$report: the ir check ([dict get $ir status]) gives no drop per rail"
  }
  return $drops
}

check::run ir_sum [check::setting limit 3] {
  set limit  [check::setting limit 3]
  set folder [check::setting signoff_dir build/signoff]
  set levels [check::setting levels {idr_tile idr_top}]

  set drops [dict create]
  foreach level $levels {
    lassign [whole_run $folder $level] report data
    check::note [format "%-8s %s, verdict %s" $level $report [dict get $data verdict]]
    dict set drops $level [rail_drops $report $data]
  }

  set rails {}
  dict for {level figures} $drops {
    lappend rails {*}[dict keys $figures]
  }
  set rails [lsort -unique $rails]

  puts [format "  %-8s %s %9s  %s" rail [join [lmap level $levels {format %9s $level}]] "sum %" verdict]
  set failures 0
  set worst ""
  foreach rail $rails {
    set sum 0.0
    set row {}
    set complete 1
    foreach level $levels {
      set value missing
      if {[dict exists $drops $level $rail]} {
        set value [dict get $drops $level $rail]
      }
      if {$value eq "missing"} {
        set complete 0
        lappend row [format %9s missing]
      } else {
        set sum [expr {$sum + $value}]
        lappend row [format %9.3f $value]
      }
    }
    if {!$complete} {
      puts [format "  %-8s %s %9s  FAIL, figure missing" $rail [join $row] -]
      incr failures
      continue
    }
    set verdict [expr {$sum <= $limit ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    if {$worst eq "" || $sum > $worst} {
      set worst $sum
    }
    puts [format "  %-8s %s %9.3f  %s" $rail [join $row] $sum $verdict]
  }
  if {$worst eq ""} {
    check::finish 0 none
  }
  check::finish [expr {$failures == 0}] [format %.3f $worst]
}
