# ----------------------------------------------------------------------------
# stage.tcl : stage outputs, cell counts and timing summary
# ----------------------------------------------------------------------------

set stage_started [clock milliseconds]

# ============================================================================
# Cell classes
# ============================================================================

proc is_physical_only {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc is_flip_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# ============================================================================
# Outputs
# ============================================================================

# Each stage leaves a database, a DEF for the sign-off command and for
# OpenROAD, and a netlist without physical-only cells for equivalence.
proc save_stage {directory design} {
  file mkdir $directory
  write_db  $directory/$design.odb
  write_def $directory/$design.def

  write_verilog -remove_cells [physical_only_masters] $directory/$design.v
}

proc physical_only_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical_only $inst]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  lsort -unique $masters
}

# ============================================================================
# Summary
# ============================================================================

# One line of figures per stage, appended to the stage's summary file.
proc count_cells {} {
  set counts [dict create cells 0 physical 0 flops 0 buffers 0 slvt 0 area 0.0]
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $inst]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[is_flip_flop $inst]} { dict incr counts flops }
    if {[is_buffer $inst]}    { dict incr counts buffers }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
  }
  return $counts
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

proc report_stage {directory design stage} {
  set counts [count_cells]
  set tap_area 0.0
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $inst] && [$master getType] ne "CORE_SPACER"} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set utilization [expr {100.0 * ([dict get $counts area] + $tap_area) / [core_area]}]
  set seconds [expr {([clock milliseconds] - $::stage_started) / 1000.0}]

  set line [format "%-10s cells %6d  flops %5d  buffers %5d  slvt %5.1f%%  area %8.1f um2  utilization %5.1f%%  runtime %6.1f s" \
    $stage [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] \
    [dict get $counts area] $utilization $seconds]
  puts $line
  set summary [open $directory/$design.summary w]
  puts $summary $line
  close $summary
}

# Setup and hold at every scene loaded, on ideal clocks before the tree is
# built and on the propagated tree after it. Setup counts at SS and hold at
# SS and FF.
proc report_stage_timing {directory design} {
  set report $directory/$design.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set summary [open $directory/$design.summary a]
  foreach scene [sta::scenes] {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    set line [format "%-10s setup wns %8.1f ps  tns %10.1f ps   hold wns %8.1f ps  tns %10.1f ps" \
      [$scene name] $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    puts $summary $line
  }
  close $summary
}

# Insertion delay of the built tree at each scene, earliest (early derate)
# and latest (late derate) register clock pin, and their spread.
proc report_clock_tree {directory design} {
  set report [open $directory/$design.clock.rpt w]
  set summary [open $directory/$design.summary a]
  foreach scene [sta::scenes] {
    with_output_to_variable text {report_clock_latency -scenes [$scene name] -digits 1}
    puts $report "Scene [$scene name]\n$text"
    if {![regexp {(\S+)\s+(\S+) latency\s+(\S+) skew} $text -> early late skew]} {
      error "report_clock_tree: no latency for scene [$scene name]"
    }
    set line [format "%-10s clock latency %6.1f to %6.1f ps  spread %5.1f ps" [$scene name] $early $late $skew]
    puts $line
    puts $summary $line
  }
  close $summary
  close $report
}

# ============================================================================
# Slew and load
# ============================================================================

# scan_en is held by case analysis in functional mode, and the timer then
# gives its buffer tree no slew there. The routed levels' slew and load are
# repaired and reported with that case analysis lifted, and it is set again
# afterwards. In shift mode scan_en is data.
set scan_enable_cases {func 0}

proc lift_scan_enable_case {} {
  foreach {mode value} $::scan_enable_cases {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
}

proc hold_scan_enable_case {} {
  foreach {mode value} $::scan_enable_cases {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
}

# The worst slew and the worst load of every scene loaded, both modes, as
# percentages of their limits (the kit's and the macros' views), scan_en
# free: {slew cap}.
proc electrical_use {} {
  lift_scan_enable_case
  set slew [expr {100.0 * (1.0 - [sta::max_slew_check_slack_limit])}]
  set cap  [expr {100.0 * (1.0 - [sta::max_capacitance_check_slack_limit])}]
  hold_scan_enable_case
  list $slew $cap
}

# The kit's cells allow 320 ps of slew (default_max_transition of every
# Liberty file of the kit); the tiles' models allow 301 ps and up.
set kit_slew_limit 320.0

# Nets whose slew passes (100 - margin_pct)% of the kit's limit, or a
# block's own limit where that is lower, at their driver or at a load, as
# the timer stands (the caller lifts scan_en's case analysis).
proc nets_over_slew_target {margin_pct} {
  set target [expr {(100.0 - $margin_pct) / 100.0 * $::kit_slew_limit}]
  set_max_transition $target [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
  set_max_transition $::kit_slew_limit [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line in {"" "max slew"} || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      error "electrical: unparsed line in the slew report: '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "electrical: no net at $name"
    }
    lappend nets [get_full_name $net]
  }
  lsort -unique $nets
}

# Slew and load repair of every net of a routed level, scan_en free, with
# margin_pct of each limit kept in hand. On routed wires the repair also
# buffers nets into and over the tiles for sharper edges than any limit asks
# (some 500 buffers on the routed top, which cost 134 ps of setup), so only
# the nets over the slew target are open to it and every other net is held
# as it is. Where a load passes its target, every net is open to it.
proc repair_electrical {margin_pct} {
  lassign [electrical_use] slew cap
  lift_scan_enable_case
  if {$cap > 100.0 - $margin_pct} {
    puts [format "electrical: load at %.1f%% of its limit, every net repaired" $cap]
    repair_design -slew_margin $margin_pct -cap_margin $margin_pct
  } else {
    set nets [nets_over_slew_target $margin_pct]
    puts "electrical: [llength $nets] nets over the slew target: [lrange $nets 0 19]"
    if {[llength $nets] > 0} {
      set all [get_nets *]
      set_dont_touch $all
      unset_dont_touch [get_nets $nets]
      repair_design -slew_margin $margin_pct -cap_margin $margin_pct
      unset_dont_touch $all
    }
  }
  hold_scan_enable_case
}

# One summary line that the flow's gate reads:
#   electrical slew 76.9 %  cap 31.3 %  of the limits, func and shift, scan_en free
# and in the stage's timing report the pins at the worst slew and load, and
# every pin within 10% of the kit's slew limit. That list tightens the design's
# slew limit, so this is the last timing command of a session.
proc report_electrical {directory design} {
  lassign [electrical_use] slew cap
  lift_scan_enable_case
  set channel [open $directory/$design.timing.rpt a]
  puts $channel "\nWorst slew and load, scan_en free"
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -digits 1}
  puts $channel $text
  set_max_transition [expr {0.9 * $::kit_slew_limit}] [current_design]
  puts $channel [format "Pins within 10%% of the kit's slew limit of %.1f ps, scan_en free" $::kit_slew_limit]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
  puts $channel $text
  close $channel
  set_max_transition $::kit_slew_limit [current_design]
  hold_scan_enable_case
  set line [format "electrical slew %5.1f %%  cap %5.1f %%  of the limits, func and shift, scan_en free" $slew $cap]
  puts $line
  set summary [open $directory/$design.summary a]
  puts $summary $line
  close $summary
}

# ============================================================================
# Routing
# ============================================================================

# Markers in the router's report, one "violation type" line each. A report
# that was never written counts as a failure, not as a clean route.
proc count_router_violations {report} {
  if {![file exists $report]} {
    error "route: the router wrote no report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Every row is filled once the cells, taps and fillers cover its whole area.
proc check_filled_rows {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
  if {abs($empty) > 0.001} {
    error [format "fill: %.3f um2 of the rows is left empty" $empty]
  }
  puts "fill: every row is filled"
}

# Signal wire length and router markers, appended to the summary.
proc report_routing {directory design violations} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set length 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  set line [format "routing    wire %10.1f um  router violations %d" \
    [expr {double($length) / $dbu}] $violations]
  puts $line
  set summary [open $directory/$design.summary a]
  puts $summary $line
  close $summary
}
