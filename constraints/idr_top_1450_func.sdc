# ----------------------------------------------------------------------------
# idr_top_1450_func.sdc : top level constraints in functional mode, 1.45 GHz grade
# ----------------------------------------------------------------------------

set mode func
source [file join [file dirname [info script]] idr_top_1450.sdc]
