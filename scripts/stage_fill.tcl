# ----------------------------------------------------------------------------
# stage_fill.tcl : worst arrival of each tile pipeline stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_lib.tcl]

# ============================================================================
# Register groups
# ============================================================================

# Rows are tried in order: module instance, leaf register pattern, group.
# The rows without a module catch names that lost their module prefix.
set group_rules {
  u_gather    {.}                                        slots
  u_sort      {^sort1_}                                  sort1
  u_sort      {^(sort2_|sorted_)}                        sort2
  u_reorder   {.}                                        reorder
  u_azimuth   {.}                                        azimuth
  u_product   {.}                                        product
  u_broadcast {.}                                        broadcast
  u_window    {^survivor_bit}                            survivor
  u_window    {^window_}                                 window
  u_match     {.}                                        match
  u_survivor  {.}                                        survivor
  {}          {^(slot_word|group_(fill|close|size|start)|position)} slots
  {}          {^sort1_}                                  sort1
  {}          {^(sort2_|sorted_)}                        sort2
  {}          {^(entry_|read_pointer)}                   reorder
  {}          {^(azimuth_|own_offset|band_offset)}       azimuth
  {}          {^(product_|coefficient)}                  product
  {}          {^(bcast_|(curvature|tan_lambda|z0)_window|phi_window_)} broadcast
  {}          {^survivor_bit}                            survivor
  {}          {^window_}                                 window
  {}          {^match_}                                  match
  {}          {^res_}                                    survivor
}

# Stage pairs of the compare pipeline, in stream order. The window entries
# hold earlier candidates for the comparators, so their paths are listed but
# not judged.
set pipeline {slots sort1 sort2 reorder azimuth product broadcast match}

# The survivor stage is the one-cycle loop: every path into the survivor
# register, from the match register and from itself, is exempt.
set loop_pairs {{match survivor} {survivor survivor}}

proc register_group {name} {
  global group_rules
  set name [string map {\\ ""} $name]
  set module ""
  set leaf $name
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)[./](.*)$} $name -> first rest]} {
    set module $first
    set leaf [lindex [split $rest "./"] end]
  }
  foreach {rule_module pattern group} $group_rules {
    if {$rule_module ne "" && $rule_module ne $module} {
      continue
    }
    if {$rule_module eq "" && $module ne "" && [string match u_* $module]} {
      continue
    }
    if {[regexp -- $pattern $leaf]} {
      return $group
    }
  }
  return ""
}

check::begin stage_fill [check::setting limit 518]
set limit [check::setting limit 518]

# ============================================================================
# Design and constraints
# ============================================================================

foreach lib [check::input_files libs] {
  read_liberty $lib
}
foreach lef [check::input_files lefs] {
  read_lef $lef
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_def [check::input_file def]
  set placed 1
} else {
  read_verilog [check::input_file netlist]
  link_design [check::setting design idr_tile]
  set placed 0
}
read_sdc [check::input_file sdc]

# The slow corner with the 5% on-chip variation of the specification
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

if {$placed} {
  source [check::input_file rc]
  estimate_parasitics -placement
}

# ============================================================================
# Registers by group
# ============================================================================

set members [dict create]
set unassigned {}
foreach cell [all_registers -cells] {
  set group [register_group [get_full_name $cell]]
  if {$group eq ""} {
    lappend unassigned [get_full_name $cell]
    continue
  }
  dict lappend members $group $cell
}
if {[dict size $members] == 0} {
  error "no register matches a pipeline group"
}
dict for {group cells} $members {
  check::note [format "%-10s %6d registers" $group [llength $cells]]
}
check::note [format "%-10s %6d registers %s" other [llength $unassigned] [lrange $unassigned 0 3]]

# ============================================================================
# Worst arrival per group pair
# ============================================================================

# Arrival is counted from the launching register's clock pin, so a clock
# latency in the SDC does not fill a stage.
set groups [dict keys $members]
set arrivals [dict create]
foreach from $groups {
  foreach to $groups {
    set ends [find_timing_paths -from [dict get $members $from] -to [dict get $members $to] \
      -path_delay max -group_path_count 50 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set arrival [expr {[$end data_arrival_time] - [$end source_clk_latency]}]
      if {$worst eq "" || $arrival > [lindex $worst 0]} {
        set worst [list $arrival [get_full_name [[$end path] pin]]]
      }
    }
    if {$worst ne ""} {
      dict set arrivals "$from $to" $worst
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "  %-24s %12s  %s" "stage" "arrival ps" "verdict"]
set failures 0
set least ""
foreach from [lrange $pipeline 0 end-1] to [lrange $pipeline 1 end] {
  set pair "$from $to"
  if {![dict exists $arrivals $pair]} {
    puts [format "  %-24s %12s  FAIL, no path" "$from -> $to" "-"]
    incr failures
    continue
  }
  lassign [dict get $arrivals $pair] arrival endpoint
  set value [sta::time_sta_ui $arrival]
  set ok [expr {$value >= $limit}]
  if {!$ok} {
    incr failures
  }
  if {$least eq "" || $value < $least} {
    set least $value
  }
  puts [format "  %-24s %12.1f  %s  %s" "$from -> $to" $value [expr {$ok ? "ok" : "FAIL"}] $endpoint]
}
foreach pair $loop_pairs {
  lassign $pair from to
  if {[dict exists $arrivals "$from $to"]} {
    puts [format "  %-24s %12.1f  exempt, survivor loop" "$from -> $to" \
      [sta::time_sta_ui [lindex [dict get $arrivals "$from $to"] 0]]]
  } else {
    puts [format "  %-24s %12s  exempt, survivor loop, no path found" "$from -> $to" "-"]
  }
}

set others {}
set judged $loop_pairs
foreach from [lrange $pipeline 0 end-1] to [lrange $pipeline 1 end] {
  lappend judged [list $from $to]
}
dict for {pair worst} $arrivals {
  if {$pair ni $judged} {
    lappend others [list [sta::time_sta_ui [lindex $worst 0]] [join $pair " -> "]]
  }
}
set others [lsort -real -decreasing -index 0 $others]
puts "  [llength $others] other group pairs, not judged, the longest:"
foreach entry [lrange $others 0 9] {
  puts [format "    %-22s %12.1f" [lindex $entry 1] [lindex $entry 0]]
}

if {$least eq ""} {
  error "no pipeline stage has a path"
}
check::finish [expr {$failures == 0}] [format "%.1f" $least]
