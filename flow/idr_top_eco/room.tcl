# ----------------------------------------------------------------------------
# room.tcl : free sites for the error flag clear
# ----------------------------------------------------------------------------

read_db $::env(ROOM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Occupied spans by row
# ============================================================================

# A site is free when no cell but a filler covers it, because fillers are
# removed and placed again around new cells. Tap cells and macros stay. Rows
# are split around the macros, so spans are kept by the row's height.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_bottom [lindex $rows 0 0]

set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $row_bottom) / $row_height)}]
  set last  [expr {([$box yMax] - $row_bottom - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied [expr {$row_bottom + $index * $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# ============================================================================
# Free sites in a box
# ============================================================================

# Free sites, and the longest free run in one row, which bounds the widest
# cell that fits without moving another.
proc free_sites {x0 y0 x1 y1} {
  global rows occupied dbu
  set free 0
  set longest 0
  foreach row $rows {
    lassign $row bottom top row_left row_right site
    if {$bottom < $y0 || $top > $y1} {
      continue
    }
    set left  [expr {max($x0, $row_left)}]
    set right [expr {min($x1, $row_right)}]
    set spans {}
    if {[dict exists $occupied $bottom]} {
      set spans [lsort -integer -index 0 [dict get $occupied $bottom]]
    }
    set position $left
    foreach span [concat $spans [list [list $right $right]]] {
      lassign $span span_left span_right
      if {$span_right <= $position} {
        continue
      }
      set gap_end [expr {min($span_left, $right)}]
      if {$gap_end > $position} {
        set sites [expr {($gap_end - $position) / $site}]
        incr free $sites
        set longest [expr {max($longest, $sites)}]
      }
      set position [expr {max($position, $span_right)}]
      if {$position >= $right} {
        break
      }
    }
  }
  list $free $longest
}

# Instance names keep the backslashes of their escaped brackets.
proc name_pattern {name} {
  return "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]*"
}

proc um {value} {
  expr {int(round($value * $::dbu))}
}

proc register_box {patterns margin} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "room: no register matches $patterns"
  }
  set margin [um $margin]
  list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
       [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
}

# ============================================================================
# Sectors
# ============================================================================

# For each sector: around the registers that the clear decodes (the second
# input stage's kind, ID and data bits 0 and 1, and the restart flag),
# around the two flag registers, and in the box between the two centres,
# 5 um taller at each end, where repeaters can stand.
set report [open $::env(ROOM_REPORT) w]
puts $report [format "%-6s %-10s %-30s %8s %8s" sector area "box (um)" "free" "longest"]
set total 0
for {set sector 0} {$sector < 8} {incr sector} {
  set prefix [format {g_sector\[%d\].} $sector]
  set sources [lmap name {u_stage2.out_valid u_stage2.out_cfg u_stage2.out_id u_stage2.out_data\[0\]
                          u_stage2.out_data\[1\] u_receiver.restarted} {name_pattern $prefix$name}]
  set flags [lmap name {err_overflow err_repeat} {name_pattern [format {u_error_flags.%s\[%d\]} $name $sector]}]
  set source_box [register_box $sources 5]
  set flag_box [register_box $flags 5]
  set source_x [expr {([lindex $source_box 0] + [lindex $source_box 2]) / 2}]
  set source_y [expr {([lindex $source_box 1] + [lindex $source_box 3]) / 2}]
  set flag_x [expr {([lindex $flag_box 0] + [lindex $flag_box 2]) / 2}]
  set flag_y [expr {([lindex $flag_box 1] + [lindex $flag_box 3]) / 2}]
  set path_box [list [expr {min($source_x, $flag_x)}] [expr {min($source_y, $flag_y) - [um 5]}] \
                     [expr {max($source_x, $flag_x)}] [expr {max($source_y, $flag_y) + [um 5]}]]
  foreach {name box} [list receiver $source_box flags $flag_box path $path_box] {
    lassign [free_sites {*}$box] free longest
    incr total $free
    puts $report [format "%-6d %-10s %-30s %8d %8d" $sector $name \
      [format "%.1f %.1f %.1f %.1f" {*}[lmap value $box {expr {$value / double($dbu)}}]] $free $longest]
  }
}
close $report
