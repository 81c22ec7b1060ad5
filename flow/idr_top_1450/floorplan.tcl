# ----------------------------------------------------------------------------
# floorplan.tcl : outline, tiles, SRAM strips, pins and grid
# ----------------------------------------------------------------------------

set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc to_dbu {value} {
  expr {int(round($value * $::dbu))}
}

# ============================================================================
# Outline
# ============================================================================

# Across the die, west to east: margin, west SRAM strip, halo, west logic band,
# tile column 0 to 3, centre channel, tile column 7 to 4, east logic band, halo,
# east SRAM strip, margin. Down the die: margin, south band, four tile rows
# with three channels between them, north band, margin.
#
#   width  = 2 (margin + sram_width + halo + band) + 2 tile_width + channel
#   height = 2 (margin + edge_band) + 4 tile_height + 3 channel
#
# The tile and SRAM sizes are read from their LEFs. With release 1.2's
# 57.456 x 90.72 um tile and the 16.72 x 42.0 um SRAM:
#
#   width  = 2 (1.08 + 16.72 + 1.08 + 20.52) + 2 x 57.456 + 11.02 = 204.7 um
#   height = 2 (1.08 + 7.56) + 4 x 90.72 + 3 x 10.8              = 412.6 um
#
# which is 2.02:1. The centre channel grows from 10.8 to 11.02 um to put both
# tile columns on track (below). The grade keeps this outline. Its tile is
# 58.32 um wide (68% of its larger synthesis), and the centre channel gives
# up twice the 0.864 um of extra width, so that the east column, the east
# band and the SRAM strips stand where release 1.2 has them, and the centre
# channel is 9.29 um wide. A sector's two banks (84 um and a gap of
# 2.16 um) stack beside its 90.72 um tile row. Each logic band holds the link
# stages, receivers, bank maps, readers and feeder multiplexers of four
# sectors. The east band also takes the port registers. The south band
# carries the clock trunk, the reset register and the wires to the clock,
# reset and scan pins on the tiles' south edges.
set site_width  0.054
set row_height  0.270

set tile_master [$db findMaster idr_tile]
set sram_master [$db findMaster fakeram_256x64]
set tile_width  [expr {[$tile_master getWidth]  / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width  [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set margin      1.08
set halo        1.08
set band        20.52
set channel     10.80
set edge_band   7.56
set centre_channel [expr {$channel - 2 * ($tile_width - 57.456)}]

# Tile origins sit on the top's M4 and M5 tracks, so that every tile pin is
# on track: x on a 0.432 um grid (8 sites, 9 M5 pitches), shifted by half an
# M5 pitch for the mirrored column, and y on a 2.16 um grid (8 rows, 45 M4
# pitches).
set tile_x_grid 0.432
set tile_y_grid 2.16

set sram_west_x [expr {$margin}]
set band_west_x [snap [expr {$sram_west_x + $sram_width + $halo}] $site_width]
set tile_west_x [snap [expr {$band_west_x + $band}] $tile_x_grid]
set tile_east_x [expr {[snap [expr {$tile_west_x + $tile_width + $centre_channel}] $tile_x_grid] + $tile_x_grid / 2}]
set band_east_x [snap [expr {$tile_east_x + $tile_width}] $site_width]
set sram_east_x [expr {$band_east_x + $band + $halo}]
set die_width   [snap [expr {$sram_east_x + $sram_width + $margin}] $site_width]

set row_pitch   [snap [expr {$tile_height + $channel}] $tile_y_grid]
set tile_row3_y [snap [expr {$margin + $edge_band}] $tile_y_grid]
set die_height  [expr {2 * $tile_row3_y + 3 * $row_pitch + $tile_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um" $die_width $die_height]

# The grade is a drop-in for release 1.2 and must keep its outline.
if {abs($die_width - 204.66) > 0.001 || abs($die_height - 412.56) > 0.001} {
  error [format "floorplan: outline %.3f x %.3f um, release 1.2's is 204.660 x 412.560 um" $die_width $die_height]
}

# ============================================================================
# Tiles
# ============================================================================

# Ring order: the west column holds tiles 0 to 3 and the east column tiles 7 to
# 4, north to south, so that each tile sits beside the sector it reads as its
# band. East tiles are mirrored to turn their feeder pins to the east strip.
proc tile_row {index} {
  expr {$index < 4 ? $index : 7 - $index}
}

proc row_y {row} {
  expr {$::tile_row3_y + (3 - $row) * $::row_pitch}
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "idr_tile"} {
    continue
  }
  regexp {u_tile(\d+)$} [$inst getName] -> index
  if {$index < 4} {
    $inst setOrient R0
    set x $tile_west_x
  } else {
    $inst setOrient MY
    set x $tile_east_x
  }
  $inst setLocation [to_dbu $x] [to_dbu [row_y [tile_row $index]]]
  $inst setPlacementStatus FIRM
  puts [format "%-10s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] $x [row_y [tile_row $index]]]
}

# ============================================================================
# SRAM strips
# ============================================================================

# The banks are found by master, and sector and bank come from the hierarchy
# name. The two banks of a sector stand centred on the row of the tile that
# reads them as its own part, bank 0 to the north. The west strip is mirrored
# so that the pins, all on the left edge of the macro, face the tiles.
set sram_name_pattern {g_sector\[(\d+)\]\.g_bank\[(\d+)\]\.}

# Abutted banks leave the top pin of the lower one too close to the upper
# one's obstruction for M4 spacing, so a gap parts them. Both the gap and
# the stack's origin keep to the 2.16 um grid of the tiles, on which the
# SRAM pins stay on M4 tracks.
set bank_gap $tile_y_grid

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $sram_name_pattern $name -> sector bank]} {
    error "SRAM [$inst getName] does not match $sram_name_pattern"
  }
  set row [tile_row $sector]
  set stack_y [snap [expr {[row_y $row] + ($tile_height - 2 * $sram_height - $bank_gap) / 2}] $tile_y_grid]
  set y [expr {$stack_y + (1 - $bank) * ($sram_height + $bank_gap)}]
  if {$sector < 4} {
    $inst setOrient MY
    set x $sram_west_x
  } else {
    $inst setOrient R0
    set x $sram_east_x
  }
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  incr sram_count
  puts [format "%-50s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] $x $y]
}
if {$sram_count != 16} {
  error "found $sram_count SRAMs, expected 16"
}

# ============================================================================
# Pins
# ============================================================================

# Link k enters on the west edge at the row of tile k, and output link k leaves
# on the east edge at the same row. Each row carries two links: the west
# column's in its upper half and the east column's in its lower half. Pins go
# on M6 at every seventh track, over the SRAM strips.
set pin_layer   M6
set pin_pitch   [expr {7 * 0.064}]
set track_start 0.016

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge_pins {names edge first_y step} {
  set depth 0.4
  set x [expr {$edge eq "west" ? $depth / 2 : $::die_width - $depth / 2}]
  set y $first_y
  foreach name $names {
    set on_track [expr {$::track_start + round(($y - $::track_start) / 0.064) * 0.064}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $on_track] -pin_size [list $depth 0.032]
    set y [expr {$y + $step}]
  }
}

for {set k 0} {$k < 8} {incr k} {
  set inputs  [port_names [list fit${k}_valid fit${k}_last fit${k}_cfg fit${k}_id* fit${k}_data*]]
  set outputs [port_names [list vtx${k}_slot vtx${k}_valid vtx${k}_last vtx${k}_band vtx${k}_id* vtx${k}_data*]]
  lappend outputs err_overflow\[$k\] err_repeat\[$k\] err_stall\[$k\]
  for {set bit [expr {4 * $k}]} {$bit < 4 * $k + 4} {incr bit} {
    lappend inputs scan_in\[$bit\]
    lappend outputs scan_out\[$bit\]
  }

  set row_bottom [row_y [tile_row $k]]
  set row_top    [expr {$row_bottom + $tile_height}]
  if {$k < 4} {
    place_edge_pins $inputs  west [expr {$row_top - 1.0}] -$pin_pitch
    place_edge_pins $outputs east [expr {$row_top - 1.0}] -$pin_pitch
  } else {
    place_edge_pins $inputs  west [expr {$row_bottom + 1.0}] $pin_pitch
    place_edge_pins $outputs east [expr {$row_bottom + 1.0}] $pin_pitch
  }
}

# The top's own chains enter and leave two to a channel, from the north band
# down.
for {set chain 0} {$chain < 8} {incr chain} {
  set row [expr {$chain / 2}]
  set y [expr {[row_y $row] + $tile_height + 2.0 + ($chain % 2) * 2.0}]
  place_edge_pins [list scan_in\[[expr {32 + $chain}]\]]  west $y 0
  place_edge_pins [list scan_out\[[expr {32 + $chain}]\]] east $y 0
}

place_edge_pins {scan_en} west [expr {[row_y 2] + $tile_height + $channel / 2}] 0

# Clock and reset at the southwest corner, where the clock spine ends.
foreach {name offset} {clk 2.0 rst_n 4.0} {
  set x [expr {0.012 + round(($band_west_x + $offset) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4}
}

# ============================================================================
# Scan flip-flops
# ============================================================================

# The swap makes new instances, so it comes before any register is placed.
puts "scan: [swap_scan_flops scan_en] flip-flops swapped for scan flip-flops"

# ============================================================================
# Rows and taps
# ============================================================================

# Rows stop 1.08 um short of the macros at the sides, so that no cell abuts an
# SRAM pin, and four rows short above and below, so that every rail piece
# beside a macro still crosses two M5 straps. The logic band in front of the
# SRAM pins stays open for hold buffers.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y [expr {4 * $row_height}]

# ============================================================================
# Fences
# ============================================================================

# A fence is a box of fixed width, 4.32 um, and as many rows as hold its cells
# at half density. Only the given cells may stand in it.
proc fence_cells {name insts x y} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  set width 4.32
  set rows [expr {max(2, int(ceil($area / 0.5 / $width / $::row_height)))}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  set x [snap $x $::site_width]
  set y [snap $y $::row_height]
  odb::dbBox_create $region [to_dbu $x] [to_dbu $y] \
    [to_dbu [expr {$x + $width}]] [to_dbu [expr {$y + $rows * $::row_height}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %-14s %4d cells %6.1f um2  at %7.2f %7.2f, %d rows" $name [llength $insts] $area $x $y $rows]
}

# Instances of the registers and clock gates that the given pins end at
proc endpoint_insts {pins} {
  set insts {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  lsort -unique $insts
}

# The register that takes rst_n stands beside its pin at the southwest corner,
# so that the reset tree starts there.
set reset_flops [endpoint_insts [get_ports rst_n]]
if {[llength $reset_flops] != 1} {
  error "rst_n reaches [llength $reset_flops] registers, expected the one reset register"
}
fence_cells reset_corner $reset_flops [expr {$band_west_x + 2.16}] [expr {$margin + $row_height}]

# Links 4 to 7 enter on the west edge and are carried across the array to
# their receivers in the east band. Their first stage stands in the west
# band and their second in the east band, beside the pins and the receiver,
# so that the crossing gets a whole cycle. The stages are found from the
# ports by fanout.
for {set k 4} {$k < 8} {incr k} {
  set stage1 [endpoint_insts [get_ports fit${k}_*]]
  set stage1_outputs {}
  foreach inst $stage1 {
    if {![is_flip_flop $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend stage1_outputs [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set stage2 [endpoint_insts $stage1_outputs]
  set y [expr {[row_y [tile_row $k]] + 10.8}]
  fence_cells link${k}_stage1 $stage1 [expr {$band_west_x + 3.24}] $y
  fence_cells link${k}_stage2 $stage2 [expr {$sram_east_x - $halo - 3.24 - 4.32}] $y
}

# The sticky error flags of link k are port registers too, and stand in the
# east band beside their pins.
for {set k 0} {$k < 8} {incr k} {
  set flags {}
  foreach pin [get_fanin -to [get_ports [list err_overflow\[$k\] err_repeat\[$k\] err_stall\[$k\]]] -startpoints_only -flat] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_flip_flop $inst]} {
      lappend flags $inst
    }
  }
  set y [expr {[row_y [tile_row $k]] + ($k < 4 ? $tile_height - 16.2 : 2.16)}]
  fence_cells link${k}_errors [lsort -unique $flags] [expr {$sram_east_x - $halo - 4.32}] $y
}

# ============================================================================
# Power grid
# ============================================================================

source [file join [file dirname [info script]] pdn.tcl]

# ============================================================================
# Results
# ============================================================================

save_stage $build_dir/floorplan $design
report_stage $build_dir/floorplan $design floorplan

# Macro places and pin counts per edge
set report [open $build_dir/floorplan/$design.macros.rpt w]
puts $report [format "outline %.3f x %.3f um" $die_width $die_height]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $macros] {
  lassign $entry name inst
  lassign [$inst getLocation] x y
  puts $report [format "%-48s %-15s %-3s %9.3f %9.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set edges [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == 0} {
    dict incr edges west
  } elseif {[$box xMax] == [to_dbu $die_width]} {
    dict incr edges east
  } elseif {[$box yMin] == 0} {
    dict incr edges south
  } else {
    dict incr edges north
  }
}
puts $report "pins $edges"
close $report
