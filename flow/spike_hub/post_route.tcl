# the last setup misses are repaired on the routed database with extracted
# parasitics, where the flow's tool can (ROUTED_REPAIR_TCL); then violations
# left by the router, and nets at the partitions' pins that it led round a
# detour, are routed again while the via keep-out still stands, and the
# keep-out then goes
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
}
source [file join [file dirname [info script]] .. reroute_violations.tcl]
source [file join [file dirname [info script]] .. core_slice via_keepout_remove.tcl]
