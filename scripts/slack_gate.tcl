# ----------------------------------------------------------------------------
# slack_gate.tcl : flow slack against the pending list
# ----------------------------------------------------------------------------
# A stage summary line reads "ss setup wns -15.4 ps ... hold wns 9.3 ps".
# Negative slack fails unless signoff/pending holds a row whose key is
# <stage>_<corner>_<kind>_<level>, for example place_ss_setup_idr_tile, and a
# router violation unless it holds <stage>_router_<level>. A speed grade
# names its levels with CHECK_LEVEL_SUFFIX (place_ss_setup_idr_tile_1450),
# because its summaries carry the module's name, and a row of release 1.2
# must not excuse the grade.
#
# A routed stage's summary may also hold the worst slew and load of its
# level as percentages of their limits:
#   "electrical slew 76.9 %  cap 31.3 %  of the limits, ..."
# Either over CHECK_ELECTRICAL_LIMIT (95 by default, 5% inside the sign-off
# limits) fails unless signoff/pending holds <stage>_slew_<level> or
# <stage>_cap_<level>.

source [file join [file dirname [info script]] check_lib.tcl]

set check::name  slack_gate
set check::limit 0

set pending_keys {}
set pending_file [check::setting pending signoff/pending]
if {[file isfile $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend pending_keys [lindex $line 0]
  }
  close $channel
}

set suffix [check::setting level_suffix ""]
set electrical_limit [check::setting electrical_limit 95]
if {![string is double -strict $electrical_limit]} {
  error "unparsed electrical limit '$electrical_limit'"
}

set failures 0
set least ""
foreach summary [check::input_files summaries] {
  set level [file rootname [file tail $summary]]$suffix
  set stage [file tail [file dirname $summary]]
  set channel [open $summary]
  set text [read $channel]
  close $channel

  set seen 0
  foreach line [split $text "\n"] {
    if {[regexp {router violations\s+(\d+)} $line -> violations]} {
      set key "${stage}_router_${level}"
      if {$violations == 0} {
        check::note [format "%-34s %9d     ok" $key $violations]
      } elseif {$key in $pending_keys} {
        check::note [format "%-34s %9d     listed in pending" $key $violations]
      } else {
        check::note [format "%-34s %9d     FAIL, not listed" $key $violations]
        incr failures
      }
      continue
    }
    if {[regexp {^electrical\s} $line]} {
      if {![regexp {^electrical\s+slew\s+(\S+)\s*%\s+cap\s+(\S+)\s*%} $line -> slew cap]} {
        error "unparsed electrical line '$line' in $summary"
      }
      foreach kind {slew cap} value [list $slew $cap] {
        if {![string is double -strict $value]} {
          error "unparsed $kind '$value' in $summary"
        }
        set key "${stage}_${kind}_${level}"
        if {$value <= $electrical_limit} {
          check::note [format "%-34s %9.1f %%   ok, limit %s %%" $key $value $electrical_limit]
        } elseif {$key in $pending_keys} {
          check::note [format "%-34s %9.1f %%   listed in pending" $key $value]
        } else {
          check::note [format "%-34s %9.1f %%   FAIL, over %s %%, not listed" $key $value $electrical_limit]
          incr failures
        }
      }
      continue
    }
    if {![regexp {^((?:ss|ff|tt)(?:_shift)?)\s+setup wns\s+(\S+) ps.*hold wns\s+(\S+) ps} $line -> corner setup hold]} {
      continue
    }
    incr seen
    foreach kind {setup hold} value [list $setup $hold] {
      if {![string is double -strict $value]} {
        error "unparsed slack '$value' in $summary"
      }
      if {$least eq "" || $value < $least} {
        set least $value
      }
      set key "${stage}_${corner}_${kind}_${level}"
      if {$value >= 0} {
        check::note [format "%-34s %9.1f ps  ok" $key $value]
      } elseif {$key in $pending_keys} {
        check::note [format "%-34s %9.1f ps  listed in pending" $key $value]
      } else {
        check::note [format "%-34s %9.1f ps  FAIL, not listed" $key $value]
        incr failures
      }
    }
  }
  if {$seen == 0} {
    error "no slack line in $summary"
  }
}

check::finish [expr {$failures == 0}] [format "%.1f" $least]
