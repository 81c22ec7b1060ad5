# ----------------------------------------------------------------------------
# floorplan.tcl : tile outline, rows, taps and pins
# ----------------------------------------------------------------------------

set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The tile starts at 68% utilization, sized as release 1.2's tile is: the
# height stays 90.72 um (a multiple of the row height and the M4 pitch, so
# that rows and tracks repeat across the array), and the width follows from
# the cell area at 68%, with every flip-flop counted at the area of its scan
# twin, in steps of 0.432 um (sites and M5 tracks alike). The grade's
# synthesis at 689.7 ps has 1.4% more cell area than release 1.2's, which in
# release 1.2's 57.456 um would start at 68.9%; at 68% it asks for 58.32 um,
# or 5,290.8 um2 against the locked 5,300 um2. The top keeps its outline and
# its centre channel gives up the difference. The core keeps 1.08 um clear
# of each edge for pins and the top's wires to them.
set utilization  0.68
set die_height   90.72
set width_step   0.432
set core_margin  1.08
set area_limit   5300.0

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_height [expr {$die_height - 2 * $core_margin}]
set core_width  [expr {$cell_area / $utilization / $core_height}]
set die_width   [expr {ceil(($core_width + 2 * $core_margin) / $width_step) * $width_step}]
if {$die_width * $die_height > $area_limit} {
  error [format "floorplan: %.1f um2 of cells need a tile of %.3f x %.3f um, over the %.0f um2 that the top allows" \
    $cell_area $die_width $die_height $area_limit]
}
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height \
  [expr {100 * $cell_area / (($die_width - 2 * $core_margin) * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# ============================================================================
# Tap cells
# ============================================================================

# Taps stand 25 um apart in alternate rows, so no cell is more than about
# 13 um from a tap along either of its wells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ============================================================================
# Supply grid
# ============================================================================

source [file join [file dirname [info script]] pdn.tcl]

# ============================================================================
# Pins
# ============================================================================

# Bus bits in index order, lowest first.
proc bus_ports {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![regexp {\[(\d+)\]$} $name -> index]} {
      set index -1
    }
    lappend bits [list $index $name]
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Pin shapes are 0.4 um deep, flush with the die edge.
proc place_edge_pins {names layer edge start step} {
  global die_width
  set depth 0.4
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {$depth / 2}] $position] }
      east  { set location [list [expr {$die_width - $depth / 2}] $position] }
      south { set location [list $position [expr {$depth / 2}]] }
    }
    set size [expr {$edge eq "south" ? [list 0.024 $depth] : [list $depth 0.024]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# Feeder bus on the west edge and results on the east edge, from south to
# north: data, ID, then the flags. A word crosses the tile unchanged
# (res_data is fd_data as received), so fd_data[i] and res_data[i] sit at the
# same height. Pins stand 20 M4 tracks apart, centred on the edge.
set pin_step  [expr {20 * 0.048}]
set pin_start [expr {0.012 + 9 * $pin_step}]

set feeder_pins [concat [bus_ports fd_data*] [bus_ports fd_id*] \
  fd_valid fd_header fd_first fd_band fd_end fd_last]
set result_pins [concat [bus_ports res_data*] [bus_ports res_id*] \
  res_slot res_valid res_last res_band]
place_edge_pins $feeder_pins M4 west $pin_start $pin_step
place_edge_pins $result_pins M4 east $pin_start $pin_step

# Clock, reset and scan at the middle of the south edge, on M5 tracks 20
# apart, with the clock in the middle: scan inputs to the west, scan outputs
# to the east.
set south_pins [concat [bus_ports scan_in*] scan_en clk rst_n [bus_ports scan_out*]]
set south_step [expr {20 * 0.048}]
set south_start [expr {0.012 + round(($die_width / 2 - ([llength $south_pins] - 1) / 2.0 * $south_step) / 0.048) * 0.048}]
place_edge_pins $south_pins M5 south $south_start $south_step

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: $unplaced"
}

# ============================================================================
# Outputs
# ============================================================================

save_stage $build_dir/floorplan $design
report_stage $build_dir/floorplan $design floorplan
