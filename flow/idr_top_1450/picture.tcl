# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a top stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib kit.tcl]

read_kit_lefs $kit_dir/lef/fakeram_256x64.lef $::env(TOP_TILE_LEF)
read_def $::env(PICTURE_DEF)

# The rails and the supply straps would hide the cells, so the picture shows
# cell outlines, macros and the M6 pins.
set options {}
foreach layer {M1 M2 M3 M4 M5 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}

# Microns a pixel, from the height asked for
set resolution 0.25
if {[info exists ::env(PICTURE_HEIGHT)]} {
  set block [ord::get_db_block]
  set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
  set resolution [expr {$height / $::env(PICTURE_HEIGHT)}]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
