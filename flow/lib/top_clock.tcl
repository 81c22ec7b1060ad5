# ----------------------------------------------------------------------------
# top_clock.tcl : macro clock pins and clock tree figures
# ----------------------------------------------------------------------------

# ============================================================================
# Block insertion delay
# ============================================================================

# The clock tree path of a hardened block's clock pin, from its Liberty
# model, in the model's time unit. A model written before the block has a
# tree gives 0.
proc block_clock_tree_delay {lib_file clock_pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel

  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($clock_pin)" $text]
  }
  if {$start < 0} {
    error "clock: $lib_file has no pin $clock_pin"
  }
  set pin_text [string range $text $start end]
  set end [string first "\n    pin(" $pin_text 1]
  if {$end > 0} {
    set pin_text [string range $pin_text 0 $end]
  }
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(\s*"([-0-9.eE]+)} $pin_text -> delay]} {
    error "clock: $lib_file gives $clock_pin no max_clock_tree_path"
  }
  return $delay
}

# ============================================================================
# Macro clock pins
# ============================================================================

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Drivers of the register tree's last level: buffers reached from the clock
# port through buffers and an even number of inverters alone, whose net
# reaches flip-flops and no macro. Branches behind clock gates are left out,
# since a macro hung there would see a gated clock.
proc register_tree_leaves {clock_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    error "clock: no port $clock_port"
  }
  set leaves {}
  set pending [list [list [$bterm getNet] "" 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net driver inverted
    set pending [lrange $pending 1 end]
    set flops 0
    set macros 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} {
        incr macros
      } elseif {[is_flip_flop $inst]} {
        incr flops
      } elseif {[is_buffer $inst] || [string match INV* $master] || [string match CKINV* $master]} {
        set out_net [[output_iterm $inst] getNet]
        if {$out_net ne "NULL"} {
          lappend pending [list $out_net $inst [expr {$inverted ^ ![is_buffer $inst]}]]
        }
      }
    }
    if {$driver ne "" && !$inverted && $flops > 0 && $macros == 0 && [is_buffer $driver]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# The clock gates that drive the clock pins of a macro master, one for each
# instance. Their clock inputs are taken off the tree's net here and given
# back by attach_macro_gates once the register tree stands. Returns
# {gate net} pairs.
proc detach_macro_gates {master_name clock_pin} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $clock_pin] getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName]/$clock_pin is not connected"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "clock: [$inst getName]/$clock_pin is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "clock: the gate [$gate getName] drives more than [$inst getName]"
    }
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    if {$clock_net eq "NULL"} {
      error "clock: [$gate getName]/CLK is not connected"
    }
    lappend detached [list [$gate getName] [$clock_net getName] [$inst getName]]
    $clock_iterm disconnect
  }
  if {[llength $detached] == 0} {
    error "clock: no instance of $master_name"
  }
  return $detached
}

# Each detached gate is placed at its macro's clock pin and fed from the tree
# ahead of the register tree's nearest leaf, so that the macro is clocked
# about with the registers of that leaf, with a sharp edge, where the leaf's
# own net would reach it late over a long wire. Returns {macro gate} pairs.
proc attach_macro_gates {detached clock_pin clock_port gate_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $gate_master]
  if {$master eq "NULL"} {
    error "clock: no master $gate_master"
  }
  set leaves [register_tree_leaves $clock_port]
  if {[llength $leaves] == 0} {
    error "clock: the register tree has no leaf buffers"
  }
  set attached {}
  foreach entry $detached {
    lassign $entry gate_name original_net macro_name
    set gate [$block findInst $gate_name]
    set macro [$block findInst $macro_name]
    lassign [iterm_center [$macro findITerm $clock_pin]] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set feed [[$nearest findITerm A] getNet]
    $gate swapMaster $master
    [$gate findITerm CLK] connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend attached [list $macro_name $gate_name]
  }
  return $attached
}

# The clock nets from a register tree leaf's output up to the root, latest
# first, each with the pin that drives it.
proc tree_path_nets {leaf_net} {
  set path {}
  set net $leaf_net
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend path [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# Each macro clock gate is tried on every net of the tree path above its
# feed and at each size, all gates at once for each choice, and keeps the
# choice whose arrivals at the macro's clock pin come nearest the targets,
# {scene time ...} by macro key, in the worst scene. Returns the chosen
# feed, size and arrivals by macro.
#
# Options, none by default:
#   fresh 1       the timer rebuilds its view of the network after each
#                 choice is connected, and the chosen gates' arrivals and
#                 edges are measured again once all are in place. Without
#                 it, a gate moved to a net high in the tree could read an
#                 arrival 95 ps later than a new session read.
#   max_slew PS   choices whose edge at the macro's clock pin is slower than
#                 PS (the slowest scene) rank after every choice within it.
proc tune_macro_gates {attached clock_pin targets gate_masters levels {options {}}} {
  set fresh [expr {[dict exists $options fresh] && [dict get $options fresh]}]
  set max_slew [expr {[dict exists $options max_slew] ? [dict get $options max_slew] : ""}]
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Candidate feeds: from the leaf below the current feed up the tree
  set paths [dict create]
  foreach entry $attached {
    lassign $entry macro_name gate_name
    set gate [$block findInst $gate_name]
    set feed [[$gate findITerm CLK] getNet]
    set start $feed
    set nearest ""
    lassign [$gate getLocation] gate_x gate_y
    foreach iterm [$feed getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $load] || $load eq $gate} {
        continue
      }
      lassign [$load getLocation] load_x load_y
      set distance [expr {abs($load_x - $gate_x) + abs($load_y - $gate_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set start [[output_iterm $load] getNet]
      }
    }
    dict set paths $gate_name [lrange [lmap pair [tree_path_nets $start] {lindex $pair 0}] 0 [expr {$levels - 1}]]
  }

  # Every choice, all gates at once
  set best [dict create]
  for {set level 0} {$level < $levels} {incr level} {
    foreach master_name $gate_masters {
      set master [$db findMaster $master_name]
      foreach entry $attached {
        lassign $entry macro_name gate_name
        set gate [$block findInst $gate_name]
        set path [dict get $paths $gate_name]
        set net [lindex $path [expr {min($level, [llength $path] - 1)}]]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
        $gate swapMaster $master
      }
      if {$fresh} {
        sta::network_changed
      }
      estimate_parasitics -placement
      foreach entry $attached {
        lassign $entry macro_name gate_name
        set key [regsub {\.u_bank\..*} [string map {\\ {}} $macro_name] {}]
        if {![dict exists $targets $key]} {
          error "clock: no target arrival for $macro_name"
        }
        set error 0.0
        set arrivals {}
        foreach {scene target} [dict get $targets $key] {
          set arrival [clock_arrival "$macro_name/$clock_pin" $scene]
          if {$arrival eq ""} {
            error "clock: no arrival at $macro_name/$clock_pin"
          }
          set error [expr {max($error, abs($arrival - $target))}]
          lappend arrivals $scene [format %.1f $arrival]
        }
        set path [dict get $paths $gate_name]
        set net [lindex $path [expr {min($level, [llength $path] - 1)}]]
        set slow 0
        if {$max_slew ne ""} {
          set slow [expr {[get_property [get_pins "$macro_name/$clock_pin"] slew_max] > $max_slew}]
        }
        if {![dict exists $best $gate_name]} {
          set better 1
        } else {
          lassign [dict get $best $gate_name] best_error - - - - best_slow
          set better [expr {$slow < $best_slow || ($slow == $best_slow && $error < $best_error)}]
        }
        if {$better} {
          dict set best $gate_name [list $error $net $master_name $arrivals $macro_name $slow]
        }
      }
    }
  }

  # The best choice of each gate
  set results {}
  foreach entry $attached {
    lassign $entry macro_name gate_name
    lassign [dict get $best $gate_name] error net master_name arrivals
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    $gate swapMaster [$db findMaster $master_name]
    lappend results [list $macro_name [$net getName] $master_name $arrivals [format %.1f $error]]
  }
  if {$fresh} {
    sta::network_changed
  }
  estimate_parasitics -placement
  if {!$fresh} {
    return $results
  }

  return [measure_macro_gates $results $clock_pin $targets]
}

# The gates of tune_macro_gates's results measured as they stand: arrivals,
# worst error and the edge at the macro's clock pin in the slowest scene, in
# the results' form.
proc measure_macro_gates {results clock_pin targets} {
  set measured {}
  foreach result $results {
    lassign $result macro_name net_name master_name
    set key [regsub {\.u_bank\..*} [string map {\\ {}} $macro_name] {}]
    set error 0.0
    set arrivals {}
    foreach {scene target} [dict get $targets $key] {
      set arrival [clock_arrival "$macro_name/$clock_pin" $scene]
      if {$arrival eq ""} {
        error "clock: no arrival at $macro_name/$clock_pin"
      }
      set error [expr {max($error, abs($arrival - $target))}]
      lappend arrivals $scene [format %.1f $arrival]
    }
    lappend arrivals edge [format %.1f [get_property [get_pins "$macro_name/$clock_pin"] slew_max]]
    lappend measured [list $macro_name $net_name $master_name $arrivals [format %.1f $error]]
  }
  return $measured
}

# ============================================================================
# Tree figures
# ============================================================================

# Mean of early and late clock arrival at a pin, in ps, at one scene; empty
# where the clock does not reach it.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Arrivals at the clock pins of the top's flip-flops, of the SRAMs and of the
# tiles. The tile figure adds the tile's own tree from its model, so that the
# spread is the one that flat timing through the hierarchy will see.
proc report_top_clock {report scene tile_delay} {
  set block [ord::get_db_block]
  set flops {}
  set srams {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[is_flip_flop $inst]} {
      lappend flops "$name/CLK"
    } elseif {$master eq "fakeram_256x64"} {
      lappend srams "$name/clk"
    } elseif {$master eq "idr_tile"} {
      lappend tiles "$name/clk"
    }
  }

  set channel [open $report a]
  puts $channel "scene $scene, tile tree $tile_delay ps from its model"
  set all {}
  foreach {kind pins offset} [list flops $flops 0 srams $srams 0 tiles $tiles $tile_delay] {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin $scene]
      if {$time eq ""} {
        error "clock: no clock arrival at $pin"
      }
      lappend times [expr {$time + $offset}]
      if {$kind ne "flops"} {
        puts $channel [format "  %-56s %7.1f ps" $pin [expr {$time + $offset}]]
      }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "  %-6s %6d pins  min %7.1f  mean %7.1f  max %7.1f ps" $kind [llength $times] $low $mean $high]
    lappend all {*}$times
  }
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set line [format "%-10s insertion %7.1f ps  spread %6.1f ps (flat, tiles by their model)" $scene $high [expr {$high - $low}]]
  puts $channel $line
  close $channel
  puts $line
  list $high [expr {$high - $low}]
}
