# ----------------------------------------------------------------------------
# cts.tcl : clock tree and repair behind it
# ----------------------------------------------------------------------------

set previous_stage place
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Tile insertion delay
# ============================================================================

# The tree builder balances each tile's clock pin against the top's
# registers with the tile's own tree, which it reads from the model.
set tile_delay [dict create]
foreach corner {ss ff} {
  set delay [block_clock_tree_delay $::env(TOP_TILE_LIB_[string toupper $corner]) clk]
  dict set tile_delay $corner $delay
  puts [format "clock: tile tree at %s %.1f ps" $corner $delay]
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on the macro tree with the tiles and
# clock them far ahead of the registers that read and write them. Each SRAM
# is clocked by its own clock gate, whose clock input leaves the clock here
# and joins the register tree once it stands, fed ahead of the nearest
# ungated leaf. The gate then stands where the SRAM's clock buffer stood.
set sram_gates [detach_macro_gates fakeram_256x64 clk]

# ============================================================================
# Clock tree
# ============================================================================

# Clock wires are priced on M6, about a quarter of the resistance that the
# platform gives them. The tree builder buffers the wire from the pin at the
# southwest corner, along the south band and up the centre channel, to the
# root near the middle of the array, and branches from there. Clock cells are
# SLVT, which took 40 ps off the insertion of an LVT tree. The tree is built
# for balance alone (no skew spent on data paths), so that the port registers
# at the die edges stay near the mean arrival. The bound of 30 ps leaves the
# rest of the block's 120 ps to routing and the tiles' own trees.
set_wire_rc -clock -layer M6

clock_tree_synthesis \
  -root_buf    BUFx12f_ASAP7_75t_SL \
  -buf_list    {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew    30 \
  -max_slew    60 \
  -balance_levels \
  -no_gate_clones \
  -no_timing

file mkdir $build_dir/cts
report_cts -out_file $build_dir/cts/$design.cts.rpt

set sram_gates [attach_macro_gates $sram_gates clk clk ICGx4_ASAP7_75t_SL]

# ============================================================================
# Delayed tile clocks
# ============================================================================

# Every feeder word leaves an SRAM about 240 ps after its clock and crosses
# to a tile within the cycle, which at 689.7 ps left the routed top's feeder
# paths up to 20 ps short in flat timing. A buffer at each tile's clock pin
# captures about 25 ps later, within the flat skew that the top already has.
# Tiles 3 and 7 read their band from the SRAMs of the far strip, across the
# die, and get three. Their result paths kept more than 40 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_stages {
  u_tile0 1  u_tile1 1  u_tile2 1  u_tile3 3
  u_tile4 1  u_tile5 1  u_tile6 1  u_tile7 3
}
foreach {tile stages} $delay_stages {
  set box [[[$block findInst $tile] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) - 2.0}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    insert_buffer \
      -buffer_cell BUFx4_ASAP7_75t_SL \
      -load_pins   $tile/clk \
      -location    [list $x $y] \
      -buffer_name ${tile}_clock_delay$stage \
      -net_name    ${tile}_clock_delay$stage
  }
}

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

# The chains were ordered by place before the tree. Neighbours on a chain
# often hang on different gated branches, whose arrivals differ by up to
# 35 ps at FF, and each such scan path then needs hold cells. Each chain now
# keeps its flip-flops but visits those of a leaf together.
set port 32
foreach chain [trace_scan_chains 8 $port] {
  restitch_scan_chain $port $chain [order_by_clock_leaf $chain]
  incr port
}

# ============================================================================
# Repair behind the tree
# ============================================================================

set clock_tree_built 1
read_constraints 1

estimate_parasitics -placement
repair_clock_nets

# ============================================================================
# SRAM clock arrival
# ============================================================================

# Each SRAM's clock pin is clocked a little ahead of release 1.0.1's arrival
# behind the tree, where its clock buffer stood. The gate is slower than that
# buffer, so each gate is tried on the nets up the tree from its leaf and at
# four sizes in two flavours, and keeps the choice nearest both corners'
# arrival. The table holds release 1.0.1's arrivals at SS and FF in ps, from
# this stage's clock report of that release. At 689.7 ps the feeder words
# that leave the SRAMs missed by up to 20 ps in flat timing, while the paths
# into the SRAM pins had 17 ps to spare, so every target is taken 10 ps
# earlier at SS and 6 ps at FF. Taken 30 ps earlier, the gates hung on
# nets high in the tree and the link registers that share them were clocked
# up to 60 ps after the mean at FF.
set sram_lead {ss 10.0 ff 6.0}
set sram_arrivals {
  g_sector[0].g_bank[0] 391.0 262.7    g_sector[0].g_bank[1] 399.6 267.0
  g_sector[1].g_bank[0] 395.7 263.3    g_sector[1].g_bank[1] 386.2 255.7
  g_sector[2].g_bank[0] 394.2 267.7    g_sector[2].g_bank[1] 389.5 262.6
  g_sector[3].g_bank[0] 392.2 265.5    g_sector[3].g_bank[1] 389.3 261.8
  g_sector[4].g_bank[0] 388.4 262.0    g_sector[4].g_bank[1] 385.1 258.4
  g_sector[5].g_bank[0] 395.0 266.0    g_sector[5].g_bank[1] 389.0 260.0
  g_sector[6].g_bank[0] 394.4 263.6    g_sector[6].g_bank[1] 393.2 262.5
  g_sector[7].g_bank[0] 393.8 262.3    g_sector[7].g_bank[1] 392.3 260.7
}
set targets [dict create]
foreach {bank ss ff} $sram_arrivals {
  dict set targets $bank [list \
    ss [expr {$ss - [dict get $sram_lead ss]}] \
    ff [expr {$ff - [dict get $sram_lead ff]}]]
}
set gate_masters {}
foreach flavour {SL L} {
  foreach size {2 3 4 5} {
    lappend gate_masters ICGx${size}_ASAP7_75t_$flavour
  }
}

# A second round settles the gates that share a net with another. Each round
# tries all gates at once on the same level of their tree paths, so a gate's
# arrival there carries the load of every other gate on that level. With
# the grade's 58.32 um tile, the second round moved one gate to a net four
# levels from the root that read on target with all 16 gates hung high, and
# 95 ps early once the others were back on their own nets: the routed SRAM
# was clocked 100 ps before the rest. Each gate's choice is therefore
# measured again with all gates in place after each round, and a gate that
# the second round leaves further from its targets goes back to its first
# round's choice. The choice goes by arrival alone: ranking choices with
# SRAM edges over 80 or 100 ps last moved most gates to ICGx5 on nets up to
# 21 ps after their targets, and the feeder words from those SRAMs missed
# by 12.9 and 19.1 ps in flat timing. The report lists the chosen gates as
# measured at the end, with their edges.
set tune_options {fresh 1}
set first [tune_macro_gates $sram_gates clk $targets $gate_masters 6 $tune_options]
set second [tune_macro_gates $sram_gates clk $targets $gate_masters 6 $tune_options]
set kept 0
set chosen {}
foreach one $first two $second entry $sram_gates {
  lassign $entry macro_name gate_name
  if {[lindex $two 4] > [lindex $one 4]} {
    lassign $one - net_name master_name
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [$block findNet $net_name]
    $gate swapMaster [[ord::get_db] findMaster $master_name]
    lappend chosen $one
    incr kept
  } else {
    lappend chosen $two
  }
}
sta::network_changed
estimate_parasitics -placement
set tuned [measure_macro_gates $chosen clk $targets]
puts "clock: $kept SRAM gates kept their first round's choice"
set report [open $build_dir/cts/$design.srams.rpt w]
puts $report [format "%-48s %-24s %-22s %-22s %s" sram feed gate "arrival ps" "worst error ps"]
foreach entry $tuned {
  lassign $entry sram feed master arrivals error
  puts $report [format "%-48s %-24s %-22s %-22s %s" $sram $feed $master $arrivals $error]
}
close $report

# ============================================================================
# Reset register clock
# ============================================================================

# The reset register at the southwest corner drives the synchronous reset of
# every sector across the die, through about 25 buffers. At 689.7 ps those
# paths missed by up to 66 ps on the routed top, with the register clocked
# about 10 ps after the mean arrival. Its only input is rst_n, whose 330 ps
# budget leaves it far more than the register gives up, so the register is
# fed from the net up its tree path whose driver's arrival at SS comes
# nearest 310 ps. With its wire to the register, that clocks it some 60 ps
# ahead of the mean. The ECO stage then sets it 13 ps later, so that it
# stays within 120 ps of the delayed tiles 3 and 7. The choice goes by the drivers' arrivals, which the move leaves as they
# are: the arrival at the register itself reads stale right after its pin is
# moved.
set reset_driver_target 310.0
set reset_flops [lsort -unique [lmap pin [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
  string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]
}]]
if {[llength $reset_flops] != 1} {
  error "cts: rst_n reaches [llength $reset_flops] registers, expected the one reset register"
}
set reset_register [lindex $reset_flops 0]
set reset_clock [[$block findInst $reset_register] findITerm CLK]
set reset_choice ""
foreach pair [tree_path_nets [$reset_clock getNet]] {
  lassign $pair net driver
  set arrival [clock_arrival $driver ss]
  if {$arrival eq ""} {
    error "cts: no clock arrival at $driver"
  }
  puts [format "clock: reset register feed %s, driver %s at %.1f ps" [$net getName] $driver $arrival]
  set distance [expr {abs($arrival - $reset_driver_target)}]
  if {$reset_choice eq "" || $distance < [lindex $reset_choice 0]} {
    set reset_choice [list $distance $net $driver]
  }
}
lassign $reset_choice distance net driver
$reset_clock disconnect
$reset_clock connect $net
estimate_parasitics -placement
puts [format "clock: reset register fed from %s (%s)" [$net getName] $driver]

# Setup is repaired here by sizing alone. On placement wires it read some
# 150 ps short at clock gate enables that the routed top meets, and buffers
# and new logic spent up to 5,000 cells on them. The repair on global routes
# finishes it.
repair_design
repair_timing -setup -setup_margin 10 -sequence size,vt_swap,swap

# The SRAM inputs ask for about 50 ps of hold at every corner, which the
# band in front of their pins was kept open for.
repair_timing -hold -hold_margin 10

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Checks and outputs
# ============================================================================

puts "scan: chains checked, lengths [check_scan_chains 8 $build_dir/cts/$design.chains.rpt 32]"

save_stage $build_dir/cts $design
report_stage $build_dir/cts $design cts
report_stage_timing $build_dir/cts $design

file delete $build_dir/cts/$design.clock.rpt
foreach corner {ss ff} {
  report_top_clock $build_dir/cts/$design.clock.rpt $corner [dict get $tile_delay $corner]
}
