# ----------------------------------------------------------------------------
# clone.tcl : register cloning by sink position
# ----------------------------------------------------------------------------

# ============================================================================
# Sinks through buffers
# ============================================================================

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf pins of a net, reached through buffers and inverters, each with its
# parity (1 behind an odd number of inverters). A buffer or inverter that
# drives a port counts as a leaf, so that ports keep their drivers.
proc is_repeater {inst} {
  expr {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]}
}

proc leaf_sinks {net {repeaters_name ""} {parity 0}} {
  if {$repeaters_name ne ""} {
    upvar 1 $repeaters_name repeaters
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out_net ""
    if {[is_repeater $inst]} {
      set out_net [[output_iterm $inst] getNet]
    }
    if {$out_net ne "" && $out_net ne "NULL" && [llength [$out_net getBTerms]] == 0} {
      lappend repeaters $inst
      set inverted [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]
      lappend leaves {*}[leaf_sinks $out_net repeaters $inverted]
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

proc sink_count {inst} {
  set net [[output_iterm $inst] getNet]
  expr {$net eq "NULL" ? 0 : [llength [leaf_sinks $net]] + [llength [$net getBTerms]]}
}

# ============================================================================
# Grouping
# ============================================================================

proc iterm_point {leaf} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  lassign [[[lindex $leaf 0] getInst] getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Recursive bisection along the longer side, with each part sized to a whole
# number of groups, so that no group holds more than max_sinks pins.
proc split_sinks {sinks max_sinks} {
  set count [llength $sinks]
  if {$count <= $max_sinks} {
    return [list $sinks]
  }
  set groups [expr {($count + $max_sinks - 1) / $max_sinks}]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {($count * $first_groups + $groups - 1) / $groups}]

  set points [lmap sink $sinks { list $sink {*}[iterm_point $sink] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]

  concat [split_sinks [lrange $sorted 0 [expr {$first_count - 1}]] $max_sinks] \
         [split_sinks [lrange $sorted $first_count end] $max_sinks]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [iterm_point $sink] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# ============================================================================
# Cloning
# ============================================================================

# The register's tree of buffers and inverters is taken apart, its leaf pins
# are grouped by position, and every group but the one nearest the register
# gets a copy of the register at its centroid. A copy takes every input net
# of the register but SI, because the chains are stitched again after
# cloning with each copy as a flip-flop of its own. Each group holds one pin
# fewer than max_sinks, which leaves room for the scan successor. Leaves that
# sat behind an odd number of inverters get one new inverter in their group.
proc drive_group {driver group name} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [[$block getTech] getDbUnitsPerMicron]
  set net   [[output_iterm $driver] getNet]
  set inverted_net ""
  foreach leaf $group {
    lassign $leaf iterm parity
    $iterm disconnect
    if {!$parity} {
      $iterm connect $net
      continue
    }
    if {$inverted_net eq ""} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "${name}_inverter"]
      set inverted_net [odb::dbNet_create $block "${name}_inverted"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      lassign [centroid $group] x y
      $inverter setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inverter setPlacementStatus PLACED
    }
    $iterm connect $inverted_net
  }
}

proc clone_register {inst max_sinks} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set output [output_iterm $inst]
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    error "clone: [$inst getName] drives a port"
  }

  set repeaters {}
  set sinks [leaf_sinks $net repeaters]
  foreach sink $sinks {
    if {[[[lindex $sink 0] getMTerm] getName] eq "SI"} {
      error "clone: [$inst getName] drives a scan input, unstitch the chains first"
    }
  }
  set group_size [expr {$max_sinks - 1}]
  if {[llength $sinks] <= $group_size} {
    return 0
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach repeater $repeaters {
    set repeater_net [[output_iterm $repeater] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
  }

  set groups [split_sinks $sinks $group_size]
  set kept 0
  set best ""
  lassign [$inst getLocation] inst_x inst_y
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centroid [lindex $groups $index]] x y
    set distance [expr {abs($x * $dbu - $inst_x) + abs($y * $dbu - $inst_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set kept $index
    }
  }

  drive_group $inst [lindex $groups $kept] [$inst getName]
  set copies 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $kept} {
      continue
    }
    incr copies
    set suffix $copies
    while {[$block findInst "[$inst getName]_clone$suffix"] ne "NULL"} {
      incr suffix
    }
    set name "[$inst getName]_clone$suffix"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [output_iterm $copy] connect [odb::dbNet_create $block "${name}_q"]
    lassign [centroid [lindex $groups $index]] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    drive_group $copy [lindex $groups $index] $name
  }
  return $copies
}

proc clone_registers {patterns max_sinks} {
  set registers [matching_registers $patterns]
  if {[llength $registers] == 0} {
    error "clone: no register matches $patterns"
  }
  set copies 0
  foreach inst $registers {
    incr copies [clone_register $inst $max_sinks]
  }
  global_connect
  list [llength $registers] $copies
}

proc matching_registers {patterns} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flip_flop $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  return $registers
}

# ============================================================================
# Check
# ============================================================================

# Every register that matches, copies included, against the sink limit.
proc check_register_sinks {patterns max_sinks report} {
  set worst 0
  set registers 0
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flip_flop $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set count [sink_count $inst]
        incr registers
        set worst [expr {max($worst, $count)}]
        if {$count > $max_sinks} {
          lappend over "[$inst getName] $count"
        }
        break
      }
    }
  }
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel [format "registers %d  most sinks %d  limit %d  over limit %d" $registers $worst $max_sinks [llength $over]]
  foreach line $over {
    puts $channel "  $line"
  }
  close $channel
  if {$registers == 0} {
    error "clone check: no register matches $patterns"
  }
  if {[llength $over] > 0} {
    error "clone check: [llength $over] registers drive more than $max_sinks sinks, see $report"
  }
  list $registers $worst
}
