# ----------------------------------------------------------------------------
# picture.tcl : the error flag clear's cells and wires on the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib kit.tcl]

read_kit_lefs $kit_dir/lef/fakeram_256x64.lef $::env(TOP_TILE_LEF)
read_def $::env(PICTURE_DEF)

# Headless pictures cannot highlight, so the copy in memory keeps only the
# macros, the ECO's cells and the wires of the nets that those cells touch.
set block [ord::get_db_block]
set kept_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match error_clear_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set kept_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {![dict exists $kept_nets [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {![string match error_clear_* [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
    odb::dbInst_destroy $inst
  }
}

set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$height / $::env(PICTURE_HEIGHT)}]
# The macros' obstructions fill M1 to M5, so only the upper layers are
# drawn, where the enables cross the die.
set options {}
foreach control {Tracks/Pref Tracks/Non\ Pref Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5
                 Layers/M8 Layers/M9 Layers/V0 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5
                 Layers/V6 Layers/V7 Layers/V8 Layers/Pad} {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
