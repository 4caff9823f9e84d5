source [file join [file dirname [info script]] grid_cut_clearance.tcl]
source [file join [file dirname [info script]] core_slice via_keepout.tcl]
