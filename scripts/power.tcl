# ----------------------------------------------------------------------------
# power.tcl : block power by level, part, corner and flavour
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

# Activity as transitions per second and share of time high, by pin, from
# the Tcl table of a gate-level run whose names join instance and pin with a
# dot. A table of the tile is applied to every tile instance, and a table of
# the whole block, such as that of the idle run, to the block as it stands.
proc power::annotate {file prefixes} {
  namespace eval ::so {}
  array unset ::so::activity
  unset -nocomplain ::so::window
  source $file
  if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    error "$file holds no activity table"
  }
  if {[info exists ::so::window]} {
    puts "POWER window $::so::window"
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
  if {$found == 0} {
    error "no name in $file is a pin of the design"
  }
  puts "POWER annotated [file tail $file] $found $missing"
}

proc power::milliwatts {values} {
  return [lmap value $values {format %.4f [expr {$value * 1e3}]}]
}

# ============================================================================
# Parts
# ============================================================================

# Kind of a master: sram, gate, register, buffer (inverters included) or
# logic. A master of no known kind stops the report.
proc power::kind {cell} {
  variable kinds
  set master [get_property $cell ref_name]
  if {[info exists kinds($master)]} {
    return $kinds($master)
  }
  set library [get_lib_cells -quiet -of_objects $cell]
  if {[llength $library] != 1} {
    error "master $master of [get_full_name $cell] has no Liberty cell"
  }
  if {[string match fakeram* $master]} {
    set kind sram
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set kind register
  } elseif {[get_property $library is_buffer] || [get_property $library is_inverter]} {
    set kind buffer
  } elseif {[regexp {^(A2O1A1|AND|AO|FA|HA|MAJ|NAND|NOR|O2A1O1|OA|OR|TIEHI|TIELO|XNOR|XOR)} $master]} {
    set kind logic
  } else {
    error "master $master of [get_full_name $cell] belongs to no part"
  }
  set kinds($master) $kind
  return $kind
}

# Causes of buffers and inverters off the clock network, by the name that
# the flow gave them within their level
namespace eval power {
  variable causes {
    synthesis  {^_\d+_$}
    hold       {^hold\d+$}
    rebuffer   {^rebuffer\d+$}
    load_slew  {^load_slew\d+$}
    max_length {^max_length\d+$}
    remap      {^remap\d+$}
    port       {^(input|output)\d+$}
    split      {^split\d+$}
    clone      {(_clone\d+|_inverter)$}
    scan       {^scan_en_buffer\d+$}
    eco        {^error_clear_}
  }
}

proc power::cause {name} {
  variable causes
  foreach {cause pattern} $causes {
    if {[regexp $pattern $name]} {
      return $cause
    }
  }
  return ""
}

# Clock network: every buffer, inverter and clock gate that the clock port
# reaches through buffer inputs and clock gate clock pins, with the pins
# where the trace ends counted by kind
proc power::clock_network {port} {
  set cells [dict create]
  set loads [dict create register 0 sram 0 gate 0 logic 0]
  set seen [dict create]
  set pending [get_nets $port]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach pin [get_pins -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {[get_property $pin direction] ne "input" || [dict exists $seen $pin_name]} {
        continue
      }
      dict set seen $pin_name 1

      # The net of a block instance's port is listed from outside only, so
      # the trace goes on from the net of the same name inside the block.
      if {[get_property $pin is_hierarchical]} {
        lappend pending [get_nets $pin_name]
        continue
      }

      set cell [get_cells -of_objects $pin]
      set kind [power::kind $cell]
      if {$kind ne "buffer" && ($kind ne "gate" || [get_property $pin lib_pin_name] ne "CLK")} {
        dict incr loads $kind
        continue
      }
      dict set cells [get_full_name $cell] 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $output]
      }
    }
  }
  return [list $cells $loads]
}

# Part of every leaf cell, as a dict from name to {level part}
proc power::parts {instances clock} {
  set parts [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [get_full_name $cell]
    set level top
    set local $name
    foreach instance $instances {
      if {[string match $instance/* $name]} {
        set level tiles
        set local [string range $name [string length $instance/] end]
        break
      }
    }
    set kind [power::kind $cell]
    if {$kind eq "sram"} {
      set part {sram macro}
    } elseif {[dict exists $clock $name]} {
      set part [list $level clock]
    } elseif {$kind eq "gate"} {
      error "clock gate $name is not on the clock network"
    } elseif {$kind eq "buffer"} {
      set cause [power::cause $local]
      if {$cause eq ""} {
        error "buffer or inverter $name ([get_property $cell ref_name]) has a name of no known cause"
      }
      set part [list $level buffer_$cause]
    } else {
      set part [list $level $kind]
    }
    dict set parts $name $part
  }
  return $parts
}

# Parts in report order
proc power::order {parts} {
  variable causes
  set order {}
  foreach level {sram top tiles} {
    foreach name [list macro clock register logic {*}[lmap {cause pattern} $causes {format buffer_%s $cause}]] {
      if {[lsearch -exact $parts [list $level $name]] >= 0} {
        lappend order [list $level $name]
      }
    }
  }
  if {[llength $order] != [llength $parts]} {
    error "parts out of order: $parts"
  }
  return $order
}

# Adds one cell with its internal, switching, leakage and total power to the
# sums under key
proc power::accumulate {sums_name key figures} {
  upvar 1 $sums_name sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0 0 0 0}
  }
  set sum [dict get $sums $key]
  dict set sums $key [list [expr {[lindex $sum 0] + 1}] {*}[lmap old [lrange $sum 1 end] new $figures {expr {$old + $new}}]]
}

if {[power::in_session]} {
  set corner [check::setting corner]
  if {[catch {
    power::load $corner
    set instances [check::setting tile_instances]

    # Parts come before the activity, so that a cell of no part ends the
    # session before the long power calculation.
    lassign [power::clock_network clk] clock loads
    set parts [power::parts $instances $clock]
    puts "POWER clock [dict size $clock] $loads"

    if {[check::setting flat_activity ""] ne ""} {
      power::annotate [check::input_file flat_activity] {{}}
    } else {
      power::annotate [check::input_file top_activity] {{}}
      power::annotate [check::input_file tile_activity] [lmap instance $instances {format %s/ $instance}]
    }

    set scene [sta::cmd_scene]
    set design [sta::design_power $scene]
    puts "POWER total [power::milliwatts [lrange $design 0 3]]"
    foreach group {sequential combinational clock macro pad} index {1 2 3 4 5} {
      puts "POWER group $group [power::milliwatts [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]]]"
    }

    # Leaf cells by level, part and threshold flavour
    set levels [dict create]
    set sums [dict create]
    set flavours [dict create]
    foreach cell [get_cells -hierarchical *] {
      if {[get_property $cell is_hierarchical]} {
        continue
      }
      set master [get_property $cell ref_name]
      set part [dict get $parts [get_full_name $cell]]
      set level [lindex $part 0]
      set figures [sta::instance_power $cell $scene]
      power::accumulate levels $level $figures
      power::accumulate sums $part $figures

      set leakage [lindex $figures 2]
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

    set sum 0.0
    foreach part [power::order [dict keys $sums]] {
      set figures [dict get $sums $part]
      puts "POWER part $part [lindex $figures 0] [power::milliwatts [lrange $figures 1 end]]"
      set sum [expr {$sum + [lindex $figures 4]}]
    }
    puts "POWER parts [power::milliwatts [list $sum [lindex $design 3]]]"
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

check::run [check::setting name power] none {
  file mkdir [check::setting work]
  set activity [expr {[check::setting flat_activity ""] ne "" ? "flat_activity" : "top_activity tile_activity"}]
  foreach key [list top_netlist tile_netlist {*}$activity sdc] {
    check::input_file $key
  }
  set die [power::die_area [check::setting die_def]]
  set threshold [check::setting annotated_pct 90]
  set tolerance [check::setting parts_pct 0.1]
  set report [open [check::setting report] w]
  proc out {channel text} {
    puts $text
    puts $channel $text
  }
  out $report [format "  die %.6f mm2" $die]

  foreach corner [check::setting corners {tt ss ff}] {
    set found 0
    set missing 0
    set notes {}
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
        part {
          lassign $rest level name count internal switching leakage total
          out $report [format "  %-3s part %-5s %-17s %7d internal %9.3f  switching %9.3f  leakage %7.3f  total %9.3f mW" \
            $corner $level $name $count $internal $switching $leakage $total]
        }
        parts {
          lassign $rest sum total
          set difference [expr {$sum - $total}]
          out $report [format "  %-3s parts sum %9.3f mW, total %9.3f mW, difference %.3f mW (%.3f%%)" \
            $corner $sum $total $difference [expr {100.0 * $difference / $total}]]
          if {abs($difference) > $tolerance / 100.0 * abs($total)} {
            error "$corner: the parts differ from the total by more than $tolerance%"
          }
        }
        clock {
          set loads [lassign $rest cells]
          lappend notes [format "  %-3s clock network %d cells, ending on %d register, %d macro, %d gate enable and %d logic pins" \
            $corner $cells [dict get $loads register] [dict get $loads sram] [dict get $loads gate] [dict get $loads logic]]
        }
        window {
          lappend notes [format "  %-3s activity window %s" $corner [join $rest]]
        }
        default {
          error "unparsed session line: $fields"
        }
      }
    }
    set share [expr {$found + $missing > 0 ? 100.0 * $found / ($found + $missing) : 0.0}]
    foreach note $notes {
      out $report $note
    }
    out $report [format "  %-3s activity on %d pins, %d names not found (%.1f%%)" $corner $found $missing $share]
    if {$share < $threshold} {
      error "$corner: only $share% of the activity names were found in the netlist"
    }
  }
  close $report
  check::finish 1 [format %.6f $die]
}
