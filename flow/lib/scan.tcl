# ----------------------------------------------------------------------------
# scan.tcl : scan flip-flop swap and chain stitching
# ----------------------------------------------------------------------------

# ============================================================================
# Scan twins
# ============================================================================

# DFFHQN and SDFH both store the complement of their data and drive QN, so
# the swap keeps the function with SE low. In shift SDFH drives the complement
# of SI, so every chain inverts at each flip-flop.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_$flavour
  }
  return ""
}

proc swap_scan_flops {scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "scan: [$inst getName] ($master_name) has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {term net} $nets {
      [$scan_inst findITerm $term] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect
  return $swapped
}

# ============================================================================
# Chain order
# ============================================================================

# Flip-flops of one half column, in strips of strip_height from south to
# north (or back), alternating west-east direction in each strip.
proc serpentine {flops strip_height northward} {
  set strips {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend strips [expr {int($y / $strip_height)}] $flop
  }
  set order {}
  set eastward 1
  foreach strip [lsort -integer -increasing [dict keys $strips]] {
    set members [lsort -real -index 1 [dict get $strips $strip]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set eastward [expr {!$eastward}]
  }
  if {!$northward} {
    set order [lreverse $order]
  }
  return $order
}

# The flip-flops are cut into as many columns as chains, west to east, with
# counts that differ by at most one. Each chain climbs the west half of its
# column and returns down the east half, so that both of its ends lie on the
# south edge near the scan pins.
proc order_scan_chains {chain_count strip_height} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set up   [serpentine [lrange $column 0 [expr {$half - 1}]] $strip_height 1]
    set down [serpentine [lrange $column $half end] $strip_height 0]
    lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
  }
  return $chains
}

# The flip-flops are cut north to south into stripes of equal count, one
# chain a stripe. A chain runs down the west half of its stripe and back up
# the east half, so that it starts near its scan input on the west edge and
# ends near its scan output on the east edge.
proc order_scan_stripes {chain_count strip_height} {
  set block  [ord::get_db_block]
  set dbu    [[$block getTech] getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set flops [lsort -real -decreasing -index 2 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total flip-flops for $chain_count chains"
  }

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set west {}
    set east {}
    foreach flop [lrange $flops $first $last] {
      if {[lindex $flop 1] < $middle} {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
    set down [serpentine $west $strip_height 0]
    set up   [serpentine $east $strip_height 1]
    lappend chains [lmap flop [concat $down $up] { lindex $flop 0 }]
  }
  return $chains
}

# ============================================================================
# Stitching
# ============================================================================

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie_cell {inst} {
  string match TIE* [[$inst getMaster] getName]
}

# The RTL ties each scan output low, which synthesis leaves undriven or
# drives from a tie cell, directly or through a buffer. Such a buffer is kept
# and fed by the chain, otherwise a new buffer drives the port, and tie cells
# left without loads are removed.
proc drive_scan_output {port_name chain_net buffer_master} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set out_net [[$block findBTerm $port_name] getNet]
  set driver [driver_iterm $out_net]

  # A chain that was taken apart keeps the buffers ahead of its port, with
  # the first one's input open.
  if {$driver ne "" && [is_repeater [$driver getInst]]} {
    set head [scan_output_head $port_name]
    if {[$head getNet] eq "NULL"} {
      $head connect $chain_net
      return
    }
  }

  set ties {}
  if {$driver ne "" && [is_tie_cell [$driver getInst]]} {
    lappend ties [$driver getInst]
    $driver disconnect
    set driver ""
  }
  if {$driver eq ""} {
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "[string map {\[ _ \] {}} $port_name]_buffer"]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $out_net
  } else {
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      error "scan: $port_name is driven by [$buffer getName], not by a tie-off"
    }
    set input [$buffer findITerm A]
    set tie_driver [driver_iterm [$input getNet]]
    if {$tie_driver eq "" || ![is_tie_cell [$tie_driver getInst]]} {
      error "scan: $port_name is not tied off"
    }
    $input disconnect
    $input connect $chain_net
    lappend ties [$tie_driver getInst]
  }

  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $tie
      } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

# Chain i runs from scan_in[first_port + i] to scan_out[first_port + i]
# through the flip-flops' SI and QN pins. At the top the tiles' chains take
# the ports below first_port.
proc stitch_scan_chains {chains buffer_master {first_port 0}} {
  set block [ord::get_db_block]
  set index $first_port
  set lengths {}
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
      error "scan: no port scan_in\[$index\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        error "scan: [$flop getName] is already on a chain"
      }
      $scan_input connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $output connect $net
      }
    }
    drive_scan_output "scan_out\[$index\]" $net $buffer_master
    lappend lengths [llength $chain]
    incr index
  }
  global_connect
  return $lengths
}

# ============================================================================
# Unstitching
# ============================================================================

# Input pin of the first buffer or inverter ahead of a scan output. The walk
# stops at a repeater whose output has other loads as well, since repair may
# share a buffer between the last flip-flop's logic and the scan output.
proc scan_output_head {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set head ""
  set driver [driver_iterm $net]
  while {$driver ne "" && [is_repeater [$driver getInst]] &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [driver_iterm $net]
  }
  return $head
}

# Buffers and inverters left without a load, from net back to its driver
proc remove_unloaded_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]] || [llength [$net getITerms]] > 1} {
      return
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Every SI and the first buffer ahead of each scan output are disconnected,
# so that the chains can be ordered again after flip-flops have moved or
# been copied. Repeaters that fed only a scan input are removed.
proc unstitch_scan_chains {chain_count {first_port 0}} {
  set block [ord::get_db_block]
  for {set index $first_port} {$index < $first_port + $chain_count} {incr index} {
    set head [scan_output_head "scan_out\[$index\]"]
    if {$head eq ""} {
      error "scan: scan_out\[$index\] has no buffer ahead of it"
    }
    set net [$head getNet]
    $head disconnect
    remove_unloaded_repeaters $net
  }

  set flops [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set count 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} {
      $scan_input disconnect
      remove_unloaded_repeaters $net
      incr count
    }
  }
  return $count
}

# ============================================================================
# Order by clock leaf
# ============================================================================

# The flip-flops of each chain, in chain order, from scan_in[first_port] on
proc trace_scan_chains {chain_count {first_port 0}} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain $first_port} {$chain < $first_port + $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      lassign [chain_successors $net] successors ports
      if {[llength $successors] + [llength $ports] != 1} {
        error "scan: chain $chain forks or ends after [llength $flops] flip-flops"
      }
      if {[llength $ports] == 1} {
        break
      }
      set flop [lindex $successors 0]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# Once the tree stands, each chain visits the flip-flops of one clock leaf
# net together, in their order along the chain, and the leaves in the order
# in which the chain first reached them. A scan path inside a leaf then has
# almost no skew, and only the steps between leaves can need hold cells.
proc order_by_clock_leaf {chain} {
  set leaves [dict create]
  foreach flop $chain {
    set net [[$flop findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend leaves $key $flop
  }
  set ordered {}
  dict for {key flops} $leaves {
    lappend ordered {*}$flops
  }
  return $ordered
}

# Chain port_index is stitched again through the same flip-flops in a new
# order. Its input net and the buffers ahead of its scan output stay, and
# repeaters that fed only a scan input are removed.
proc restitch_scan_chain {port_index old_order new_order} {
  set block [ord::get_db_block]
  set head_net [[[lindex $old_order 0] findITerm SI] getNet]
  set tail [scan_output_head "scan_out\[$port_index\]"]
  if {$tail eq ""} {
    error "scan: scan_out\[$port_index\] has no buffer ahead of it"
  }

  set old_nets [list [[$tail getNet] getName]]
  $tail disconnect
  foreach flop $old_order {
    set scan_input [$flop findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    if {$net ne $head_net} {
      lappend old_nets [$net getName]
    }
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded_repeaters $net
    }
  }

  set net $head_net
  foreach flop $new_order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $net
    }
  }
  $tail connect $net
  return [llength $new_order]
}

# ============================================================================
# Check
# ============================================================================

# Each of chain_count chains from scan_in[first_port] on is traced from its
# scan input through SI pins, across buffers and inverters that repair may
# add, to its own scan output. Every flip-flop, copies of a register
# included, must lie on exactly one chain.
proc scan_outputs {net} {
  lmap bterm [$net getBTerms] {
    expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
  }
}

proc chain_successors {net} {
  set flops {}
  set ports [scan_outputs $net]
  foreach leaf [leaf_sinks $net] {
    set iterm [lindex $leaf 0]
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend ports {*}[scan_outputs [[output_iterm $inst] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    }
  }
  list $flops $ports
}

proc check_scan_chains {chain_count report {first_port 0}} {
  set block [ord::get_db_block]
  set chained [dict create]
  set lengths {}
  for {set chain $first_port} {$chain < $first_port + $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      error "scan check: no port scan_in\[$chain\]"
    }
    set net [$scan_in getNet]
    set length 0
    while 1 {
      lassign [chain_successors $net] flops ports
      if {[llength $flops] + [llength $ports] != 1} {
        set loads [lmap leaf [leaf_sinks $net] { [[lindex $leaf 0] getInst] getName }]
        error "scan check: chain $chain forks or ends after $length flip-flops, at net [$net getName] with successors [lmap flop $flops { $flop getName }] $ports, loads $loads"
      }
      if {[llength $ports] == 1} {
        if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
          error "scan check: chain $chain ends at [lindex $ports 0]"
        }
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $chained [$flop getName]]} {
        error "scan check: [$flop getName] is met twice"
      }
      dict set chained [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
  }

  set loose {}
  foreach inst [$block getInsts] {
    if {[is_flip_flop $inst] && ![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]

  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel "chain lengths $lengths  spread $spread  flip-flops off chain [llength $loose]"
  foreach name $loose {
    puts $channel "  $name"
  }
  close $channel
  if {[llength $loose] > 0} {
    error "scan check: [llength $loose] flip-flops on no chain, see $report"
  }
  if {$spread > 1} {
    error "scan check: chain lengths $lengths are not balanced"
  }
  return $lengths
}
