# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed floorplan, pins, layers and scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

set level [check::setting level ""]
if {$level ni {tile top}} {
  puts "  cannot run: CHECK_LEVEL must be tile or top"
  puts "CHECK floorplan FAIL none 0"
  exit 2
}

# ============================================================================
# Targets
# ============================================================================

# The flow sizes the tile outline for 68% of the synthesized cells. Placement
# then adds the broadcast register's copies, their inverters and repair
# buffers, so the placed figure may rise by up to 6 points. Above that routing
# has little room left, and below 65% the outline was sized from other cells.
set utilization_target    68.0
set utilization_range     {65.0 74.0}

# The top's die must lie between 1.9:1 and 2.1:1, height to width. Every
# channel between tiles, the centre one between the two columns and those
# between rows, must be at most 12 um wide.
set aspect_range          {1.9 2.1}
set channel_limit         12.0
set corner_fraction       0.2
set edge_distance         1.0
set keepout_probe         0.5

if {$level eq "tile"} {
  set max_signal_layer M5
  set chain_target 4
  set pin_sides {
    {fd_*        west}
    {res_*       east}
    {clk         south}
    {rst_n       south}
    {scan_*      south}
  }
} else {
  set max_signal_layer M7
  set chain_target 40
  set pin_sides {
    {fit*        west}
    {scan_in*    west}
    {scan_en     west}
    {vtx*        east}
    {err_*       east}
    {scan_out*   east}
    {clk         southwest}
    {rst_n       southwest}
  }
}

# ============================================================================
# Helpers
# ============================================================================

set failures 0

proc rule {ok text} {
  global failures
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc layer_level {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "unknown routing layer name $name"
  }
  return $number
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_standard_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] || [string match ENDCAP* $type]}]
}

proc is_buffer_like {master} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]]
}

proc is_lockup_latch {master} {
  return [regexp {^(DHL|DLL)x} [$master getName]]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_flop {master} {
  if {![is_standard_cell $master] || [is_lockup_latch $master]} {
    return 0
  }
  if {[regexp {^(ICG|CKG)} [$master getName]]} {
    return 0
  }
  return [regexp {^(DFF|SDF|ASYNC_DFF|DFFAS)} [$master getName]]
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} [plain_name $name] -> index]} {
    return $index
  }
  return -1
}

# Scan sinks reached from a net through buffers, inverters and lockup latches
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain_name [$bterm getName]]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [plain_name [[$iterm getMTerm] getName]]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[$master getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend sinks [list block $iterm]
      } elseif {[is_buffer_like $master] || ([is_lockup_latch $master] && $pin eq "D")} {
        set out [output_term $inst]
        if {$out ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# Every SI has one driver, so what a scan input reaches is a tree. The chain
# is the path from scan_in[i] to scan_out[i], and the rest of the tree holds
# flip-flops beside it, such as register copies that share an SI.
proc trace_chain {start_bterm index} {
  set parent [dict create]
  set kind [dict create]
  set ports {}
  set pending [list [list [$start_bterm getNet] root]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net from
    set pending [lrange $pending 1 end]
    foreach sink [scan_sinks $net] {
      lassign $sink sink_kind object
      switch $sink_kind {
        port {
          set key "port [plain_name [$object getName]]"
          dict set parent $key $from
          lappend ports [plain_name [$object getName]]
          continue
        }
        flop {
          set key [$object getName]
          set out [output_term $object]
        }
        block {
          set inst [$object getInst]
          set block_index [bus_index [[$object getMTerm] getName]]
          set key "[$inst getName]/scan_in\[$block_index\]"
          set out NULL
          foreach iterm [$inst getITerms] {
            if {[plain_name [[$iterm getMTerm] getName]] eq "scan_out\[$block_index\]"} {
              set out $iterm
            }
          }
        }
      }
      if {[dict exists $parent $key]} {
        return [list looped 0 0 {} {}]
      }
      dict set parent $key $from
      dict set kind $key $sink_kind
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] $key]
      }
    }
  }

  set target "scan_out\[$index\]"
  if {$target ni $ports} {
    set state [expr {[llength $ports] > 0 ? "misrouted to [lindex $ports 0]" : "broken"}]
    return [list $state 0 0 {} [dict keys $kind]]
  }
  if {[llength $ports] > 1} {
    return [list "reaches [llength $ports] outputs" 0 0 {} [dict keys $kind]]
  }
  set path {}
  set node [dict get $parent "port $target"]
  while {$node ne "root"} {
    lappend path $node
    set node [dict get $parent $node]
  }
  set flops {}
  set segments 0
  foreach node $path {
    if {[dict get $kind $node] eq "flop"} {
      lappend flops $node
    } else {
      incr segments
    }
  }
  set beside {}
  foreach node [dict keys $kind] {
    if {$node ni $path} {
      lappend beside $node
    }
  }
  return [list complete [llength $flops] $segments $flops $beside]
}

check::begin floorplan_$level 0

# ============================================================================
# Design
# ============================================================================

foreach lef [check::input_files lefs] {
  read_lef $lef
}
read_def [check::input_file def]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in the DEF"
}
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
if {$die_width <= 0 || $die_height <= 0} {
  error "the DEF has no die area"
}
puts [format "  design %s, die %.2f x %.2f um" [$block getName] [microns $die_width] [microns $die_height]]

set flow_text [dict create]
foreach path [check::input_files flow_files] {
  set channel [open $path r]
  dict set flow_text $path [read $channel]
  close $channel
}

# ============================================================================
# Utilization
# ============================================================================

if {$level eq "tile"} {
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_standard_cell $master] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {$core_area <= 0} {
    error "the DEF has no rows"
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lassign $utilization_range low high
  rule [expr {$utilization >= $low && $utilization <= $high}] \
    [format "placed utilization %.1f%% of %.0f um2 core (%.0f%% to %.0f%%)" \
      $utilization [expr {$core_area / $units / $units}] $low $high]

  set targets {}
  dict for {file text} $flow_text {
    foreach {match value} [regexp -all -inline {set\s+utilization\s+([0-9.]+)} $text] {
      lappend targets [list $file $value]
    }
    foreach {match value} [regexp -all -inline {CORE_UTILIZATION\)?\s*[=\s]\s*"?([0-9.]+)} $text] {
      lappend targets [list $file $value]
    }
    foreach {match value} [regexp -all -inline -- {-utilization\s+([0-9.]+)} $text] {
      lappend targets [list $file $value]
    }
  }
  rule [expr {[llength $targets] > 0}] "utilization settings found: [llength $targets]"
  foreach target $targets {
    lassign $target file value
    if {$value <= 1.0} {
      set value [expr {100.0 * $value}]
    }
    rule [expr {abs($value - $utilization_target) < 0.5}] \
      [format "%s sets utilization %.1f%% (%.0f%%)" $file $value $utilization_target]
  }
}

# ============================================================================
# Outline
# ============================================================================

if {$level eq "top"} {
  set aspect [expr {double($die_height) / $die_width}]
  lassign $aspect_range low high
  rule [expr {$aspect >= $low && $aspect <= $high}] \
    [format "outline height/width %.2f (%.1f to %.1f)" $aspect $low $high]
}

# ============================================================================
# Pin sides
# ============================================================================

set signal_pins 0
set misplaced {}
set unknown {}
set high_layer {}
set max_level [layer_level $max_signal_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [plain_name [$bterm getName]]
  set side ""
  foreach entry $pin_sides {
    if {[string match [lindex $entry 0] $name]} {
      set side [lindex $entry 1]
      break
    }
  }
  if {$side eq ""} {
    lappend unknown $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $max_level} {
        lappend high_layer "$name on [$layer getName]"
      }
    }
  }
  lassign [box_center [$bterm getBBox]] x y
  set distance [dict create \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge ""
  set nearest $edge_distance
  dict for {candidate value} $distance {
    if {$value <= $nearest * $units} {
      set edge $candidate
      set nearest [microns $value]
    }
  }
  if {$side eq "southwest"} {
    set near_corner [expr {
      ($edge eq "south" && [dict get $distance west] <= $corner_fraction * $die_width) ||
      ($edge eq "west" && [dict get $distance south] <= $corner_fraction * $die_height)}]
    if {!$near_corner} {
      lappend misplaced [format "%s (%s edge at %.1f, %.1f um)" $name \
        [expr {$edge eq "" ? "no" : $edge}] [microns [expr {$x - [$die xMin]}]] [microns [expr {$y - [$die yMin]}]]]
    }
  } elseif {$edge ne $side} {
    lappend misplaced [format "%s (%s edge, wanted %s)" $name [expr {$edge eq "" ? "no" : $edge}] $side]
  }
}
if {$signal_pins == 0} {
  error "the DEF has no signal pins"
}
rule [expr {[llength $misplaced] == 0}] \
  "pin sides: [expr {$signal_pins - [llength $misplaced] - [llength $unknown]}] of $signal_pins on their edge"
foreach line [lrange $misplaced 0 19] {
  puts "          $line"
}
if {[llength $misplaced] > 20} {
  puts "          ... [expr {[llength $misplaced] - 20}] more"
}
rule [expr {[llength $unknown] == 0}] "pins without a side rule: [llength $unknown] [lrange $unknown 0 9]"

# ============================================================================
# Routing layers
# ============================================================================

set settings {}
dict for {file text} $flow_text {
  set path $file
  foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*?-signal\s+\{?\s*(M\d+)\s*-\s*(M\d+)} $text] {
    lappend settings [list [file tail $path] set_routing_layers $high]
  }
  foreach {match layer} [regexp -all -inline {MAX_ROUTING_LAYER\)?\s*[=\s]\s*"?\{?(M\d+)} $text] {
    lappend settings [list [file tail $path] MAX_ROUTING_LAYER $layer]
  }
  foreach {match layer} [regexp -all -inline -- {-top_routing_layer\s+(M\d+)} $text] {
    lappend settings [list [file tail $path] -top_routing_layer $layer]
  }
}
if {[$block getMaxRoutingLayer] > 0} {
  set layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  lappend settings [list database max_routing_layer $layer]
}
rule [expr {[llength $settings] > 0}] "routing layer settings found: [llength $settings]"
foreach setting $settings {
  lassign $setting file key layer
  rule [expr {[layer_level $layer] <= $max_level}] "$file $key $layer (at most $max_signal_layer)"
}
rule [expr {[llength $high_layer] == 0}] "pin shapes above $max_signal_layer: [llength $high_layer] [lrange $high_layer 0 4]"

# Routed wiring, where the DEF already has it
set channel [open [check::setting def] r]
set inside 0
set wired {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\s+NETS} $line]} {
    break
  } elseif {$inside} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} $line] {
      dict set wired $layer 1
    }
  }
}
close $channel
if {[dict size $wired] > 0} {
  set above {}
  foreach layer [dict keys $wired] {
    if {[layer_level $layer] > $max_level} {
      lappend above $layer
    }
  }
  rule [expr {[llength $above] == 0}] "signal wiring layers [lsort [dict keys $wired]] (at most $max_signal_layer)"
}

# ============================================================================
# Tile array
# ============================================================================

if {$level eq "top"} {
  set tiles {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_tile$index]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      rule 0 "tile u_tile$index placed"
      continue
    }
    set box [$inst getBBox]
    dict set tiles $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] $inst]
  }
  if {[dict size $tiles] == 8} {
    # West column 0 to 3 and east column 7 to 4, both north to south
    set columns {west {0 1 2 3} east {7 6 5 4}}
    dict for {column members} $columns {
      set lefts {}
      foreach index $members {
        lappend lefts [lindex [dict get $tiles $index] 0]
      }
      set spread [expr {[tcl::mathfunc::max {*}$lefts] - [tcl::mathfunc::min {*}$lefts]}]
      rule [expr {$spread <= $units}] [format "%s column aligned (left edges within %.2f um)" $column [microns $spread]]
      foreach upper [lrange $members 0 end-1] lower [lrange $members 1 end] {
        set gap [expr {[lindex [dict get $tiles $upper] 1] - [lindex [dict get $tiles $lower] 3]}]
        rule [expr {$gap >= 0 && $gap <= $channel_limit * $units}] \
          [format "u_tile%d above u_tile%d, channel %.2f um (0 to %.1f)" $upper $lower [microns $gap] $channel_limit]
      }
    }
    foreach west {0 1 2 3} east {7 6 5 4} {
      set gap [expr {[lindex [dict get $tiles $east] 0] - [lindex [dict get $tiles $west] 2]}]
      rule [expr {$gap >= 0 && $gap <= $channel_limit * $units}] \
        [format "u_tile%d west of u_tile%d, channel %.2f um (0 to %.1f)" $west $east [microns $gap] $channel_limit]
    }

    # Mirroring, judged by where the feeder pins land
    dict for {index entry} $tiles {
      set inst [lindex $entry 5]
      set feeder {}
      set result {}
      foreach iterm [$inst getITerms] {
        set pin [plain_name [[$iterm getMTerm] getName]]
        if {[string match fd_* $pin]} {
          lappend feeder [lindex [box_center [$iterm getBBox]] 0]
        } elseif {[string match res_* $pin]} {
          lappend result [lindex [box_center [$iterm getBBox]] 0]
        }
      }
      if {[llength $feeder] == 0 || [llength $result] == 0} {
        rule 0 "u_tile$index has fd_* and res_* pins"
        continue
      }
      set feeder_x [expr {[tcl::mathop::+ {*}$feeder] / [llength $feeder]}]
      set result_x [expr {[tcl::mathop::+ {*}$result] / [llength $result]}]
      if {$index < 4} {
        rule [expr {$feeder_x < $result_x}] "u_tile$index [lindex $entry 4], feeder pins face west"
      } else {
        rule [expr {$feeder_x > $result_x}] "u_tile$index [lindex $entry 4], feeder pins face east (mirrored)"
      }
    }
  }

  # ========================================================================
  # SRAM strips
  # ========================================================================
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend rams $inst
    }
  }
  rule [expr {[llength $rams] == 16}] "SRAM macros: [llength $rams] of 16"
  set west_edge_limit [expr {[dict size $tiles] == 8 ? [lindex [dict get $tiles 0] 0] : [$die xMax]}]
  set east_edge_limit [expr {[dict size $tiles] == 8 ? [lindex [dict get $tiles 7] 2] : [$die xMin]}]
  set strips {west 0 east 0}
  set keepout_missing {}
  set intruders 0
  foreach inst $rams {
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      rule 0 "$name placed"
      continue
    }
    lassign [box_center $box] center_x center_y
    set strip [expr {$center_x < ([$die xMin] + [$die xMax]) / 2.0 ? "west" : "east"}]
    dict incr strips $strip

    # A strip leaves no room for another macro column at the die edge
    if {$strip eq "west"} {
      set outer_gap [expr {[$box xMin] - [$die xMin]}]
      set beside_tiles [expr {[$box xMax] <= $west_edge_limit}]
    } else {
      set outer_gap [expr {[$die xMax] - [$box xMax]}]
      set beside_tiles [expr {[$box xMin] >= $east_edge_limit}]
    }
    if {$outer_gap >= [$master getWidth] || !$beside_tiles} {
      rule 0 [format "%s in the %s strip: %.2f um from the die edge, outside the tile columns %d" \
        $name $strip [microns $outer_gap] $beside_tiles]
    }

    # Signal pins must face the tiles
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pin_x [lindex [box_center [$iterm getBBox]] 0]
      }
    }
    set facing [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    if {($strip eq "west" && $facing <= $center_x) || ($strip eq "east" && $facing >= $center_x)} {
      rule 0 "$name [$inst getOrient] in the $strip strip has its pins away from the tiles"
    }

    # Keep-out: points just outside the macro must take no standard cell
    set probe [expr {int($keepout_probe * $units)}]
    set points {}
    foreach fraction {0.0 0.25 0.5 0.75 1.0} {
      set x [expr {int([$box xMin] + $fraction * ([$box xMax] - [$box xMin]))}]
      set y [expr {int([$box yMin] + $fraction * ([$box yMax] - [$box yMin]))}]
      lappend points [list $x [expr {[$box yMin] - $probe}]] [list $x [expr {[$box yMax] + $probe}]]
      lappend points [list [expr {[$box xMin] - $probe}] $y] [list [expr {[$box xMax] + $probe}] $y]
    }
    set open_points 0
    foreach point $points {
      lassign $point x y
      if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
        continue
      }
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        if {$x >= [$box xMin] - [$halo xMin] && $x <= [$box xMax] + [$halo xMax]
            && $y >= [$box yMin] - [$halo yMin] && $y <= [$box yMax] + [$halo yMax]} {
          continue
        }
      }
      set covered 0
      foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {$x >= [$blocked xMin] && $x <= [$blocked xMax] && $y >= [$blocked yMin] && $y <= [$blocked yMax]} {
          set covered 1
        }
      }
      foreach other $rams {
        set blocked [$other getBBox]
        if {$other ne $inst && $x >= [$blocked xMin] && $x <= [$blocked xMax]
            && $y >= [$blocked yMin] && $y <= [$blocked yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        foreach row [$block getRows] {
          set area [$row getBBox]
          if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
            incr open_points
            break
          }
        }
      }
    }
    if {$open_points > 0} {
      lappend keepout_missing $name
    }
  }
  dict for {strip count} $strips {
    rule [expr {$count == 8}] "$strip strip holds $count of 8 SRAMs"
  }
  rule [expr {[llength $keepout_missing] == 0}] \
    "keep-out around every SRAM, missing at [llength $keepout_missing] [lrange $keepout_missing 0 3]"
}

# ============================================================================
# Scan chains
# ============================================================================

set chains_expected [expr {[check::setting chains expected] ne "pending"}]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [plain_name [$bterm getName]]]} {
    dict set inputs [bus_index [$bterm getName]] $bterm
  }
}
set chained {}
set beside {}
set states {}
set segments_total 0
foreach index [lsort -integer [dict keys $inputs]] {
  lassign [trace_chain [dict get $inputs $index] $index] state length segments flops side
  if {$state ne "complete" && [llength $side] == 0} {
    set state unstitched
  }
  if {$state eq "complete" && $length == 0 && $segments == 0} {
    set state unstitched
  }
  foreach flop $flops {
    dict set chained $flop 1
  }
  lappend beside {*}$side
  incr segments_total $segments
  lappend states $state
  puts [format "          chain %2d  %-12s %6d flip-flops %2d block segments %4d beside" \
    $index $state $length $segments [llength $side]]
}

# A flip-flop beside a chain must be a copy of one on it: the same data
# net, or the same name but for the flow's _clone<n> suffix, since repair
# may buffer the data nets of copies apart.
set chained_data {}
set chained_names {}
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  incr flops
  if {![is_scan_flop $master]} {
    incr plain_flops
  }
  if {[dict exists $chained [$inst getName]]} {
    dict set chained_names [regsub {_clone\d+$} [$inst getName] ""] 1
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
      dict set chained_data [$data getName] 1
    }
  }
}
set copies 0
foreach name $beside {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_flop [$inst getMaster]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {($data ne "NULL" && [dict exists $chained_data [$data getName]])
      || [dict exists $chained_names [regsub {_clone\d+$} $name ""]]} {
    dict set chained $name 1
    incr copies
  }
}
set unchained [expr {$flops - [dict size $chained]}]
set complete [llength [lsearch -all -exact $states complete]]
set unstitched [llength [lsearch -all -exact $states unstitched]]
if {[dict size $inputs] > 0 && $unstitched == [dict size $inputs]} {
  if {$chains_expected} {
    rule 0 "scan chains unstitched ($unstitched inputs reach no scan flip-flop)"
  } else {
    puts "  note  scan chains unstitched, not yet expected"
  }
} else {
  rule [expr {$complete == $chain_target && [dict size $inputs] == $chain_target}] \
    "scan chains complete: $complete of $chain_target ([dict size $inputs] scan inputs, $segments_total block segments)"
  rule [expr {$unchained == 0}] \
    "flip-flops neither on a chain nor a copy beside one: $unchained of $flops ($copies copies beside)"
}
if {$chains_expected} {
  rule [expr {$plain_flops == 0}] "flip-flops without scan: $plain_flops of $flops"
}

check::finish [expr {$failures == 0}] $failures
