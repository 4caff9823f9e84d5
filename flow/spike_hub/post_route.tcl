# violations left by the router are routed again while the via keep-out
# still stands, and the keep-out then goes
source [file join [file dirname [info script]] .. reroute_violations.tcl]
source [file join [file dirname [info script]] .. core_slice via_keepout_remove.tcl]
