# ----------------------------------------------------------------------------
# eco.tcl : error flag clear on the routed top
# ----------------------------------------------------------------------------

# Steps, each a session of its own: the patch on release 1.1's final top
# (new cells, placement, incremental routing), then timing on extracted
# wires with one corner loaded, setup at SS and hold at FF.
set eco_step $::env(ECO_STEP)
set eco_steps {
  patch {previous start  corner ss output eco/patch}
  setup {previous eco/patch corner ss output eco/setup}
  hold  {previous eco/setup corner ff output eco}
  check {previous eco    corner ss output ""}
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
source [file join [file dirname [info script]] .. idr_top setup.tcl]

set eco_dir $build_dir/eco/work_$eco_step
file mkdir $eco_dir

# Hold must keep 6 ps at FF, as in release 1.1, for the flat timing margin.
set hold_target 6.0

# ============================================================================
# Names
# ============================================================================

# Instance names keep the backslashes of their escaped brackets.
proc name_pattern {name} {
  return "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]*"
}

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match [name_pattern $name] [$inst getName]] && [is_flip_flop $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match error_clear_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# ============================================================================
# Timing on extracted wires
# ============================================================================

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

# Worst slack of the paths through the new cells, in the SDC's ps
proc new_path_slack {delay} {
  set pins {}
  foreach inst [new_cells] {
    lappend pins [get_pins [$inst getName]/Y]
  }
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1000 -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  list $worst [llength $paths]
}

# ============================================================================
# Routing
# ============================================================================

# The router reroutes the nets whose wires were destroyed or whose pins
# changed, then the rows are filled again.
proc route_and_fill {} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $::eco_dir/$::design.drc.rpt \
    -droute_end_iter      64 \
    -verbose              1
  set violations [detailed_route_num_drvs]

  set fillers {}
  foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement
  check_filled_rows
  return $violations
}

# Repair of the paths through the new cells alone: every start cell and net
# is held untouchable and locked in place, so that sizing and buffering
# change only the ECO's cells and nets. Cells that repair adds join the
# ECO's names.
proc repair_new_paths {delay target} {
  set block [ord::get_db_block]
  remove_fillers
  set start_insts {}
  foreach inst [$block getInsts] {
    if {![string match error_clear_* [$inst getName]]} {
      lappend start_insts $inst
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  set start_nets {}
  foreach net [$block getNets] {
    if {![string match error_clear_* [$net getName]]} {
      lappend start_nets $net
      $net setDoNotTouch 1
    }
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }

  global_route -start_incremental
  if {$delay eq "max"} {
    repair_timing -setup -setup_margin $target
  } else {
    repair_timing -hold -hold_margin $target
  }
  detailed_placement
  foreach inst $start_insts {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  foreach net $start_nets {
    $net setDoNotTouch 0
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      $inst rename error_clear_repair_$added
      incr added
    }
  }
  global_route -end_incremental
  set violations [route_and_fill]
  puts [format "eco: %s repair added %d cells, router violations %d" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $added $violations]
  if {$violations > 0} {
    error "eco: $violations router violations, see $::eco_dir/$::design.drc.rpt"
  }
}

# ============================================================================
# Patch
# ============================================================================

# Per sector the clear is decoded beside the receiver from the registered
# link word: kind (valid, configuration, restarted), ID 0x07 in two halves,
# the word, and one enable per flag. The flip-flops have only QN, so every
# input is inverted and the decode is NOR-based.
set decode_cells {
  kind     NOR3x1_ASAP7_75t_R    {A valid B cfg C restarted}
  low_id   NOR3x1_ASAP7_75t_R    {A id0 B id1 C id2}
  high_id  AND5x1_ASAP7_75t_R    {A id3 B id4 C id5 D id6 E id7}
  word_n   NAND3x1_ASAP7_75t_R   {A kind B low_id C high_id}
  overflow NOR2x1_ASAP7_75t_R    {A word_n B data0}
  repeat   NOR2x1_ASAP7_75t_R    {A word_n B data1}
}

# Beyond this distance from receiver to flag, each enable is driven by a
# buffer beside the decode.
set buffer_distance 40.0

proc place_at_pins {inst nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_cell {name master_name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# The pin of the flag's D-input cone that reads the flag's own QN. The new
# gate ORs the clear into it, which clears Q on the next edge unless the
# set is high.
proc feedback_pin {flag} {
  set qn [pin_net $flag QN]
  set d_driver {}
  foreach iterm [[pin_net $flag D] getITerms] {
    if {[$iterm isOutputSignal]} {
      set d_driver [$iterm getInst]
    }
  }
  set cone [list $d_driver]
  set found {}
  while {[llength $cone] > 0} {
    set inst [lindex $cone 0]
    set cone [lrange $cone 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm getNet] eq $qn} {
        lappend found $iterm
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && ![is_flip_flop [$driver getInst]] && [llength $cone] < 8} {
          lappend cone [$driver getInst]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] pins of [$flag getName]'s D cone read its QN"
  }
  lindex $found 0
}

proc patch_sector {sector} {
  set prefix [format {g_sector\[%d\].} $sector]
  set sources [dict create \
    valid     [find_register ${prefix}u_stage2.out_valid] \
    cfg       [find_register ${prefix}u_stage2.out_cfg] \
    restarted [find_register ${prefix}u_receiver.restarted] \
    data0     [find_register "${prefix}u_stage2.out_data\\\[0\\\]"] \
    data1     [find_register "${prefix}u_stage2.out_data\\\[1\\\]"]]
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set sources id$bit [find_register "${prefix}u_stage2.out_id\\\[$bit\\\]"]
  }
  set nets [dict create]
  dict for {signal inst} $sources {
    dict set nets $signal [pin_net $inst QN]
  }

  # Decode beside the receiver
  set decoded {}
  foreach {name master inputs} $::decode_cells {
    dict set nets $name [add_net error_clear_${sector}_$name]
    set connections [dict create Y [dict get $nets $name]]
    foreach {pin signal} $inputs {
      dict set connections $pin [dict get $nets $signal]
    }
    set inst [add_cell error_clear_${sector}_${name}_gate $master $connections]
    place_at_pins $inst [lmap {pin signal} $inputs {dict get $nets $signal}]
    lappend decoded $inst
  }

  # Flag gates, and a buffer where the flags are far away
  foreach {flag_name enable} {err_overflow overflow err_repeat repeat} {
    set flag [find_register [format {u_error_flags.%s\[%d\]} $flag_name $sector]]
    set pin [feedback_pin $flag]
    set qn [$pin getNet]
    set enable_net [dict get $nets $enable]

    set driver [$::block findInst error_clear_${sector}_${enable}_gate]
    lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
    lassign [$pin getAvgXY] - pin_x pin_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($::dbu)}]
    if {$distance > $::buffer_distance} {
      set far_net [add_net error_clear_${sector}_${enable}_far]
      set buffer [add_cell error_clear_${sector}_${enable}_buffer BUFx4f_ASAP7_75t_R \
        [dict create A $enable_net Y $far_net]]
      place_at_pins $buffer [list $enable_net]
      set enable_net $far_net
    }

    set gated [add_net error_clear_${sector}_${flag_name}_qn]
    $pin disconnect
    $pin connect $gated
    set gate [add_cell error_clear_${sector}_${flag_name}_gate OR2x2_ASAP7_75t_R \
      [dict create A $qn B $enable_net Y $gated]]
    place_at_pins $gate [list $gated]
    puts [format "eco: sector %d %s, enable %.1f um from its flag%s" $sector $flag_name $distance \
      [expr {$distance > $::buffer_distance ? ", buffered" : ""}]]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$eco_step eq "patch"} {
  read_constraints $shift_mode
  set start_cells [llength [$block getInsts]]

  # Every start cell is locked, so that legalization moves only new cells
  # and no wire of the start is left open.
  remove_fillers
  set start_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend start_insts $inst
    }
  }
  global_route -start_incremental

  for {set sector 0} {$sector < 8} {incr sector} {
    patch_sector $sector
  }

  foreach inst $start_insts {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_insts {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed lose their wires and are routed again.
  set changed_nets {}
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed_nets} {
        lappend changed_nets $net
      }
    }
  }
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set violations [route_and_fill]

  set channel [open $build_dir/eco/patch.line w]
  puts $channel [format "cells added %d, nets rerouted %d, router violations %d" \
    [llength [new_cells]] [llength $changed_nets] $violations]
  close $channel
  if {$violations > 0} {
    error "eco: $violations router violations, see $eco_dir/$design.drc.rpt"
  }
} else {
  extract_for_timing
  read_constraints $shift_mode
  read_spef $eco_dir/$design.spef
}

# ============================================================================
# Timing
# ============================================================================

# Setup is repaired at SS and hold at FF, each only on the paths through the
# new cells, and the check step repeats the setup figures on the final top.
proc report_new_paths {} {
  global eco_step corners eco_dir
  lassign [worst_slacks] setup hold
  set delay [expr {$corners eq "ss" ? "max" : "min"}]
  set pins [lmap inst [new_cells] {get_pins [$inst getName]/Y}]
  report_checks -path_delay $delay -through $pins -format end -group_path_count 40 > $eco_dir/new_paths.rpt
  lassign [new_path_slack $delay] new_slack new_paths
  puts [format "eco: %s at %s, setup %.1f ps, hold %.1f ps, %d new paths, worst %.1f ps" \
    $eco_step $corners $setup $hold $new_paths $new_slack]
  list $setup $hold $new_slack
}

if {$eco_step ne "patch"} {
  lassign [report_new_paths] setup hold new_slack
  set repaired 0
  if {$eco_step eq "setup" && $new_slack < 0} {
    repair_new_paths max 0
    set repaired 1
  }
  if {$eco_step eq "hold" && $new_slack < $hold_target} {
    repair_new_paths min [expr {$hold_target + 2}]
    set repaired 1
  }
  if {$repaired} {
    extract_for_timing
    lassign [report_new_paths] setup hold new_slack
  }
  if {$eco_step in {setup check} && ($setup < 0 || $new_slack < 0)} {
    error "eco: setup misses at SS"
  }
  if {$eco_step eq "hold" && ($hold < $hold_target || $new_slack < $hold_target)} {
    error "eco: hold below $hold_target ps at FF"
  }
}

# ============================================================================
# Outputs
# ============================================================================

if {$output_stage ne ""} {
  save_stage $build_dir/$output_stage $design
}
if {$eco_step eq "hold"} {
  report_stage $build_dir/eco $design eco
  report_stage_timing $build_dir/eco $design
}
