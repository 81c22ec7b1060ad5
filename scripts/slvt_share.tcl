# ----------------------------------------------------------------------------
# slvt_share.tcl : share of SLVT cells in netlists and DEFs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

set standard_cell {_ASAP7_75t_(R|L|SL|SRAM)$}

# Tap, fill and decap cells are left out of both counts, so physical-only
# cells never dilute the share.
set physical_only {^(TAPCELL|FILLER|DECAP)}

proc count_cell {counts master} {
  upvar 1 $counts tally
  if {![info exists tally($master)]} {
    set tally($master) 0
  }
  incr tally($master)
}

# Verilog netlist
proc read_netlist {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel

  # Escaped names are never needed for counting and may hold a semicolon
  regsub -all {\\[^ \t\r\n]+} $text { ESCAPED } text
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text { } text
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all -line {^\s*`.*$} $text { } text
  regsub -all {\mendmodule\M} $text {endmodule;} text

  set modules [dict create]
  set module ""
  set declaration {^(input|output|inout|wire|tri|reg|logic|supply0|supply1|assign|parameter|localparam|defparam)\M}
  set instance {^([A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\([^)]*\))?\s*([A-Za-z_][A-Za-z0-9_$]*|ESCAPED)\s*(\[[^\]]*\])?\s*\(.*\)$}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
      set module $name
      dict set modules $module [dict create]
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
    if {[regexp $instance $statement -> master]} {
      set cells [dict get $modules $module]
      dict incr cells $master
      dict set modules $module $cells
      continue
    }
    error "unparsed statement in $path: [string range $statement 0 80]"
  }
  if {[dict size $modules] == 0} {
    error "no module in $path"
  }
  return $modules
}

# Flattened cell counts below one module
proc flatten {modules module counts_name {depth 0}} {
  upvar 1 $counts_name counts
  if {$depth > 64} {
    error "module hierarchy deeper than 64 at $module"
  }
  dict for {master number} [dict get $modules $module] {
    if {[dict exists $modules $master]} {
      for {set copy 0} {$copy < $number} {incr copy} {
        flatten $modules $master counts [expr {$depth + 1}]
      }
    } else {
      if {![info exists counts($master)]} {
        set counts($master) 0
      }
      incr counts($master) $number
    }
  }
}

# One netlist, or several read as one design, so that the top's tile
# instances count the tile's cells
proc netlist_counts {paths counts_name} {
  upvar 1 $counts_name counts
  set modules [dict create]
  foreach path $paths {
    dict for {module cells} [read_netlist $path] {
      if {[dict exists $modules $module]} {
        error "module $module defined twice in [join $paths {, }]"
      }
      dict set modules $module $cells
    }
  }
  set instantiated {}
  dict for {module cells} $modules {
    lappend instantiated {*}[dict keys $cells]
  }
  set tops {}
  foreach module [dict keys $modules] {
    if {$module ni $instantiated} {
      lappend tops $module
    }
  }
  if {[llength $tops] == 0} {
    error "no top module in [join $paths {, }]"
  }
  foreach top $tops {
    flatten $modules $top counts
  }
  return $tops
}

# DEF components
proc def_counts {path counts_name} {
  upvar 1 $counts_name counts
  set channel [open $path r]
  set inside 0
  set declared -1
  set found 0
  set statement ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 2
      break
    }
    append statement " " $line
    while {[set end [string first ";" $statement]] >= 0} {
      set entry [string trim [string range $statement 0 [expr {$end - 1}]]]
      set statement [string range $statement [expr {$end + 1}] end]
      if {$entry eq ""} {
        continue
      }
      if {![regexp {^-\s+(\S+)\s+(\S+)} $entry -> instance master]} {
        close $channel
        error "unparsed component in $path: [string range $entry 0 80]"
      }
      count_cell counts $master
      incr found
    }
  }
  close $channel
  if {$inside != 2} {
    error "no complete COMPONENTS section in $path"
  }
  if {[string trim $statement] ne ""} {
    error "unparsed text at the end of COMPONENTS in $path"
  }
  if {$found != $declared} {
    error "$path declares $declared components and lists $found"
  }
}

# Share of one count, noted under its label, and the worst so far
proc judge_share {label counts_name} {
  upvar 1 $counts_name counts
  global standard_cell physical_only worst
  set standard 0
  set slvt 0
  set other 0
  set physical 0
  foreach master [array names counts] {
    if {![regexp $standard_cell $master -> flavour]} {
      incr other $counts($master)
      continue
    }
    if {[regexp $physical_only $master]} {
      incr physical $counts($master)
      continue
    }
    incr standard $counts($master)
    if {$flavour eq "SL"} {
      incr slvt $counts($master)
    }
  }
  if {$standard == 0} {
    error "no standard cells in $label"
  }
  set share [expr {100.0 * $slvt / $standard}]
  check::note [format "%-58s %7d SLVT of %7d cells  %6.2f%%  (%d physical, %d other)" \
    $label $slvt $standard $share $physical $other]
  if {$share > $worst} {
    set worst $share
  }
}

check::begin slvt_share [check::setting limit 28]
set limit [check::setting limit 28]
set worst -1.0
set missing {}
foreach path [check::setting files] {
  if {![file isfile $path]} {
    lappend missing $path
    continue
  }
  array unset counts
  array set counts {}
  if {[string match *.def $path]} {
    def_counts $path counts
  } else {
    netlist_counts [list $path] counts
  }
  judge_share $path counts
}

# The flat block: netlists of both levels read as one design
set flat [check::setting flat_netlists ""]
foreach path $flat {
  if {[string match *.def $path]} {
    error "the flat count reads netlists only, not $path"
  }
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $flat] > 0 && [llength $missing] == 0} {
  array unset counts
  array set counts {}
  set tops [netlist_counts $flat counts]
  judge_share "flat [join $tops] of [join [lmap path $flat {file tail $path}] { + }]" counts
}
if {[llength $missing] > 0} {
  error "missing input [join $missing {, }]"
}
check::finish [expr {$worst <= $limit}] [format "%.2f" $worst]
