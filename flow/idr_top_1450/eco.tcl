# ----------------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed top
# ----------------------------------------------------------------------------

# Four sessions, one corner each, as the sign-off timing runs: slew and load
# repair at SS, hold repair at FF, setup repair at SS, and a last look at FF.
# With both corners in one session the port budgets take one reference pin
# for both, which sat 5 ps late at FF and hid that much of the hold miss on
# the input ports.
set eco_step $::env(TOP_ECO_STEP)
set eco_steps {
  electrical {previous route corner ss output eco/electrical}
  hold  {previous eco/electrical corner ff output eco/hold}
  setup {previous eco/hold  corner ss output eco}
  check {previous eco       corner ff output ""}
}
if {![dict exists $eco_steps $eco_step]} {
  error "eco: unknown step $eco_step"
}
set previous_stage [dict get $eco_steps $eco_step previous]
set corners [list [dict get $eco_steps $eco_step corner]]
set output_stage [dict get $eco_steps $eco_step output]
set clock_tree_built 1
set shift_mode 1
set defer_constraints 1
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The router's own extraction read 4 ps more hold at FF than the sign-off
# parasitics on the same layout, so OpenRCX extracts the wires here with the
# sign-off rules and cut resistances.
set eco_dir $build_dir/eco/work_$eco_step
file mkdir $eco_dir

proc extract_for_timing {} {
  set def  $::eco_dir/$::design.def
  set spef $::eco_dir/$::design.spef
  write_def $def
  exec env FLOW_HOME=$::env(FLOW_HOME) EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    EXTRACT_LEFS=[list $::sram_lef $::env(TOP_TILE_LEF)] \
    openroad -no_init -no_splash -threads $::env(TOP_THREADS) -exit \
    [file join $::flow_lib extract.tcl] > $::eco_dir/extract.log 2>@1
  read_spef $spef
}

proc worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::scenes] {
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold  [expr {min($hold,  [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
  }
  list $setup $hold
}

# The constraints go in after the parasitics, so that the port budgets count
# from the extracted tree, and the parasitics again after them, because the
# output loads that they set are timed wrongly until the wires are read anew.
extract_for_timing
read_constraints $shift_mode
read_spef $eco_dir/$design.spef

# Hold must meet 9 ps on the routed top, so that flat timing keeps the 6 ps
# target. Flat timing counts the port budgets from the mean arrival of every
# register, the delayed tiles' included, which read the output ports' hold
# 3 ps worse than the top alone.
set hold_target 9.0

# Setup aimed for at SS, in ps. The grade's top is timed flat with routed
# tiles and the views' parasitics, which read a reader path of the grade
# 6.7 ps worse than this stage's own extraction, so the grade aims above 0.
set setup_target [expr {[info exists ::env(TOP_SETUP_MARGIN)] ? $::env(TOP_SETUP_MARGIN) : 0.0}]

lassign [worst_slacks] setup_before hold_before
puts [format "eco: %s at %s, before, setup %.1f ps, hold %.1f ps" $eco_step $corners $setup_before $hold_before]

# ============================================================================
# Repair
# ============================================================================

# Only cells that the repair adds or resizes may move: every other cell is
# locked around legalization, so that its wires stay valid.
proc repair_round {step} {
  remove_fillers
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }

  global_route -start_incremental
  if {$step eq "electrical"} {
    repair_electrical $::electrical_margin
  } elseif {$step eq "setup"} {
    repair_timing -setup -skip_pin_swap -setup_margin $::setup_target
  } elseif {$step eq "reset"} {
    delay_reset_clock
  } elseif {$step eq "mend"} {
    mend_hold_ends $::hold_target
  } else {
    repair_timing -hold -hold_margin [expr {$::hold_target + 2}]
  }

  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $::eco_dir/$::design.drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

  set fillers {}
  foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement
}

# Hold is repaired at FF only and setup at SS only. Each round reroutes what
# it changed, and the new wires can leave a few ends short again, so up to
# three rounds are run, and no further round once one gains nothing.
proc needs_repair {step setup hold} {
  expr {$step eq "hold" ? $hold < $::hold_target : $setup < $::setup_target}
}

proc repair_figure {step setup hold} {
  expr {$step eq "hold" ? $hold : $setup}
}

# ============================================================================
# Slew and load
# ============================================================================

# No stage of the top repaired slew or load after its repair on placement
# wires and behind the tree, and one write-data net of both SRAMs of sector
# 5 reached 321.9 ps at SS in sign-off against the kit's 320 ps. Every net
# of the routed top is repaired here at SS, scan_en free, where its slew or
# load passes 90% of its limit; the flow's gate fails past 95%. The setup
# step looks again after its own repair. A round that finds nothing changes
# nothing, so a clean route stays as it is.
set electrical_margin 10.0
set electrical_target [expr {100.0 - $electrical_margin}]

proc electrical_over {} {
  lassign [electrical_use] slew cap
  puts [format "eco: slew %.1f%%, load %.1f%% of the limits" $slew $cap]
  expr {max($slew, $cap) > $::electrical_target}
}

proc electrical_rounds {} {
  set rounds 0
  set before [lindex [electrical_use] 0]
  while {[electrical_over] && $rounds < 3} {
    repair_round electrical
    incr rounds
    set ::violations [detailed_route_num_drvs]
    extract_for_timing
    set after [lindex [electrical_use] 0]
    puts [format "eco: electrical round %d, slew %.1f%% of the limit, router violations %d" \
      $rounds $after $::violations]
    if {$after >= $before} {
      break
    }
    set before $after
  }
  return $rounds
}

# Where the rows beside a short path hold no room for a delay cell, the
# flip-flop that launches it is swapped to the RVT cell of the same size.
# The flavours share footprint and pins, so no wire changes, and the slower
# clock-to-output buys a few ps. The setup step that follows repairs any
# setup that this costs.
proc slow_hold_launchers {target} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set paths [find_timing_paths -path_delay min -slack_max $target \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base]} {
      continue
    }
    set slower [$db findMaster ${base}R]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    incr swapped
  }
  return $swapped
}

# Where the repair finds no free rows beside a short path, one
# RVT BUFx2 goes in at the load pin of each end still short of the target,
# and legalization puts it on the nearest free site. On the routed top of
# the grade's 58.32 um tile such ends were a scan hop between two gated
# branches and link inputs of sector 1, whose setup at SS had more than
# 120 ps to spare. The setup step that follows repairs any setup that a
# buffer costs.
proc mend_hold_ends {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set done {}
  set paths [find_timing_paths -path_delay min -slack_max $target \
    -group_path_count 100 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_full_name $pin] in $done} {
      continue
    }
    lappend done [get_full_name $pin]
    set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    lassign [$inst getLocation] x y
    incr count
    insert_buffer \
      -buffer_cell BUFx2_ASAP7_75t_R \
      -load_pins   $pin \
      -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_end$count \
      -net_name    hold_end$count
  }
  puts "eco: $count hold ends buffered at their load pins"
  return $count
}

# ============================================================================
# Reset register clock
# ============================================================================

# The tree step clocks the reset register about 60 ps ahead of the mean, for
# its paths across the die. The flat block's skew then read 120.9 ps at SS,
# from the reset register at 319.8 ps to tile 7 at 440.7 ps, and with one
# BUFx2 in front of its clock pin the sign-off clocks check still read the
# register, a port register of rst_n, 34.7 ps before the mean at SS, over the
# 5% of the period (34.5 ps) that port registers may stand from it. Two
# BUFx2 take back about 36 ps of the lead. They go in ahead of the hold
# repair at FF, which then sees the register's final clock: put in after it,
# they cost the rst_n input's hold path 26 ps at FF and left it +1.8 ps. The
# setup repair mends any reset path that they cost at SS.
proc delay_reset_clock {} {
  set block [ord::get_db_block]
  set registers [lsort -unique [lmap pin [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
    string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]
  }]]
  if {[llength $registers] != 1} {
    error "eco: rst_n reaches [llength $registers] registers, expected the one reset register"
  }
  set register [lindex $registers 0]
  lassign [[$block findInst $register] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  foreach stage {1 2} {
    insert_buffer \
      -buffer_cell BUFx2_ASAP7_75t_SL \
      -load_pins   [get_pins $register/CLK] \
      -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name reset_clock_delay$stage \
      -net_name    reset_clock_delay$stage
  }
}

if {$eco_step eq "hold"} {
  repair_round reset
  extract_for_timing
  lassign [worst_slacks] setup_before hold_before
  puts [format "eco: reset register clock delayed, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
}

# ============================================================================
# Link inputs
# ============================================================================

# Flat timing counts the link budgets from the mean arrival of every
# register, the delayed tiles' included, which lies about 18 ps after the
# top's own. A link input with less than 25 ps of setup here then misses in
# flat timing: one with 8.9 ps read -8.8 ps flat. Those inputs carry hold
# buffers for the top's earlier reference, with 55 ps of hold to spare at FF
# on the worst, so their RVT cells are swapped to LVT, which has the same
# footprint and pins, so that no wire changes. The last look at FF checks
# the hold that this costs.
proc fast_link_inputs {margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  set paths [find_timing_paths -path_delay max -from [get_ports fit*] -slack_max $margin \
    -group_path_count 2000 -endpoint_path_count 1]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [string map {\\ {}} [get_full_name [$pin instance]]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $name in $swapped} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || ![regexp {^(.*_ASAP7_75t_)R$} $master -> base]} {
        continue
      }
      set faster [$db findMaster ${base}L]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      lappend swapped $name
    }
  }
  return [llength $swapped]
}

# ============================================================================
# Feeder words
# ============================================================================

# The top times a feeder word into a tile against the tile's timing model,
# which carries no on-chip variation. On the grade's routed top such a word
# from an east SRAM into tile 3 read +8 ps here and -10.3 ps in flat timing,
# through an RVT AO332x1 of the feeder multiplexer. Cells on feeder paths
# with less than TOP_FEEDER_MARGIN ps of setup here, and the clock gates of
# the SRAMs that launch them, are swapped to the SLVT cell of the same
# footprint, so that no wire changes. The last look at FF checks the hold
# that this costs. A margin of 0 swaps nothing.
proc fast_feeder_words {margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  if {$margin <= 0} {
    return 0
  }
  set paths [find_timing_paths -path_delay max -to [get_pins u_tile*/fd_*] -slack_max $margin \
    -group_path_count 4000 -endpoint_path_count 1]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [string map {\\ {}} [get_full_name [$pin instance]]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $name in $swapped} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match ICG* $master] || \
          ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
        continue
      }
      set faster [$db findMaster ${base}SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      lappend swapped $name
    }

    # The SRAM that launches the word is clocked earlier through an SLVT
    # gate. The paths into its pins pay for that, and the setup rounds that
    # follow repair them.
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set macro [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $start]]]]
    if {$macro eq "NULL" || ![$macro isBlock] || [[$macro getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set clock_net [[$macro findITerm clk] getNet]
    set gate [[$clock_net getFirstOutput] getInst]
    set master [[$gate getMaster] getName]
    if {[$gate getName] in $swapped || ![regexp {^(ICG.*_ASAP7_75t_)(R|L)$} $master -> base]} {
      continue
    }
    set faster [$db findMaster ${base}SL]
    if {$faster ne "NULL"} {
      $gate swapMaster $faster
      lappend swapped [$gate getName]
    }
  }
  return [llength $swapped]
}

set feeder_margin [expr {[info exists ::env(TOP_FEEDER_MARGIN)] ? $::env(TOP_FEEDER_MARGIN) : 0.0}]

if {$eco_step eq "setup"} {
  set swapped [fast_link_inputs 25.0]
  lassign [worst_slacks] setup_before hold_before
  puts [format "eco: %d cells of link inputs swapped to LVT, setup %.1f ps, hold %.1f ps" \
    $swapped $setup_before $hold_before]
  set swapped [fast_feeder_words $feeder_margin]
  lassign [worst_slacks] setup_before hold_before
  puts [format "eco: %d cells of feeder words swapped to SLVT, setup %.1f ps, hold %.1f ps" \
    $swapped $setup_before $hold_before]
}

set rounds 0
set violations 0
lassign [list $setup_before $hold_before] setup hold
if {$eco_step eq "electrical"} {
  lassign [electrical_use] slew_before cap_before
  set rounds [electrical_rounds]
  lassign [worst_slacks] setup hold
  lassign [electrical_use] slew_after cap_after
}
if {$eco_step eq "hold" && $hold < $hold_target} {
  set swapped [slow_hold_launchers [expr {$hold_target + 2}]]
  lassign [worst_slacks] setup hold
  puts [format "eco: %d launching flip-flops swapped to RVT, setup %.1f ps, hold %.1f ps" $swapped $setup $hold]
}
while {$eco_step in {hold setup} && [needs_repair $eco_step $setup $hold] && $rounds < 3} {
  set figure [repair_figure $eco_step $setup $hold]
  repair_round $eco_step
  incr rounds
  set violations [detailed_route_num_drvs]
  extract_for_timing
  lassign [worst_slacks] setup hold
  puts [format "eco: %s round %d, setup %.1f ps, hold %.1f ps, router violations %d" \
    $eco_step $rounds $setup $hold $violations]
  if {[repair_figure $eco_step $setup $hold] <= $figure} {
    puts "eco: $eco_step round $rounds gained nothing, no further round"
    break
  }
}

if {$eco_step eq "hold" && $hold < $hold_target} {
  repair_round mend
  set violations [detailed_route_num_drvs]
  extract_for_timing
  lassign [worst_slacks] setup hold
  puts [format "eco: hold ends mended, setup %.1f ps, hold %.1f ps, router violations %d" \
    $setup $hold $violations]
}

if {$eco_step eq "setup"} {
  set setup_rounds $rounds
  set rounds [electrical_rounds]
  if {$rounds > 0} {
    lassign [worst_slacks] setup hold
    puts [format "eco: after slew and load, setup %.1f ps, hold %.1f ps" $setup $hold]
  }
  set rounds $setup_rounds
}

# ============================================================================
# Outputs
# ============================================================================

# The setup step writes the final database and starts the summary, and the
# last look at FF adds its corner to it.
if {$output_stage ne ""} {
  save_stage $build_dir/$output_stage $design
}
if {$eco_step eq "setup"} {
  report_stage $build_dir/eco $design eco
}
if {$eco_step in {setup check}} {
  set channel [open $build_dir/eco/$design.summary a]
  if {$eco_step eq "setup"} {
    puts $channel [format "eco        slew and load at ss  %s" [string trim [exec cat $build_dir/eco/electrical/eco.line]]]
    puts $channel [format "eco        hold at ff  before %s" [string trim [exec cat $build_dir/eco/hold/eco.line]]]
  }
  puts $channel [format "eco        %-5s at %s before setup %.1f ps  hold %.1f ps, %d rounds" \
    $eco_step $corners $setup_before $hold_before $rounds]
  puts $channel "router violations $violations"
  close $channel
  report_stage_timing $build_dir/eco $design
  if {$eco_step eq "setup"} {
    report_electrical $build_dir/eco $design
  }
  file copy -force $build_dir/eco/$design.timing.rpt $build_dir/eco/$design.timing_$corners.rpt
} elseif {$eco_step eq "electrical"} {
  set channel [open $build_dir/eco/electrical/eco.line w]
  puts $channel [format "before slew %.1f %%  load %.1f %%, after slew %.1f %%  load %.1f %%, %d rounds, router violations %d" \
    $slew_before $cap_before $slew_after $cap_after $rounds $violations]
  close $channel
} else {
  set channel [open $build_dir/eco/hold/eco.line w]
  puts $channel [format "setup %.1f ps  hold %.1f ps, after setup %.1f ps  hold %.1f ps, %d rounds, router violations %d" \
    $setup_before $hold_before $setup $hold $rounds $violations]
  close $channel
}

if {$violations > 0} {
  error "eco: $violations router violations, see $eco_dir/$design.drc.rpt"
}
