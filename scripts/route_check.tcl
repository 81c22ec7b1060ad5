# ----------------------------------------------------------------------------
# route_check.tcl : unrouted signal nets of a routed DEF
# ----------------------------------------------------------------------------
# A signal net with two or more pins and no wire is unrouted. It fails unless
# signoff/pending holds a row route_unrouted_<design>, where a speed grade
# appends its CHECK_LEVEL_SUFFIX to the design (route_unrouted_idr_top_1450).

source [file join [file dirname [info script]] check_lib.tcl]

check::run route_check 0 {
  foreach lef [check::input_files lefs] {
    read_lef $lef
  }
  read_def [check::input_file def]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in the DEF"
  }
  set design [$block getName][check::setting level_suffix ""]

  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {$nets == 0} {
    error "no signal net with two pins in $design"
  }

  set pending_keys {}
  set pending_file [check::setting pending signoff/pending]
  if {[file isfile $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
      if {[string trim $line] ne ""} {
        lappend pending_keys [lindex $line 0]
      }
    }
    close $channel
  }

  set count [llength $unrouted]
  check::note [format "%s: %d signal nets, %d unrouted" $design $nets $count]
  foreach name [lrange $unrouted 0 9] {
    check::note "unrouted $name"
  }
  set listed [expr {"route_unrouted_$design" in $pending_keys}]
  if {$count > 0 && $listed} {
    check::note "listed in pending as route_unrouted_$design"
  }
  check::finish [expr {$count == 0 || $listed}] $count
}
