# ----------------------------------------------------------------------------
# power.tcl : block power by level, corner and threshold flavour
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

namespace eval power {}

proc power::in_session {} {
  return [expr {[info commands ::sta::time_sta_ui] ne ""}]
}

proc power::existing {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

# ============================================================================
# Session: one corner
# ============================================================================

# The flat block, each tile as its routed netlist with its parasitics
proc power::load {corner} {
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
  if {[info commands ::ord::get_db] ne ""} {
    link_design -hier idr_top
  } else {
    link_design idr_top
  }
  read_spef [power::existing [string map [list % $corner] [check::setting top_spef]]]
  foreach instance [check::setting tile_instances] {
    read_spef -path $instance [power::existing [string map [list % $corner] [check::setting tile_spef]]]
  }
  set ::clock_tree_built 1
  read_sdc [check::input_file sdc]
  set_propagated_clock [all_clocks]
}

# Activity of the workload as transitions per second and share of time
# high, by pin, from the Tcl table of a gate-level run whose names join
# instance and pin with a dot. A table of the tile is applied to every tile
# instance.
proc power::annotate {file prefixes} {
  namespace eval ::so {}
  array unset ::so::activity
  source $file
  if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    error "$file holds no activity table"
  }
  set unit [sta::time_ui_sta 1.0]
  set found 0
  set missing 0
  foreach key [array names ::so::activity] {
    lassign $::so::activity($key) rate duty
    set dot [string last . $key]
    set name [expr {$dot < 0 ? $key : "[string range $key 0 $dot-1]/[string range $key $dot+1 end]"}]
    foreach prefix $prefixes {
      set pin [sta::find_pin $prefix$name]
      if {$pin eq "NULL" || $pin eq ""} {
        incr missing
        continue
      }
      set_power_activity -pins $pin -density [expr {$rate * $unit}] -duty $duty
      incr found
    }
  }
  puts "POWER annotated [file tail $file] $found $missing"
}

proc power::milliwatts {values} {
  return [lmap value $values {format %.4f [expr {$value * 1e3}]}]
}

if {[power::in_session]} {
  set corner [check::setting corner]
  if {[catch {
    power::load $corner
    set instances [check::setting tile_instances]
    power::annotate [check::input_file top_activity] {{}}
    power::annotate [check::input_file tile_activity] [lmap instance $instances {format %s/ $instance}]

    set scene [sta::cmd_scene]
    set design [sta::design_power $scene]
    puts "POWER total [power::milliwatts [lrange $design 0 3]]"
    foreach group {sequential combinational clock macro pad} index {1 2 3 4 5} {
      puts "POWER group $group [power::milliwatts [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]]]"
    }

    # Leaf cells by level and by threshold flavour
    set levels [dict create]
    set flavours [dict create]
    foreach cell [get_cells -hierarchical *] {
      if {[get_property $cell is_hierarchical]} {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set level top
      foreach instance $instances {
        if {[string match $instance/* $name]} {
          set level tiles
          break
        }
      }
      if {[string match fakeram* $master]} {
        set level sram
      }
      lassign [sta::instance_power $cell $scene] internal switching leakage total
      if {![dict exists $levels $level]} {
        dict set levels $level {0 0 0 0 0}
      }
      lassign [dict get $levels $level] count sum_internal sum_switching sum_leakage sum_total
      dict set levels $level [list [incr count] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]

      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        set flavour [expr {$level eq "sram" ? "sram" : "other"}]
      }
      if {![dict exists $flavours $flavour]} {
        dict set flavours $flavour {0 0}
      }
      lassign [dict get $flavours $flavour] count sum_leakage
      dict set flavours $flavour [list [incr count] [expr {$sum_leakage + $leakage}]]
    }
    dict for {level figures} $levels {
      puts "POWER level $level [lindex $figures 0] [power::milliwatts [lrange $figures 1 end]]"
    }
    dict for {flavour figures} $flavours {
      puts "POWER flavour $flavour [lindex $figures 0] [power::milliwatts [lrange $figures 1 1]]"
    }
  } message]} {
    puts "POWER error [string map {\n " "} $message]"
    flush stdout
    exit 2
  }
  puts "POWER done"
  flush stdout
  exit 0
}

# ============================================================================
# Driver
# ============================================================================

proc power::session {corner} {
  set work [check::setting work]
  set ::env(CHECK_CORNER) $corner
  set log [file join $work power_$corner.log]
  catch {exec {*}[check::setting timer] [info script] > $log 2>@1}
  set channel [open $log]
  set text [read $channel]
  close $channel
  set lines {}
  set done 0
  foreach line [split $text \n] {
    if {![string match "POWER *" $line]} {
      continue
    }
    set fields [lrange [regexp -all -inline {\S+} $line] 1 end]
    switch [lindex $fields 0] {
      error {
        error "$corner: [join [lrange $fields 1 end]] (see $log)"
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
    error "$corner session ended without a result (see $log)"
  }
  return $lines
}

# Die area in mm2 from the DIEAREA of a DEF
proc power::die_area {def} {
  set channel [open [power::existing $def]]
  set area ""
  set units ""
  while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
      set area [expr {($x2 - $x1) * ($y2 - $y1) / double($units) / $units / 1e6}]
      break
    }
  }
  close $channel
  if {$area eq "" || $units eq ""} {
    error "no rectangular DIEAREA in $def"
  }
  return $area
}

check::run power none {
  file mkdir [check::setting work]
  foreach key {top_netlist tile_netlist top_activity tile_activity sdc} {
    check::input_file $key
  }
  set die [power::die_area [check::setting die_def]]
  set threshold [check::setting annotated_pct 90]
  set report [open [check::setting report] w]
  proc out {channel text} {
    puts $text
    puts $channel $text
  }
  out $report [format "  die %.6f mm2" $die]

  foreach corner [check::setting corners {tt ss ff}] {
    set found 0
    set missing 0
    foreach fields [power::session $corner] {
      set rest [lassign $fields kind]
      switch $kind {
        annotated {
          lassign $rest file pins absent
          incr found $pins
          incr missing $absent
        }
        total {
          lassign $rest internal switching leakage total
          out $report [format "  %-3s total          internal %9.3f  switching %9.3f  leakage %7.3f  total %9.3f mW  %6.0f mW/mm2" \
            $corner $internal $switching $leakage $total [expr {$total / $die}]]
        }
        group {
          lassign $rest group internal switching leakage total
          out $report [format "  %-3s group %-13s internal %9.3f  switching %9.3f  leakage %7.3f  total %9.3f mW" \
            $corner $group $internal $switching $leakage $total]
        }
        level {
          lassign $rest level count internal switching leakage total
          out $report [format "  %-3s level %-6s %7d internal %9.3f  switching %9.3f  leakage %7.3f  total %9.3f mW" \
            $corner $level $count $internal $switching $leakage $total]
        }
        flavour {
          lassign $rest flavour count leakage
          out $report [format "  %-3s flavour %-5s %7d leakage %8.4f mW" $corner $flavour $count $leakage]
        }
        default {
          error "unparsed session line: $fields"
        }
      }
    }
    set share [expr {$found + $missing > 0 ? 100.0 * $found / ($found + $missing) : 0.0}]
    out $report [format "  %-3s activity on %d pins, %d names not found (%.1f%%)" $corner $found $missing $share]
    if {$share < $threshold} {
      error "$corner: only $share% of the activity names were found in the netlist"
    }
  }
  close $report
  check::finish 1 [format %.6f $die]
}
