# ----------------------------------------------------------------------------
# idr_tile_1450_shift.sdc : merger tile scan shift constraints, 1.45 GHz grade
# ----------------------------------------------------------------------------

set mode shift
source [file join [file dirname [info script]] idr_tile_1450.sdc]
