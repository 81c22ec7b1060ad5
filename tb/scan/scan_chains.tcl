# ----------------------------------------------------------------------------
# scan_chains.tcl : scan chain lengths and polarities from netlists
# ----------------------------------------------------------------------------
#
# tclsh tb/scan/scan_chains.tcl -top NAME -chains N -out FILE -flops FILE
#   [-report MODULE[:FIRST]=FILE ...] NETLIST ...

# Cells by their role on a chain: pattern, data in, data out, stages, inversion.
# SDFH has only QN, so every flip-flop inverts. Lockup latches add no stage.
set chain_cells {
  {^SDF[HL]x}  SI QN 1 1
  {^(BUF|HB)}  A  Y  0 0
  {^INV}       A  Y  0 1
  {^(DLL|DHL)} D  Q  0 0
}
set output_pins {Y QN Q GCLK CON SN H L}

# ============================================================================
# Arguments
# ============================================================================

set top        ""
set chains     0
set out_file   ""
set flops_file ""
set reports    {}
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top     { set top [lindex $argv [incr i]] }
    -chains  { set chains [lindex $argv [incr i]] }
    -out     { set out_file [lindex $argv [incr i]] }
    -flops   { set flops_file [lindex $argv [incr i]] }
    -report  {
      if {![regexp {^([^:=]+)(?::(\d+))?=(.+)$} [lindex $argv [incr i]] -> module first path]} {
        puts stderr "scan_chains: -report takes MODULE\[:FIRST\]=FILE"
        exit 2
      }
      lappend reports $module [expr {$first eq "" ? 0 : $first}] $path
    }
    default  { lappend netlists $word }
  }
}
if {$top eq "" || $chains <= 0 || $out_file eq "" || $flops_file eq "" || [llength $netlists] == 0} {
  puts stderr "usage: scan_chains.tcl -top NAME -chains N -out FILE -flops FILE \[-report MODULE=FILE\] NETLIST ..."
  exit 2
}

# ============================================================================
# Netlist reader
# ============================================================================

# Bits of one connection, most significant first. Constants become "-".
proc net_bits {expression} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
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
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
      lappend bits "$name\[$index\]"
    }
    return $bits
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$} $expression]} {
    return [list $expression]
  }
  error "unparsed connection $expression"
}

proc read_netlist {path} {
  global netlist
  set channel [open $path r]
  set text [read $channel]
  close $channel

  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text { } text
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all -line {^\s*`.*$} $text { } text
  regsub -all {\mendmodule\M} $text {endmodule;} text

  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
      set module $name
      lappend netlist(modules) $module
      set netlist($module,instances) {}
      continue
    }
    if {$statement eq "endmodule"} {
      set module ""
      continue
    }
    if {[regexp {^(wire|tri|reg|logic|supply0|supply1|parameter|localparam)\M} $statement]} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ,] {
        set netlist($module,port,[string trim $name]) [list $direction $msb $lsb]
      }
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      foreach to [net_bits $target] from [net_bits $source] {
        if {$from ne "-"} {
          lappend netlist($module,loads,$from) [list = $to]
        }
      }
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master instance body]} {
      set instance [string trimleft $instance \\]
      lappend netlist($module,instances) $instance
      set netlist($module,master,$instance) $master
      set pins {}
      foreach {- pin expression} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()])*)\)} $body] {
        dict set pins $pin [net_bits $expression]
      }
      set netlist($module,pins,$instance) $pins
      continue
    }
    error "unparsed statement in $path: [string range $statement 0 80]"
  }
}

# Loads of every net bit, and the net bit on every pin bit, per module
proc index_pins {} {
  global netlist output_pins
  foreach module $netlist(modules) {
    foreach instance $netlist($module,instances) {
      set master $netlist($module,master,$instance)
      dict for {pin bits} $netlist($module,pins,$instance) {
        if {[info exists netlist($master,port,$pin)]} {
          lassign $netlist($master,port,$pin) direction msb lsb
          set input [expr {$direction eq "input"}]
          if {$msb ne ""} {
            set step [expr {$msb >= $lsb ? -1 : 1}]
            set names {}
            for {set index $msb} {$index != $lsb + $step} {incr index $step} {
              lappend names "$pin\[$index\]"
            }
          } else {
            set names [list $pin]
          }
        } else {
          # Cells and macros without a module here: only the chain cells'
          # pins matter, and macro buses are numbered from zero.
          set input [expr {$pin ni $output_pins}]
          set names [list $pin]
          if {[llength $bits] > 1} {
            set names {}
            for {set index [expr {[llength $bits] - 1}]} {$index >= 0} {incr index -1} {
              lappend names "$pin\[$index\]"
            }
          }
        }
        if {[llength $names] != [llength $bits]} {
          error "$module/$instance pin $pin has [llength $bits] bits for [llength $names]"
        }
        foreach name $names bit $bits {
          set netlist($module,bit,$instance,$name) $bit
          if {$input && $bit ne "-"} {
            lappend netlist($module,loads,$bit) [list $instance $name]
          }
        }
      }
    }
  }
}

# ============================================================================
# Chain trace
# ============================================================================

# Every SI has one driver, so the cells that a scan input reaches form a tree.
# The tree also takes in buffers on functional paths, which end nowhere.
# Returns every scan output reached, with its flip-flops and inversions.
proc trace {module start} {
  global netlist chain_cells
  set ends {}
  set seen [dict create]
  set parent [dict create $start {}]
  set pending [list [list $start 0 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending head]
    lassign $head net length inversions
    if {[dict exists $seen $net]} {
      error "the chain from $start in $module reaches $net twice"
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      lappend ends [list $net $length $inversions]
      for {set step $net} {$step ne ""} {set step [lindex [dict get $parent $step] 0]} {
        set instance [lindex [dict get $parent $step] 1]
        if {$instance ne ""} {
          set netlist($module,on_chain,$instance) 1
        }
      }
    }
    if {![info exists netlist($module,loads,$net)]} {
      continue
    }
    foreach load $netlist($module,loads,$net) {
      lassign $load instance pin
      if {$instance eq "="} {
        dict set parent $pin [list $net ""]
        lappend pending [list $pin $length $inversions]
        continue
      }
      set master $netlist($module,master,$instance)

      # Hardened block: its own chain from scan_in[j] to scan_out[j]
      if {[info exists netlist($master,instances)]} {
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          continue
        }
        lassign [block_chain $master $index] block_length block_inversions
        set key "$module,bit,$instance,scan_out\[$index\]"
        if {![info exists netlist($key)] || $netlist($key) eq "-"} {
          error "$instance scan_out\[$index\] is not connected"
        }
        dict set parent $netlist($key) [list $net ""]
        lappend pending [list $netlist($key) [expr {$length + $block_length}] \
          [expr {$inversions + $block_inversions}]]
        continue
      }

      foreach {pattern in out stages inverts} $chain_cells {
        if {[regexp $pattern $master] && $pin eq $in} {
          set key "$module,bit,$instance,$out"
          if {[info exists netlist($key)] && $netlist($key) ne "-"} {
            dict set parent $netlist($key) [list $net [expr {$stages > 0 ? $instance : ""}]]
            lappend pending [list $netlist($key) [expr {$length + $stages}] \
              [expr {$inversions + $inverts}]]
          }
        }
      }
    }
  }
  return $ends
}

proc block_chain {module index} {
  global netlist
  if {![info exists netlist($module,chain,$index)]} {
    set ends [trace $module "scan_in\[$index\]"]
    if {[llength $ends] != 1 || [lindex $ends 0 0] ne "scan_out\[$index\]"} {
      error "$module scan_in\[$index\] reaches [llength $ends] scan outputs ([join [lmap end $ends {lindex $end 0}]])"
    }
    set netlist($module,chain,$index) [lrange [lindex $ends 0] 1 2]
  }
  return $netlist($module,chain,$index)
}

# Lengths of a chain report, by chain index. A report that names its first
# scan input overrides the given first index.
proc report_lengths {path first} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regexp {scan_in\[(\d+)\]} $text -> first
  if {![regexp {lengths((?:\s+\d+)+)} $text -> numbers]} {
    error "no chain lengths in $path"
  }
  set lengths [dict create]
  foreach length $numbers {
    dict set lengths $first $length
    incr first
  }
  return $lengths
}

# ============================================================================
# Chains of the top
# ============================================================================

array set netlist {modules {}}
foreach path $netlists {
  read_netlist $path
}
if {$top ni $netlist(modules)} {
  puts stderr "scan_chains: no module $top in $netlists"
  exit 1
}
index_pins

set problems 0
set rows {}
for {set index 0} {$index < $chains} {incr index} {
  if {[catch {block_chain $top $index} result]} {
    puts "chain $index: $result"
    incr problems
    lappend rows [list $index 0 0]
    continue
  }
  lassign $result length inversions
  lappend rows [list $index $length [expr {$inversions % 2}]]
}

# ============================================================================
# Flip-flops
# ============================================================================

# Every flip-flop of every module must shift into a scan output. The count
# of the top takes each hardened block once per instance, and is what the
# simulation must shift through.
proc flop_count {module} {
  global netlist
  set count 0
  foreach instance $netlist($module,instances) {
    set master $netlist($module,master,$instance)
    if {[regexp {^(DFF|SDF)} $master]} {
      incr count
    } elseif {[info exists netlist($master,instances)]} {
      incr count [flop_count $master]
    }
  }
  return $count
}

foreach module $netlist(modules) {
  set own 0
  set off {}
  foreach instance $netlist($module,instances) {
    if {[regexp {^(DFF|SDF)} $netlist($module,master,$instance)]} {
      incr own
      if {![info exists netlist($module,on_chain,$instance)]} {
        lappend off $instance
      }
    }
  }
  puts "$module: $own flip-flops, [expr {$own - [llength $off]}] on a chain"
  if {[llength $off] > 0} {
    puts "$module: [llength $off] flip-flops shift into no scan output, such as [lrange $off 0 2]"
    incr problems
  }
}
set total [flop_count $top]
puts "$top: $total flip-flops with its blocks"

# ============================================================================
# Chain reports
# ============================================================================

foreach {module first path} $reports {
  if {$module ni $netlist(modules)} {
    puts "report $path: no module $module in the netlists"
    incr problems
    continue
  }
  dict for {index reported} [report_lengths $path $first] {
    if {[catch {block_chain $module $index} result]} {
      puts "report $path: chain $index of $module: $result"
      incr problems
      continue
    }
    set traced [lindex $result 0]
    if {$traced != $reported} {
      puts "report $path: $module chain $index has $traced flip-flops in the netlist, $reported in the report"
      incr problems
    }
  }
}

# ============================================================================
# Output
# ============================================================================

set channel [open $out_file w]
puts [format "%-6s %-8s %s" chain length inverted]
foreach row $rows {
  lassign $row index length polarity
  puts $channel "$index $length $polarity"
  puts [format "%-6d %-8d %d" $index $length $polarity]
}
close $channel

set channel [open $flops_file w]
puts $channel $total
close $channel

if {$problems > 0} {
  puts "scan_chains: $problems problems"
  exit 1
}
