# ----------------------------------------------------------------------------
# idr_tile_1450_func.sdc : merger tile constraints in functional mode, 1.45 GHz grade
# ----------------------------------------------------------------------------

set mode func
source [file join [file dirname [info script]] idr_tile_1450.sdc]
