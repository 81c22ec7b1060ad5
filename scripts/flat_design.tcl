# ----------------------------------------------------------------------------
# flat_design.tcl : flat top and tile sessions by mode and corner
# ----------------------------------------------------------------------------
# A check that sources this file runs twice over. Under tclsh it is the
# driver, which starts one timer session for each mode and corner and reads
# their FLAT lines. Inside the timer it is such a session. The timer cannot
# drop one mode's constraints for the next, and pin properties give a single
# corner, hence the separate sessions.

source [file join [file dirname [info script]] check_lib.tcl]

namespace eval flat {}

proc flat::in_session {} {
  return [expr {[info commands ::sta::time_sta_ui] ne ""}]
}

# ============================================================================
# Driver
# ============================================================================

# Returns one entry per session: mode, corner and its FLAT lines as lists.
proc flat::sessions {script corners} {
  set timer [check::setting timer]
  set work [check::setting work .]
  file mkdir $work
  set modes [check::setting modes]
  if {[llength $modes] == 0 || [llength $modes] % 2} {
    error "CHECK_MODES must pair each mode with its SDC"
  }
  foreach {mode sdc} $modes {
    if {![file isfile $sdc]} {
      error "missing input $sdc"
    }
  }

  set results {}
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set log [file join $work [file rootname [file tail $script]]_${mode}_$corner.log]
      set status [catch {exec {*}$timer $script > $log 2>@1} message]
      set channel [open $log]
      set text [read $channel]
      close $channel

      set lines {}
      set done 0
      foreach line [split $text \n] {
        if {[string match "  *" $line]} {
          puts "  $mode $corner: [string trim $line]"
        }
        if {![string match "FLAT *" $line]} {
          continue
        }
        set fields [lrange [regexp -all -inline {\S+} $line] 1 end]
        switch [lindex $fields 0] {
          error {
            error "$mode $corner: [join [lrange $fields 1 end]] (see $log)"
          }
          done {
            set done 1
          }
          default {
            lappend lines $fields
          }
        }
      }
      if {!$done} {
        error "$mode $corner session ended without a result (see $log)"
      }
      lappend results [list $mode $corner $lines]
    }
  }
  unset -nocomplain ::env(CHECK_MODE) ::env(CHECK_CORNER)
  return $results
}

# ============================================================================
# Session
# ============================================================================

# A session is written as plain commands after this call, in the way of
# check::begin. The script is sourced once more under a catch, which turns an
# error into a FLAT error line, and the session ends when that pass returns.
proc flat::begin_session {} {
  variable started
  if {[info exists started]} {
    return
  }
  set started 1
  if {[catch {uplevel #0 [list source [info script]]} message options] && [dict get $options -code] == 1} {
    puts "FLAT error [string map {\n " "} $message]"
    flush stdout
    exit 2
  }
  puts "FLAT done"
  flush stdout
  exit 0
}

proc flat::result {args} {
  puts "FLAT [join $args]"
}

proc flat::spef_file {key corner} {
  set pattern [check::setting $key]
  if {$pattern eq "none"} {
    return ""
  }
  set path [string map [list % $corner] $pattern]
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

# Both levels at the session's corner, with the top linked
proc flat::read_design {} {
  set corner [check::setting corner]
  set top    [check::setting top idr_top]
  set tile   [check::setting tile idr_tile]

  define_corners $corner
  foreach lib [check::input_files libs_$corner] {
    read_liberty $lib
  }
  if {[info commands read_lef] ne ""} {
    foreach lef [check::input_files lefs] {
      read_lef $lef
    }
  }

  read_verilog [check::input_file tile_netlist]
  read_verilog [check::input_file top_netlist]
  # The router and OpenROAD keep the tile's boundary only with -hier, and
  # read_spef -path needs it.
  if {[info commands ::ord::get_db] ne ""} {
    link_design -hier $top
  } else {
    link_design $top
  }

  # A hierarchical link gives each tile copy a module name of its own, such
  # as idr_tile_u_tile1.
  set instances [check::setting tile_instances]
  set tile_pattern "^${tile}(_\\w+)?\$"
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] == 0} {
      error "$top has no instance $instance"
    }
    if {![regexp $tile_pattern [get_property $cell ref_name]]} {
      error "$instance is a [get_property $cell ref_name], not a $tile"
    }
  }
  set unlisted {}
  foreach cell [get_cells *] {
    if {[regexp $tile_pattern [get_property $cell ref_name]] && [get_full_name $cell] ni $instances} {
      lappend unlisted [get_full_name $cell]
    }
  }
  if {[llength $unlisted] > 0} {
    error "tile instances missing from CHECK_TILE_INSTANCES: $unlisted"
  }
}

# Tie cells and unloaded outputs have no wire, so a few drivers go without
# parasitics. More than one in a thousand cells means that a SPEF does not
# belong to its netlist.
proc flat::read_parasitics {} {
  set corner    [check::setting corner]
  set top_spef  [flat::spef_file top_spef $corner]
  set tile_spef [flat::spef_file tile_spef $corner]
  if {$top_spef eq "" || $tile_spef eq ""} {
    check::note "no parasitics read at one level or both, wires ignored"
  }
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$tile_spef ne ""} {
    foreach instance [check::setting tile_instances] {
      read_spef -path $instance $tile_spef
    }
  }
  if {$top_spef eq "" || $tile_spef eq ""} {
    return
  }

  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {(\d+) unannotated drivers} $text -> missing]
      || ![regexp {(\d+) partially unannotated drivers} $text -> partial]} {
    error "unparsed annotation report: [string range [string trim $text] 0 80]"
  }
  set cells [llength [get_cells -hierarchical *]]
  check::note "parasitics missing on $missing drivers and partly on $partial, of $cells cells"
  if {$missing + $partial > $cells / 1000} {
    error "parasitics missing on [expr {$missing + $partial}] drivers, the SPEF does not match the netlist"
  }
}

# Constraints of the session's mode, with the built tree propagated
proc flat::read_mode {} {
  set mode [check::setting mode]
  set sdc ""
  foreach {name file} [check::setting modes] {
    if {$name eq $mode} {
      set sdc $file
    }
  }
  if {$sdc eq ""} {
    error "mode $mode has no SDC in CHECK_MODES"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
