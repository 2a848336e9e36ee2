source [file join [file dirname [info script]] setup.tcl]

load_stage clock $repair_corners
read_slice_view $repair_corners

source [file join [file dirname [info script]] .. common route.tcl]
