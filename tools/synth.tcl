# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for one level, scan-ready netlist
# ----------------------------------------------------------------------------

# ============================================================================
# Arguments
# ============================================================================

set settings [dict create \
  -top        {}   -out        {}      -sdc        {}   -sdc_dir    {} \
  -rtl        {}   -lib        {}      -macro_lib  {}   -lef        {} \
  -blackbox   {}   -parameter  {}      -threads    4    -effort     medium \
  -leak_price 0.08 -slvt_limit 28]
set list_keys {-rtl -lib -macro_lib -lef -blackbox -parameter}

foreach {key value} $argv {
  if {![dict exists $settings $key]} {
    error "synth.tcl: unknown argument $key"
  }
  if {$key in $list_keys} {
    dict set settings $key [concat [dict get $settings $key] $value]
  } else {
    dict set settings $key $value
  }
}
dict for {key value} $settings {
  set [string range $key 1 end] $value
}
foreach key {top out sdc rtl lib} {
  if {[llength [set $key]] == 0} {
    error "synth.tcl: -$key is required"
  }
}
file mkdir $out

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The platform's weak and odd-pin cells stay out, as in the router. Scan
# flip-flops come from the flow. DFFHQx4 has no scan twin, so every flip-flop
# is a DFFHQN that the flow can swap for SDFH. The fast RVT XOR and XNOR
# views carry non-unate arcs that the slow views lack, so a timer with both
# corners loaded leaves them untimed at FF: those cells stay out too.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R
}

read_liberty -dont_use $dont_use {*}$lib
if {[llength $macro_lib]} {
  read_liberty {*}$macro_lib
}
if {[llength $lef]} {
  read_lef {*}$lef
}

# ============================================================================
# Design
# ============================================================================

set rtl_options [list -top $top]
foreach name $blackbox {
  lappend rtl_options -blackbox $name
}
foreach assignment $parameter {
  lappend rtl_options -parameter $assignment
}
read_rtl {*}$rtl_options {*}$rtl

# Registers keep their names, polarity and count, so that the equivalence
# checker and the sign-off's RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A leakier twin counts as larger by this share, which steers the Vt mix. At
# 0.08 the tile's first netlists held about 5% SLVT with the same slack as at
# the default of 0.04, which gave 9 to 27%, leaving the layout's repair room
# under the 28% cap. Register paths are lengthened by a further 5% beyond the
# constraints' derate, for the longer setup of the scan flip-flops that the
# flow swaps in (about 18 ps) and for placement.
set_layout_estimate -figures [list leak_price $leak_price derate 0.05]

# ============================================================================
# Constraints
# ============================================================================

if {[llength $sdc_dir]} {
  read_sdc -read_dir $sdc_dir $sdc
} else {
  read_sdc $sdc
}

# Clock gates that the RTL places stay, also where their enable is constant.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ============================================================================
# Synthesis
# ============================================================================

file delete -force $out/stages
synthesize -effort $effort -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

report_results        > $out/$top.results.txt
report_estimate       > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt
report_cell_usage     > $out/$top.usage.txt

# ============================================================================
# Cell count
# ============================================================================

set count [dict create total 0 RVT 0 LVT 0 SLVT 0 macro 0 block 0 flip_flop 0 clock_gate 0 buffer 0]
set vt_of_suffix {R RVT L LVT SL SLVT}

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr count total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    dict incr count [dict get $vt_of_suffix $suffix]
  } elseif {$master in $blackbox} {
    dict incr count block
  } else {
    dict incr count macro
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr count flip_flop
  } elseif {[regexp {^ICG} $master]} {
    dict incr count clock_gate
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr count buffer
  }
}

set standard [expr {[dict get $count total] - [dict get $count macro] - [dict get $count block]}]
set slack [worst_slack -max]

set report [open $out/$top.cells.txt w]
puts $report [format "%-24s %s" design $top]
puts $report [format "%-24s %8d" standard_cells $standard]
foreach {name label} {
  total      cells
  RVT        rvt
  LVT        lvt
  SLVT       slvt
  flip_flop  flip_flops
  clock_gate clock_gates
  buffer     buffers_inverters
  macro      macros
  block      hardened_blocks
} {
  set value [dict get $count $name]
  if {$name in {RVT LVT SLVT}} {
    set share [expr {$standard ? 100.0 * $value / $standard : 0.0}]
    puts $report [format "%-24s %8d %6.1f%%" $label $value $share]
  } else {
    puts $report [format "%-24s %8d" $label $value]
  }
}
puts $report [format "%-24s %8.1f" worst_setup_slack_ps $slack]
close $report

set slvt_share [expr {$standard ? 100.0 * [dict get $count SLVT] / $standard : 0.0}]
puts [format "synth.tcl: %s has %d cells, %.1f%% SLVT, worst setup slack %.1f ps" \
  $top [dict get $count total] $slvt_share $slack]

if {$slvt_share > $slvt_limit} {
  puts [format "synth.tcl: SLVT share %.1f%% is over the limit of %s%%" $slvt_share $slvt_limit]
  exit 1
}
