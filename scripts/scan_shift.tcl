# ----------------------------------------------------------------------------
# scan_shift.tcl : simulated scan shift against the traced chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

# Cells by their role on a chain. SDFH has only QN, so each flip-flop
# inverts. Lockup latches pass D to Q and add no shift stage.
set output_pins {Y QN Q GCLK CON SN H L}
set chain_cells {
  {^SDFH}       SI QN 1 1
  {^(BUF|HB)}   A  Y  0 0
  {^INV}        A  Y  0 1
  {^(DLL|DHL)}  D  Q  0 0
}

# ============================================================================
# Netlist reader
# ============================================================================

# A connection as a list of bit nets, most significant first. Constants and
# open pins become "-".
proc net_bits {expression} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    if {[string index $expression end] ne "\}"} {
      error "unparsed concatenation $expression"
    }
    set bits {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend bits {*}[net_bits $part]
    }
    return $bits
  }
  if {[regexp {^\\(\S+)$} $expression -> name]} {
    return [list $name]
  }
  if {[regexp {^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$} $expression]} {
    return [list -]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$} $expression]} {
    return [list $expression]
  }
  error "unparsed connection $expression"
}

# Fills the array netlist with, per module: ports (name, direction, range),
# instances (name, master, pin connections) and the loads of every net.
proc read_netlist {path} {
  upvar #0 netlist netlist
  set channel [open $path r]
  set text [read $channel]
  close $channel

  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text { } text
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all -line {^\s*`.*$} $text { } text
  regsub -all {\mendmodule\M} $text {endmodule;} text

  set module ""
  set declaration {^(wire|tri|reg|logic|supply0|supply1|parameter|localparam)\M}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
      set module $name
      lappend netlist(modules) $module
      set netlist($module,ports) {}
      set netlist($module,instances) {}
      continue
    }
    if {$statement eq "endmodule"} {
      set module ""
      continue
    }
    if {$module eq ""} {
      error "statement outside a module in $path: [string range $statement 0 80]"
    }
    if {[regexp $declaration $statement]} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        lappend netlist($module,ports) $name
        set netlist($module,port,$name) [list $direction $msb $lsb]
      }
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      set target [lindex [net_bits $target] 0]
      set source [lindex [net_bits $source] 0]
      lappend netlist($module,loads,$source) [list = $target]
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master instance body]} {
      set instance [string trimleft $instance \\]
      lappend netlist($module,instances) $instance
      set netlist($module,master,$instance) $master
      set pins {}
      foreach {- pin expression} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
        dict set pins $pin [net_bits $expression]
      }
      set netlist($module,pins,$instance) $pins
      continue
    }
    error "unparsed statement in $path: [string range $statement 0 80]"
  }
}

# ============================================================================
# Chain trace
# ============================================================================

# Every SI has one driver, so what a scan input reaches is a tree. It also
# passes the buffers and inverters of functional outputs, which end nowhere.
# Returns the scan outputs that the tree reaches, each with the flip-flops
# and the inversions on the path to it.
proc trace_chain {module start} {
  upvar #0 netlist netlist
  set ends {}
  set seen [dict create]
  set pending [list [list $start 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net length inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      error "the chain from $start in $module reaches $net twice"
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[\d+\]$} $net] && [info exists netlist($module,port,scan_out)]} {
      lappend ends [list $net $length $inversions]
    }
    if {![info exists netlist($module,loads,$net)]} {
      continue
    }
    foreach load $netlist($module,loads,$net) {
      lassign $load instance pin
      if {$instance eq "="} {
        lappend pending [list $pin $length $inversions]
        continue
      }
      set master $netlist($module,master,$instance)
      if {[info exists netlist($master,ports)]} {
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          continue
        }
        lassign [block_chain $master $index] block_length block_inversions
        set out_key "$module,bit,$instance,scan_out\[$index\]"
        if {![info exists netlist($out_key)] || $netlist($out_key) eq "-"} {
          error "$instance scan_out\[$index\] is not connected"
        }
        lappend pending [list $netlist($out_key) [expr {$length + $block_length}] \
          [expr {$inversions + $block_inversions}]]
        continue
      }
      foreach {pattern in out flops inverts} $::chain_cells {
        if {[regexp $pattern $master] && $pin eq $in} {
          set out_key "$module,bit,$instance,$out"
          if {[info exists netlist($out_key)] && $netlist($out_key) ne "-"} {
            lappend pending [list $netlist($out_key) [expr {$length + $flops}] [expr {$inversions + $inverts}]]
          }
        }
      }
    }
  }
  return $ends
}

# A hardened block's chain from scan_in[index] must end at scan_out[index]
proc block_chain {module index} {
  upvar #0 netlist netlist
  if {[info exists netlist($module,chain,$index)]} {
    return $netlist($module,chain,$index)
  }
  set ends [trace_chain $module "scan_in\[$index\]"]
  if {[llength $ends] != 1 || [lindex $ends 0 0] ne "scan_out\[$index\]"} {
    error "$module chain $index reaches [expr {[llength $ends] ? [lmap end $ends {lindex $end 0}] : "no output"}]"
  }
  set netlist($module,chain,$index) [lrange [lindex $ends 0] 1 2]
  return $netlist($module,chain,$index)
}

# ============================================================================
# Check
# ============================================================================

check::begin scan_shift [check::setting chains 40]
set chains [check::setting chains 40]
set top    [check::setting top idr_top]
array set netlist {modules {}}
foreach path [check::input_files netlists] {
  read_netlist $path
}
if {$top ni $netlist(modules)} {
  error "no module $top in the netlists"
}

# Connected bits of every pin, by pin bit name
foreach module $netlist(modules) {
  foreach instance $netlist($module,instances) {
    set master $netlist($module,master,$instance)
    dict for {pin bits} $netlist($module,pins,$instance) {
      if {[info exists netlist($master,port,$pin)]} {
        lassign $netlist($master,port,$pin) direction msb lsb
        if {$msb ne ""} {
          if {[llength $bits] != abs($msb - $lsb) + 1} {
            error "$module/$instance pin $pin has [llength $bits] bits for \[$msb:$lsb\]"
          }
          set step [expr {$msb >= $lsb ? -1 : 1}]
          set index $msb
          foreach bit $bits {
            set netlist($module,bit,$instance,$pin\[$index\]) $bit
            if {$direction eq "input" && $bit ne "-"} {
              lappend netlist($module,loads,$bit) [list $instance $pin\[$index\]]
            }
            incr index $step
          }
          continue
        }
        set input [expr {$direction eq "input"}]
      } else {
        set input [expr {$pin ni $output_pins}]
      }
      set bit [lindex $bits 0]
      set netlist($module,bit,$instance,$pin) $bit
      if {$input && $bit ne "-"} {
        lappend netlist($module,loads,$bit) [list $instance $pin]
      }
    }
  }
}

# Expected chains from the netlists
set expected [dict create]
for {set index 0} {$index < $chains} {incr index} {
  if {[catch {trace_chain $top "scan_in\[$index\]"} ends]} {
    dict set expected $index [list - - $ends]
    continue
  }
  set target "scan_out\[$index\]"
  set found [lsearch -exact -inline -index 0 $ends $target]
  if {[llength $ends] == 1 && $found ne ""} {
    lassign $found - length inversions
    dict set expected $index [list $length [expr {$inversions % 2}] ""]
  } elseif {[llength $ends] == 0} {
    dict set expected $index [list - - "reaches no scan output"]
  } else {
    dict set expected $index [list - - "reaches [lmap end $ends {lindex $end 0}]"]
  }
}

# Simulation
set binary [check::input_file binary]
set seed [check::setting seed 1]
catch {exec $binary +verilator+rand+reset+2 +verilator+seed+$seed \
  +depth=[check::setting depth 4096] 2>@1} output
set measured [dict create]
foreach line [split $output \n] {
  if {![string match "SCAN *" $line]} {
    continue
  }
  if {![regexp {^SCAN chain (\d+) length (-?\d+) polarity ([01]) pattern\s+(ok|bad)$} $line -> index length polarity pattern]} {
    error "unparsed simulation line: $line"
  }
  dict set measured $index [list $length $polarity $pattern]
}
if {[dict size $measured] != $chains} {
  error "the simulation reported [dict size $measured] of $chains chains: [lindex [split [string trim $output] \n] end]"
}

# Verdict
puts [format "  %5s %9s %9s %8s %8s  %s" chain traced shifted inverted output verdict]
set good 0
for {set index 0} {$index < $chains} {incr index} {
  lassign [dict get $expected $index] length inversion problem
  lassign [dict get $measured $index] shifted polarity pattern
  set verdict ok
  if {$problem ne ""} {
    set verdict "FAIL, $problem"
  } elseif {$shifted < 0} {
    set verdict "FAIL, the pattern never came out within [check::setting depth 4096] shifts"
  } elseif {$shifted != $length} {
    set verdict "FAIL, length differs"
  } elseif {$polarity != $inversion} {
    set verdict "FAIL, polarity differs"
  } elseif {$pattern ne "ok"} {
    set verdict "FAIL, pattern corrupted"
  } else {
    incr good
  }
  puts [format "  %5d %9s %9s %8s %8s  %s" $index $length \
    [expr {$shifted < 0 ? "none" : $shifted}] $inversion $polarity $verdict]
}
check::finish [expr {$good == $chains}] $good
