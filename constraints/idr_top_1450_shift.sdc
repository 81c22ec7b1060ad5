# ----------------------------------------------------------------------------
# idr_top_1450_shift.sdc : top level scan shift constraints, 1.45 GHz grade
# ----------------------------------------------------------------------------

set mode shift
source [file join [file dirname [info script]] idr_top_1450.sdc]
