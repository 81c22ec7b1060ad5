# ----------------------------------------------------------------------------
# clone_fanout.tcl : sinks of every candidate broadcast register
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

# Broadcast registers are named bcast_* in the tile RTL, and the flow's
# copies keep the name with a _clone<n> suffix.
set register_pattern {(^|[./])bcast_[^./]*$}
set clone_pattern    {_clone\d+$}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Leaf load pins of a net, reached through buffers and inverters
proc leaf_sinks {net {depth 0}} {
  if {$depth > 32} {
    error "repeater chain deeper than 32 on [$net getName]"
  }
  set leaves {}
  foreach bterm [$net getBTerms] {
    lappend leaves "port [plain_name [$bterm getName]]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend leaves {*}[leaf_sinks [$out getNet] [expr {$depth + 1}]]
        continue
      }
    }
    lappend leaves "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
  }
  return $leaves
}

check::begin clone_fanout [check::setting limit 24]
set limit [check::setting limit 24]

foreach lef [check::input_files lefs] {
  read_lef $lef
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_def [check::input_file def]
} else {
  read_verilog [check::input_file netlist]
  link_design [check::setting design idr_tile]
}
set block [ord::get_db_block]

# ============================================================================
# Broadcast registers and their copies
# ============================================================================

set registers {}
set clones 0
set by_data [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  regsub $clone_pattern $name "" base
  regsub {\$_[A-Z0-9_]+_$} $base "" base
  if {![is_flop $inst] || ![regexp $register_pattern $base]} {
    continue
  }
  lappend registers $inst
  if {[regexp $clone_pattern $name]} {
    incr clones
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    dict lappend by_data [$data getName] $inst
  }
}
if {[llength $registers] == 0} {
  error "no broadcast register (bcast_*) in the design"
}

set shared 0
dict for {net insts} $by_data {
  if {[llength $insts] > 1} {
    incr shared
  }
}

# ============================================================================
# Sinks
# ============================================================================

set counts {}
set scan_sinks 0
foreach inst $registers {
  set out [output_iterm $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    lappend counts [list 0 [plain_name [$inst getName]]]
    continue
  }
  set leaves [leaf_sinks [$out getNet]]
  incr scan_sinks [llength [lsearch -all $leaves */SI]]
  lappend counts [list [llength $leaves] [plain_name [$inst getName]]]
}
set counts [lsort -integer -decreasing -index 0 $counts]
set most [lindex $counts 0 0]

set histogram [dict create]
foreach entry $counts {
  dict incr histogram [lindex $entry 0]
}
check::note [format "broadcast registers %d, clones %d, data nets shared by several %d" \
  [llength $registers] $clones $shared]
check::note "sinks counted through buffers and inverters, $scan_sinks of them scan inputs"
check::note "sinks: registers"
foreach sinks [lsort -integer -decreasing [dict keys $histogram]] {
  check::note [format "  %4d: %d" $sinks [dict get $histogram $sinks]]
}
foreach entry [lrange $counts 0 4] {
  check::note [format "  %4d  %s" {*}$entry]
}

set cloned [expr {$clones > 0}]
if {!$cloned} {
  check::note "no clone of a broadcast register exists"
}
check::finish [expr {$cloned && $most <= $limit}] $most
