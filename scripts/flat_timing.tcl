# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold through the whole hierarchy
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ============================================================================
# Session: worst slack at one mode and corner
# ============================================================================

if {[flat::in_session]} {
  flat::begin_session
  flat::read_design
  flat::read_parasitics
  flat::read_mode

  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no $check path"
    }
    set worst ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [[$end path] pin]]]
      }
    }

    # Failing endpoints, counted up to a cap
    set cap 10000
    set failing 0
    if {[lindex $worst 0] < 0} {
      foreach end [find_timing_paths -path_delay $side -slack_max 0 \
                     -group_path_count $cap -endpoint_path_count 1] {
        if {[$end slack] < 0} {
          incr failing
        }
      }
    }
    flat::result $check [format %.1f [lindex $worst 0]] $failing [lindex $worst 1]
  }
  return
}

# ============================================================================
# Driver
# ============================================================================

check::begin flat_timing 0
set sessions [flat::sessions [info script] {ss ff}]

puts [format "  %-6s %-6s %-6s %10s %9s  %s" mode corner check "slack ps" failing "worst endpoint"]
set worst ""
set negative 0
foreach session $sessions {
  lassign $session mode corner lines
  set checks {}
  foreach fields $lines {
    lassign $fields check slack failing endpoint
    if {$check ni {setup hold} || ![string is double -strict $slack] || ![string is integer -strict $failing]} {
      error "unparsed session line: $fields"
    }
    lappend checks $check
    set verdict ok
    if {$slack < 0} {
      set verdict FAIL
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    puts [format "  %-6s %-6s %-6s %10.1f %9s  %-4s %s" $mode $corner $check $slack \
      [expr {$failing >= 10000 ? ">=10000" : $failing}] $verdict $endpoint]
  }
  if {[lsort $checks] ne {hold setup}} {
    error "$mode $corner gave no setup and hold slack"
  }
}
check::finish [expr {$negative == 0}] $worst
