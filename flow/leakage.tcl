# Leakage of a final layout at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set corner $::env(LEAKAGE_CORNER)
set ::clock_tree_built 1
load_corners $::env(LEAKAGE_ODB) $corner
read_spef $::env(LEAKAGE_SPEF)

# Leakage needs no activity: report_power gives it by group, in watts.
report_power -corner $corner -digits 6
